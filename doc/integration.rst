Integration notes
=================

Bowenite-RTE is delivered as one hard block, ``rte_top``, with four placements of the partition ``rte_engine``
inside it. The NIC holds one block for each port. This note lists what the chip must provide and what it may
rely on. The behaviour at the ports is defined in the interface document (Bowenite-RTE interface), and the
design of both levels in the specification (Bowenite-RTE specification).

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases, one folder for each level
(``build/handoff/rte_engine`` and ``build/handoff/rte_top``), with a list of checksums of every view. Nothing that
it writes is committed. The views of ``rte_top`` are those that the chip reads for each of its two blocks, and the
views of ``rte_engine`` are those that ``rte_top`` itself was signed off with (its layout flow read the budget
views made from them, see Port budgets of rte_engine). Each Liberty view is
written in a session that loads its corner alone, from constraints without driving cells, so that the chip's
own drivers time the inputs. The constraints of each mode are written by the timer after it has read the mode's
constraints on the final database, so that every budget is a number and no file outside the views is sourced.

.. list-table:: Views of ``make handoff``
   :header-rows: 1

   * - View
     - ``rte_engine``
     - ``rte_top``
     - Source database
   * - GDS
     - ``rte_engine.gds``
     - ``rte_top.gds``, with the partition's layout merged into each placement
     - final stage of each level
   * - LEF abstract
     - ``rte_engine.lef``
     - ``rte_top.lef``
     - final stage
   * - Liberty at SS, TT and FF
     - ``rte_engine_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``rte_top_ss.lib``, ``_tt.lib``, ``_ff.lib``, with the partition's view of the same corner
     - final stage and its extracted parasitics
   * - netlist
     - ``rte_engine.v``
     - ``rte_top.v``, which instantiates ``rte_engine`` four times
     - final stage, without fill and tap cells
   * - parasitics
     - ``rte_engine.spef``
     - ``rte_top.spef``
     - the flow's extraction of the final stage, with the kit's one rule set
   * - constraints of each mode
     - ``rte_engine_func.sdc``, ``_mbist.sdc``, ``_shift.sdc``
     - ``rte_top_func.sdc``, ``_mbist.sdc``, ``_shift.sdc``
     - the mode's constraints read on the final stage

The kit has one set of extraction rules, so there is one SPEF for each level and every corner uses it. The
file ``source.txt`` of each folder names the database and the commit that the views were written from.

The views of release 2.1 were written by ``make handoff`` within the release closure run on commit 41f789c, from
that run's databases, which equal those of the working build byte for byte. Their SHA-256 checksums follow, as
``build/handoff/manifest.sha256`` lists them (``source.txt`` aside, which holds the commit). The top's LEF keeps
release 1.6's 966 pins, outline and M8 and M9 obstructions (``make check-top-lef`` in the same run: 0 pins moved,
resized, renamed, added or removed), so the top is a drop-in for release 1.6's place on the chip. Release 1.6's
views are those of commit 69c0293.

.. list-table:: Checksums of the hand-off views of release 2.1
   :header-rows: 1

   * - View
     - SHA-256
   * - ``rte_engine/rte_engine.gds``
     - ``c8870e916c3501462f887fed3401a1529273b338be5723526bfb7091b8b9e8c2``
   * - ``rte_engine/rte_engine.lef``
     - ``33ca9711e0b4308578f17a28dfd6cf000d19aa55f129b516440f03b4ff97a8ce``
   * - ``rte_engine/rte_engine.spef``
     - ``64817cb93f8a789d02416085c5e0b3c421b81190d7964d2f9e823e2e7dc6fe7e``
   * - ``rte_engine/rte_engine.v``
     - ``27e3c2529dba62cd85fe3d28d17599e4b27187a01f6974b81f14a563274f2aba``
   * - ``rte_engine/rte_engine_ff.lib``
     - ``74666794cdf7e5510196190e787fe0923663d4a0bb00dc05d684fae28e3f8741``
   * - ``rte_engine/rte_engine_func.sdc``
     - ``f59a07bf830a219ccab6396c05e1340ae33676c06b2d27545eecd4bc5e456c8e``
   * - ``rte_engine/rte_engine_mbist.sdc``
     - ``31d7f773bebb1a553a1c3a6e28b927cc33f073c10a9967d398438c7b4d9845a1``
   * - ``rte_engine/rte_engine_shift.sdc``
     - ``4da0d02935ad4ccfa0ecc097f5c7177ec1d83e235721fe1556cd11fc62fba6d6``
   * - ``rte_engine/rte_engine_ss.lib``
     - ``301b7d7ecdbf4a137461afb0f0155c569a160487bd2e8b446b0e54593d7b28ca``
   * - ``rte_engine/rte_engine_tt.lib``
     - ``8a02f38d85bad732e0289798c20a2361342ea60b1dba168033672923043e0ae6``
   * - ``rte_top/rte_top.gds``
     - ``20a594b7afd0fbd509f5427fc13f266592cec67c4b0dfce25d5e884df56300b8``
   * - ``rte_top/rte_top.lef``
     - ``d03622e81fba9248d28091c3aca3015ff5643b678a38e6f0fa97624a0f88ec88``
   * - ``rte_top/rte_top.spef``
     - ``800bb3884120b1f453e669ad725408efc5fbb6dbd18da1021b90f6c50a297bfd``
   * - ``rte_top/rte_top.v``
     - ``e4b2d5a667c6b463a67e684ab8eb84fe6d2639f8462d7781ecbb2bdde78c4a14``
   * - ``rte_top/rte_top_ff.lib``
     - ``62048103c4789d9c8ed17d859e489d030142d81d4c48553941002de82f12f814``
   * - ``rte_top/rte_top_func.sdc``
     - ``20ccf1b1ef23128fad4681cda7c051948f43016d09ba1768f8c85e551027f87b``
   * - ``rte_top/rte_top_mbist.sdc``
     - ``d307fdf181ca8974dc584b03690ac3651928634a40ff8a3b493b7d9ff4bdead2``
   * - ``rte_top/rte_top_shift.sdc``
     - ``d2f48fcfc8f920c267e0dbcbedf7be1754dc962ffa9aaa5f354b17b698848d43``
   * - ``rte_top/rte_top_ss.lib``
     - ``0aff4f187c0e77997553240ea92b693a90619d00c7f3664b2d2178177da6ac7e``
   * - ``rte_top/rte_top_tt.lib``
     - ``4764138c23713e0fe6009ea1b63567d09ad4aa4b1b0dce6c35435171e265475c``

Outline and pins
----------------

The die is the polygon (0, 0), (0, 433.89), (166.536, 433.89), (166.536, 289.17), (222.048, 289.17),
(222.048, 0) in um, a rectangle of 222.048 x 433.89 um whose north-east corner is removed for the PCIe
controller. The notch is 55.512 um wide and 144.72 um tall, a quarter of the width and a third of the height.
It is part of the die outline in the LEF and GDS, so no wire or cell of the block enters it.

The block routes signals on M1 to M7 and uses M8 and M9 for its supply mesh over the whole die. The partitions
take M1 to M6 under their outlines, and the top crosses them on M7. Chip-level routing can cross the block
on M8 and M9 only where the supply mesh leaves tracks free, and is best kept off it.

Every pin lies on the die edge, on a track of its layer, where release 1.6 has it: the top's layout flow places
each pin with the layer, position and size of release 1.6's LEF abstract, and ``make check-top-lef`` compares the
hand-off LEF with that abstract (0 pins moved, resized, renamed, added or removed). The table gives the pins with
coordinates of their centres from the south-west corner of the die. The bits of a bus are not placed in bit
order, so the LEF of the hand-off gives the place of each pin.

.. list-table:: Pins of the routed top, as in release 1.6
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Pins
     - Stretch (um)
   * - ``cts_data``
     - south
     - M5
     - 512
     - x 79.116 to 104.940 and 117.036 to 155.916, clear of the spine
   * - ``cts_valid``, ``cts_ready``
     - south
     - M5
     - 2
     - x 82.476 and 82.956
   * - ``clk``
     - south
     - M5
     - 1
     - x 111.036, at the foot of the spine
   * - ``rst_n``
     - south
     - M5
     - 1
     - x 112.044
   * - ``ack_valid``, ``ack_ready``
     - south
     - M5
     - 2
     - x 72.300 and 73.548
   * - ``ack_data``
     - south
     - M5
     - 48
     - x 52.908 to 62.412
   * - ``desc_data``
     - north
     - M5
     - 128
     - x 19.500 to 159.372: 110 from 22.572 to 53.580, 14 from 156.492 to 159.372, 4 between
   * - ``desc_valid``, ``desc_ready``
     - north
     - M5
     - 2
     - x 158.028 and 158.124
   * - ``cpl_valid``, ``cpl_ready``
     - north
     - M5
     - 2
     - x 159.468 and 159.564
   * - ``cpl_data``
     - north
     - M5
     - 64
     - x 159.660 to 165.708, west of the notch
   * - ``scan_in[39:0]``, ``scan_out[39:0]``, chains of ``u_engine0`` and ``u_engine1``
     - west
     - M4, M6
     - 80
     - y 1.936 to 15.760
   * - ``scan_in[99:94]``, ``scan_out[99:94]``, the top's chains in the south strip
     - west
     - M4, M6
     - 12
     - y 23.820 to 24.396
   * - ``test_mode``
     - west
     - M6
     - 1
     - y 158.096
   * - ``scan_in[79:40]``, ``scan_out[79:40]``, chains of ``u_engine2`` and ``u_engine3``
     - west
     - M4, M6
     - 80
     - y 158.028 to 162.448
   * - ``scan_en``
     - west
     - M6
     - 1
     - y 161.296
   * - ``scan_in[93:80]``, ``scan_out[93:80]``, the top's chains in the north region
     - west
     - M4, M6
     - 28
     - y 289.644 to 291.088

The south pins lie on y = 0.042 um and the north pins on y = 433.848 um. No pin lies on the east edge or on the
edges of the notch.

Clock and reset
---------------

``clk`` is the 900 MHz core clock, with a period of 1.111 ns (800 MHz and 1.25 ns up to release 1.6). There is no other clock and no asynchronous input.
A clock tree of the top drives the top's registers from the pin, and a trunk up the spine drives the four
partitions, balanced to the top's registers. Port delays are budgeted from the mean clock arrival at the
block's registers, so the chip's clock tree must deliver ``clk`` to the pin with the latency that the block's
timing view states. In the whole sign-off of the top in the release closure run of release 2.1 on commit 41f789c
that mean arrival is 404.6 ps after the pin at SS, 306.9 ps at TT and 250.6 ps at FF, and the skew that sign-off
reports at the port registers is 7.2 ps at SS (8.1 ps at FF). In the partition the mean arrival is 227.8 ps at
SS, with 15.9 ps of skew at its port registers.

``rst_n`` is synchronous and active low, and is sampled at each rising edge. It must come from a register
clocked by ``clk``, within the input budget of 625 ps, and must be held low for at least 16 cycles. The
interface document (Bowenite-RTE interface, Reset) sets these rules:

* From the first edge that samples ``rst_n`` low, ``cts_ready``, ``ack_ready``, ``desc_valid`` and ``cpl_valid``
  are 0, and they stay 0 while ``rst_n`` is low and until the block is ready again.
* A flit or acknowledgment accepted at that edge may be lost, and none is accepted after it. A descriptor or
  completion offered at that edge may be taken or not, and its transfer is cut either way.
* ``cts_ready`` and ``ack_ready`` rise within 8 cycles after the first edge that samples ``rst_n`` high.
* The block then behaves as after power-up. All contexts are free, the queues are empty, the registers hold their
  reset values and ``MBIST_RESULT`` is 0. The generations and the memories' contents are kept, and no operation
  relies on the contents.
* The generation registers have no reset. A four-state simulation that returns acknowledgments must start the 64
  generation registers of each engine (``u_contexts``) at known values.
* A reset cuts all open transfers. No descriptor or completion of a cut transfer follows, and its late
  acknowledgments are rejected, each with an error completion that ``ACK_ERRORS`` counts.

The receive pipeline must discard the rest of a clear-to-send message that a reset cut, including a flit that it
was offering when ``cts_ready`` fell, and the first flit that it offers after the reset must be a header. The
block cannot tell a header from a continuation flit, because later flits carry only extent codes, so a
continuation offered after a reset is read as a header.

Ports
-----

Each port pair follows a valid and ready handshake. A transfer takes place at a rising edge at which both are 1,
and a sender holds ``valid`` and its data from the cycle it raises ``valid`` until the transfer. The inputs are
registered at the pin and the outputs come from registers, except that ``desc_ready`` and ``cpl_ready`` drive
the load enable of their output registers directly, so they are budgeted like data. The block raises
``desc_valid`` and ``cpl_valid`` without waiting for ``ready``. The formats of flits, descriptors,
acknowledgments and completions, the configuration registers and the ordering rules are those of the interface
document.

Timing budgets
--------------

The table gives the port budgets of the top's constraints in ``func`` and ``mbist``. An input delay is the time
that the chip's part of the path may take, and an output delay the time that the chip's part after the pin may
take, both counted from the mean clock arrival at the block's registers. The least delay of each port is 0,
so an input must hold its value until that mean arrival, and the block holds each output as long. The block's
part of each path keeps the rest of the period, and is timed with 35 ps of setup and 10 ps of hold
uncertainty and with cells and wires derated by 5%.

.. list-table:: Port budgets of ``rte_top``
   :header-rows: 1

   * - Ports
     - Direction
     - Edge
     - Delay (ps)
   * - ``cts_valid``, ``cts_data``
     - in
     - south
     - 500
   * - ``cts_ready``
     - out
     - south
     - 500
   * - ``ack_valid``, ``ack_data``
     - in
     - south
     - 550
   * - ``ack_ready``
     - out
     - south
     - 550
   * - ``desc_valid``, ``desc_data``
     - out
     - north
     - 650
   * - ``desc_ready``
     - in
     - north
     - 650
   * - ``cpl_valid``, ``cpl_data``
     - out
     - north
     - 600
   * - ``cpl_ready``
     - in
     - north
     - 600
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - south and west
     - 625
   * - ``scan_out``
     - out
     - west
     - 625
   * - all ports in ``shift``, with ``clk`` at 10 ns
     - in and out
     -
     - 2,500

The inputs are timed as driven by a ``BUFx4_ASAP7_75t_R`` and the outputs with a load of 4 fF. A chip that
drives harder or loads more must time the pins again. In ``func`` and ``mbist`` the block takes ``scan_en`` and
``test_mode`` as constant 0, so both must be settled before operation starts.

The top's sign-off times the partitions by their Liberty views; its layout flow times them by their budget
views (Port budgets of rte_engine, below). The timing of both levels as one design is described in the
specification (Bowenite-RTE specification, Flat timing).

Port budgets of rte_engine
~~~~~~~~~~~~~~~~~~~~~~~~~~

The table below gives, for each port group of ``rte_engine``, the budget of the partition's constraints and what
the routed top leaves of it. The budgets count from the mean clock arrival at the partition's own registers.
Every interface between the top and an engine is registered at both ends, and the split of the 1.111 ns period
between the two sides follows the top's floorplan: the top keeps 780 ps for its broadcast of flits and
acknowledgments from the south strip, and 845 ps for its merge logic behind the descriptor and completion pins;
the east-edge ports, registered in the top near the spine, keep 555 ps, about half. The chains' ports pass
through the top to its own scan pins with no register between, and the top gates them with ``scan_en``, so in
``func`` and ``mbist`` they carry no path at the top; the partition keeps 845 ps of input delay on ``scan_in`` and
910 ps of output delay on ``scan_out``. No output but the chains'
changes earlier than 35 ps after the mean clock arrival (a minimum output delay of -35 ps), since the top's
capture registers are clocked after the partition's mean. The setup uncertainty is charged on both sides. The
derivation is in the specification (Bowenite-RTE specification, Constraints). Every input is timed with a
``BUFx4_ASAP7_75t_R`` driver, the top's spine buffers, and every output with a 4 fF load.

.. list-table:: Budgets of ``rte_engine`` (ps; input delay, or output delay, max / min)
   :header-rows: 1

   * - Group
     - Ports
     - Edge
     - ``func``, ``mbist``
     - ``shift``
   * - south, in
     - ``flit_valid``, ``flit_data``, ``ack_valid``, ``ack_data``
     - south
     - 780 / 0
     - 2,500 / 0
   * - north, out
     - ``desc_valid``, ``desc_data``, ``cpl_valid``, ``cpl_data``
     - north, near the spine
     - 845 / -35
     - 2,500 / -35
   * - east, in
     - ``desc_credit``, ``cpl_credit``
     - east
     - 555 / 0
     - 2,500 / 0
   * - east, out
     - ``flit_credit``, ``ack_credit``, ``idle``, ``busy``
     - east
     - 555 / -35
     - 2,500 / -35
   * - BIST, in
     - ``bist_*`` inputs (19)
     - east
     - 555 / 0
     - 2,500 / 0
   * - BIST, out
     - ``bist_fail[4:0]``
     - east
     - 555 / -35
     - 2,500 / -35
   * - reset and test, in
     - ``rst_n``, ``scan_en``, ``test_mode``
     - east
     - 555 / 0
     - 2,500 / 0
   * - scan in
     - ``scan_in[19:0]``
     - east
     - 845 / 0
     - 5,000 / 0
   * - scan out
     - ``scan_out[19:0]``
     - east
     - 910 / 0
     - 5,000 / 0

``make port-budgets`` checks each placement in one OpenSTA session a mode and corner, on the final netlists and
extracted parasitics of both levels' sign-off runs, against the mean clock arrival at that placement's own
registers (``runs/port_budgets.rst``). In the closure run of release 1.5 (commit 8fe40e1) all 192 lines pass,
every one with at least +71.9 ps of setup and +37.5 ps of hold. In that of release 1.6 (commit 69c0293), on the
changed top, all 192 pass again with at least +71.9 ps and +37.3 ps, and no line's margin moves by more than
1.1 ps. In the release closure run of release 2.0 (commit 5d722b2), at 1,111 ps with the budgets above, all 192
lines pass, every timed one with at least +72.8 ps of setup and +29.6 ps of hold, and in that of release 2.1
(commit 41f789c) all 192 pass with at least +96.2 ps and +28.6 ps. The table gives the worst margin of each group
in ``func`` in the run of release 2.1; in ``func`` the partitions' chain outputs are constant, since ``scan_en`` is 0.

.. list-table:: Margin of each placement against the budget, ``func`` (ps; setup at SS / hold at FF, negative is a miss)
   :header-rows: 1

   * - Group
     - ``u_engine0``
     - ``u_engine1``
     - ``u_engine2``
     - ``u_engine3``
   * - south, in
     - +255.1 / +81.0
     - +190.7 / +76.5
     - +220.3 / +86.9
     - +172.0 / +83.8
   * - north, out
     - +96.2 / +47.5
     - +120.8 / +49.1
     - +153.3 / +31.6
     - +143.3 / +38.1
   * - east, in
     - +207.7 / +136.0
     - +202.8 / +138.2
     - +268.3 / +52.1
     - +270.9 / +90.0
   * - east, out
     - +132.4 / +93.3
     - +179.5 / +81.6
     - +201.9 / +74.3
     - +143.7 / +88.9
   * - BIST, in
     - +159.9 / +135.3
     - +160.1 / +135.5
     - +274.7 / +69.3
     - +274.9 / +73.3
   * - BIST, out
     - +167.8 / +83.7
     - +232.7 / +65.4
     - +268.1 / +78.1
     - +258.2 / +76.9
   * - reset and test, in
     - +342.4 / +73.7
     - +352.9 / +70.2
     - +211.0 / +127.9
     - +233.3 / +118.3
   * - scan out
     - constant
     - constant
     - constant
     - constant

The top's layout flow reads budget views of the partition (``make budget-views-engine``): its slow and fast
timing views with every boundary table moved so that it gives the port's budget, setup at SS and hold at FF, so
that the top closes its own part of each interface to the budget and not to what the partition happens to leave
(``runs/top_budget_views.rst``). ``scan_en`` and ``test_mode``, which the functional constraints hold at 0, keep
the partition's own timing. The views handed to the chip team are the real ones. A chip team that reuses the
partition may rely on its side of every budget, which its sign-off checks, and the top's side holds on every
group of every placement.

Scan
----

The block has 100 scan chains. ``scan_in[20k+19:20k]`` and ``scan_out[20k+19:20k]`` carry the 20 chains of
``u_engine``\ *k*, and bits 99 to 80 carry the 20 chains of the top. A partition's chain runs from the top's pin
to the partition and back through buffers and one AND gate at each end, which ``scan_en`` opens: while
``scan_en`` is 0 the partition's chain ports hold 0 and ``scan_out[79:0]`` reads 0 (from release 2.0). Shift runs with ``scan_en`` and ``test_mode`` at 1 and ``clk``
at up to 100 MHz. ``test_mode`` opens all clock gates and holds the write and read enables of the macros low,
so that shifting cannot write an SRAM. Both must be 0 in operation and during the memory BIST. Capture is timed
in ``func``.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Ports
     - Flops in a chain
     - From ``scan_in`` to ``scan_out``
   * - 12 of each partition, chains 0, 1, 3, 5, 6, 8, 10, 11, 13, 15, 16 and 18
     - bits ``20k`` plus the chain number
     - 352
     - upright
   * - 8 of each partition, chains 2, 4, 7, 9, 12, 14, 17 and 19
     - bits ``20k`` plus the chain number
     - 353
     - inverted
   * - 14 of the top in the north region
     - bits 80 to 93
     - 321
     - inverted
   * - 1 of the top in the south strip
     - bit 94
     - 295
     - inverted
   * - 5 of the top in the south strip
     - bits 95 to 99
     - 296
     - upright

The lengths of the partition's chains come from the scan report of the partition's final stage, and those of the
top's chains from the layout check of the routed top. Together the chains hold 34,461 flops, 7,048 in each
partition and 6,269 in the top. The ASAP7 scan flop has only an inverting output, so each flop inverts the data
that it passes on and a chain of odd length inverts from ``scan_in`` to ``scan_out``. A trace of the routed
netlists of both levels finds no inverter on any chain, so the table holds for the pins of the block. The
pattern generator must allow for the inversion.

Memory BIST
-----------

The memory BIST tests all 20 macros in band. The interface document (Bowenite-RTE interface, Memory BIST) defines
it, and this section gives what the chip must arrange.

The test is started by a configuration write of 1 in bit 0 of ``MBIST_CONTROL`` (address 0x04). ``cts_ready``
is 0 from the edge that accepts the start, and ``ack_ready`` falls at the latest when the start reaches the
configuration unit, behind the flits accepted before it. Descriptors and completions already queued still
leave, so ``desc_ready`` and ``cpl_ready`` must keep draining them. The block then settles and starts the test
only if all contexts are free. A start while a transfer is open is refused with a configuration response of
status ``MBIST_REFUSED`` (0x03) and data 0, unless the acknowledgments accepted before ``ack_ready`` fell close
that transfer while the block settles. After a refusal the ports reopen and the open transfers go on as if the
start had not been sent. The chip should therefore start the test with no transfer open.

The test runs March C- on a solid and on a checkerboard background over all words of the 20 macros, and then
checks the write mask of each engine's C macro. While it runs, ``desc_valid`` is 0 and no completion leaves but
its own response. The result is a configuration response on the completion port with status ``OK`` (0x00) or
``MBIST_FAILED`` (0x02), whose data holds the fail flag of macro *m* of engine *k* in bit ``5k + m``.
``MBIST_RESULT`` (address 0x05) keeps the same flags. The engines are then as after reset, but for the memories'
contents, and the ports reopen.

The interface document bounds the test at 20,000 cycles from the edge at which ``ack_ready`` falls to the
response. The longest test of the testbench in the whole sign-off of ``rte_top`` took 3,144 cycles.

Power
-----

The block has one supply pair, VDD and VSS, fed from bumps on M9 over the block. The top's M7 straps join the
partitions' M6 straps, and M8 and M9 carry the supply alone. In the routed top their straps are 2.0 um wide at a
pitch of 8 um for each pair, and on M9 the VSS straps lie at x = 2 + 8k um and the VDD straps at
x = 6 + 8k um.

The drop figures of the whole sign-off of ``rte_top`` rest on an assumed bump array. Each net has an array on a 40 um grid, each bump a 16 um pad
on an M9 strap of that net. A bump is placed at each grid point whose pad lies inside the die and clear of the
notch. The drop analysis feeds each strap at five points under its pad, 4 um apart.

.. list-table:: Assumed bumps
   :header-rows: 1

   * - Net
     - Centres (um)
     - Bumps
     - Feed points
   * - VDD
     - x = 30 + 40i, y = 20 + 40j
     - 51
     - 255
   * - VSS
     - x = 42 + 40i, y = 40 + 40j
     - 44
     - 220

The nearest bumps of the two nets lie about 23 um apart. A chip that feeds the block in any other way must
analyse the drop again.

Static drop is held to 2% of the supply at the top and 1% in each partition, so that the two together stay within
3%. The whole sign-off of ``rte_top`` in the release closure run of release 2.1 (commit
41f789c) finds 1.02% on VDD, worst in ``u_engine3``, and 0.90% on VSS, worst in ``u_engine0``, with ideal supplies
at the feed points of the assumed bumps. The whole sign-off of ``rte_engine`` in the same run finds 0.51% on VDD
and 0.47% on VSS in the partition, both worst at macro A, with ideal supplies at the partition's M6 supply pins.
Added together, the worst drops come to at most 1.53% on VDD and 1.37% on VSS (1.54% and 1.37% in release 2.0). These rest on the macro power that
sign-off adds, set for 800 MHz; scaled to 900 MHz it would add about 0.75 mW a partition.

The power below is that of the sign-off workload in ``func`` at TT, with the activity of a simulation without
cell delays, so glitch power is left out.

.. list-table:: Power at the sign-off workload (mW), whole sign-off runs of the release closure run of release 2.1 (commit 41f789c) at 900 MHz
   :header-rows: 1

   * - Level
     - Total
     - Internal
     - Switching
     - Leakage
     - Macros
     - With stated macro power scaled to 900 MHz
          - Release 2.0
   * - ``rte_engine``
     - 20.08
     - 12.16
     - 1.22
     - 0.70
     - 16.25
     - 20.83
     - 20.12
   * - ``rte_top``
     - 86.36
     - 3.81
     - 2.18
     - 0.04
     - 80.33
     - 89.36
     - 86.41

In the partition, internal, switching and leakage power are those of the Liberty views, and the macros'
16.25 mW holds their share of those and 6.0 mW more that sign-off assumes for the five macros (1.4 mW for each
128-word macro and 0.9 mW for each 64-word one), which is not split by kind. The macros' share rests on the kit's
timing view, which charges the clock pins 1.345 pJ on every edge and holds no other model of their power, so the
saving of the gated macro clocks (specification, Power and clock gating) is measured on that view. At the top,
the macros are the four partitions, each counted with the 20.08 mW of the partition's run and not split by kind, so the top's own logic takes the
6.03 mW of internal, switching and leakage power. The stated 6.0 mW a partition
is set for 800 MHz and sign-off adds it as it stands at 900 MHz; the column beside scales it by 900/800. The macros' power is an
estimate at both levels.

Metal-only changes
------------------

Both levels hold spare cells in their base layers, and the top holds the revision cells of ``ID``, so that a
fault found after the base masks are made can be mended in the metal and via layers alone. The specification
(Spare and revision cells) gives the groups' contents and the reasons for them.

.. list-table:: Spare groups
   :header-rows: 1

   * - Level
     - Groups
     - Where
     - Contents of a group
   * - ``rte_engine``
     - 16, ``g00`` to ``g33``
     - a 4 x 4 grid over the core, each group in one row, every point of the rows within 20.1 um of a group
     - 4 scan flops, 4 NAND2, 4 NOR2, 5 inverters, 2 buffers of each of two drives, 3 AOI21, 3 OAI21, an
       AOI22, an XOR2 and a tie-high cell
   * - ``rte_top``
     - 26, ``s00`` to ``s05`` and ``n00`` to ``n34``
     - six along the south strip, a 5 x 4 grid over the north region
     - 2 scan flops, 2 NAND2, 2 NOR2, 2 inverters, a buffer of each of two drives, an AOI21, an OAI21, an AOI22,
       an XOR2 and a tie-high cell
   * - ``rte_top``
     - 12, ``c00`` to ``c05``, ``l00`` to ``l20`` and ``u00`` to ``u20``
     - six along the channel, three in the spine below it and three above it; every point of the top's rows
       within 25.0 um of a group
     - as above, with two buffers of each drive in place of the flops

Every input of a spare cell is held low by the tie-low cell that leads its row (``spare_GROUP_tie_R``, net
``spare_GROUP_low_R``), and every output is open. A spare flop's clock pin is on that tie too, and a change
that uses the flop connects it to an ungated leaf net of the register tree near the group. Spare cells are
fixed in place and left out of the scan chains. The floorplan logs list each group's place
(``spare LEVEL: group NAME``).

The revision is the low byte of ``ID``. Bit *K* comes from ``u_config.u_revision.g_bit[K].u_high`` (1) or
``.u_low`` (0), the two tie cells of a pair that stand side by side in one row of the north region, beside the
configuration unit. The loads of bit *K* sit on the net of the tie of its value, and the other tie's output is
open. A metal-only change sets bit *K* by moving those loads to the other tie's net. ``make check-revision-top``
reads the revision from the routed layout and compares it with the package's.

A change is run from a change list, a text file of one edit a line (``cut INST/PIN``, ``connect INST/PIN NET``,
``loads NET OTHER``, ``net NAME``; see the specification, Metal-only changes), and from a patch that makes the
same change in the RTL. ``make metal-top`` starts from the base's routed database of the top
(``build/topflow/final/rte_top.odb``), applies ``METAL_TOP_CHANGES`` and routes the touched nets again, then writes
the database, DEF, netlist, parasitics, reports and GDS under ``build/metal/rte_top``. ``make metal-rtl
metal-synth`` apply ``METAL_PATCH`` to a copy of the RTL and synthesize it. A change is signed off with a
configuration of its own, the base's with the change's layout and a frozen table over the base layers, as
``make metal-demo-top`` writes for its scratch change. A change list that would add, remove, resize or move a
cell is refused before anything is edited (``make check-metal-fault``). Release 1.4 set revision 0x02 by such a
change, two lines of changes and one line of the package (tag ``v1.4``). Release 1.5 is a new base, with
revision 0x03 in its RTL. Release 1.6 is the routed top of release 1.5 with a metal-only change
(``eco/release_1_6``), which sets revision 0x04 and adds ``DONE`` to ``MBIST_RESULT`` with a spare flop of group
``n03`` (specification, Spare and revision cells). ``make check-equivalence-metal`` proves the changed netlist
equal to the synthesis of the patched RTL. The partition is that of release 1.5.

In release 1.6 the flop of ``DONE`` was not scan-tested: its scan pins stayed on the group's tie, so no chain
passed it. Release 2.0 is a new base of both levels at 900 MHz, with ``DONE`` a register of the configuration
unit's RTL, placed, clocked and stitched into a chain like the others, and revision 0x05 in the RTL. Its spare
groups are placed again by the same scripts. Release 1.6's change list and patch name cells of the release 1.5
netlist and are not applied at release 2.0; release 1.6 builds from its own commit (69c0293). Release 2.1 is a new layout of both levels on the same RTL but
for the acknowledgment merge. The scratch changes of both levels apply to its base as they stand, since they name
spare cells and registers by their RTL paths (``make metal-demo-top metal-demo-engine``: 12 edits each, 0 cells
changed, 0 routing violations, and sign-off's frozen, timing and routing checks pass on both), and the stage still
refuses a change list with a resized cell (``make check-metal-fault``).

Not checked
-----------

The hand-off views and the sign-off runs do not cover the following, and the chip team must judge each of them:

* The SRAM macros have a typical-corner view only. Their timing at SS and FF is scaled by a derate of 10%, so
  each slack on a path through a macro, and each figure of power and drop, is an estimate.
* The kit has one set of extraction rules, which serves the slow and the fast corner alike. The corners differ
  in their cells and not in their wires.
* The drop analysis is static. Dynamic drop and electromigration are not analysed.
* No signal integrity or crosstalk analysis is run.
* The design rule check runs on the block alone, on a sample of its windows (203 of 1,012 in the whole
  sign-off of ``rte_top`` and 36 of 143 in that of ``rte_engine``). Markers of the rules that the kit's stock
  blocks also break are not judged. The merged GDS is not checked against its neighbours on the chip.
* The kit has no LVS deck. The layout versus schematic check traces the metal and vias of the GDS to the cells'
  pins and extracts no devices. At the top the partitions are traced to their pins and not checked inside,
  and the check of the partition stands for them. The macros have no layout and are taken as their LEF pins.
