Release 1.6: MBIST_RESULT.DONE by a metal-only change of the top
================================================================

``MBIST_RESULT`` read 0 both after a run in which every macro passed and after a reset that no run had
followed, so software could read a pass that no run gave. Release 1.6 adds ``DONE``, bit 20, and moves the
revision to 0x04, in the metal and via layers of ``rte_top`` alone, on the routed top of release 1.5. The
partition is that of release 1.5. The change list, the RTL patch and the register map stand in
``eco/release_1_6``, and the cells and nets of the change are tabled in the specification (Spare and revision
cells, Release 1.6). Unless a line names another run, the figures below come from the closure run of release
1.6 on commit 69c0293 (``runs/closure_1_6.rst``). The working build of commit 08c7000, on the routed top of the
release 1.5 closure run, gave the same layout and the same figures.

Change
------

The list has 39 edits: three ``loads`` edits that set the revision, and 36 cuts, connections and new nets that
take seven cells of spare group ``n03``, which stands among the configuration unit's registers at (114.8, 307.0).

- An inverter of the group gives the inverted reset from ``load_slew21873``, the buffer that drives the result
  register's reset terms.
- The spare ``SDFHx1`` holds the complement of the bit. The two NAND2s give its data pin
  ``NOT((DONE | load) AND NOT reset)``, with ``DONE`` inverted by the second inverter and the load taken inverted
  from ``_20475_``, the inverter of the result register's load-or-reset that feeds every result bit. ``QN`` is
  the bit, with a synchronous reset to 0.
- The group's OAI21 takes the place of the inverter ``_20076_`` at the data pin of ``u_config.response[20]``. It
  joins the inverted read value of bit 20 (output of ``_20075_``) with the select of the result register's read
  term (output of ``_20005_``, which gates bit 19's result term the same way) and the inverted bit.
- The flop's clock pin goes from the tie to ``clknet_leaf_25_clk``, the leaf net of the finish register. Its
  scan pins stay on the tie.

Nets are named by the instance whose pin drives them. The patch adds the register ``mbist_result_done`` to
``rtl/rte_config.sv``, set under the result register's load and cleared by reset, puts it into bit 20 of the
register's read value, and moves ``REVISION`` to 0x04 in ``rtl/rte_pkg.sv``.

::

   eco: 39 edits, 20 nets touched, 0 cells changed, 0 routing violations, 0 wiring faults
   rerouted: 22 nets of 32026 differ

The stage touched 20 nets: 6 new nets, the six revision nets, the group's two tie nets, and six nets whose pins
moved (the reset buffer's output, the inverted load, the select, the read value of bit 20, the inverter that no
longer drives bit 20, and the leaf net). The router also nudged the wires of two nets beside the group, the
outputs of ``u_config.mbist_flags_held[4]`` and ``u_config.mbist_result[4]``, which is the 22 that sign-off's
frozen check counts.

Equivalence
-----------

``make check-equivalence-metal`` proves the changed netlist equal to the synthesis of the patched RTL, both gate
netlists, with the partitions as boxes and ``scan_en`` held low (9 s). The register map renames
``spare_n03_sdff_0`` to the synthesis register ``u_config.mbist_result_done$_DFFE_PP_`` in the copy that the
check reads. The check compares with free registers, as the partition's equivalence does, and a run on a copy
without the map also passed, so the proof pairs the flop with its register by its function as well as by the
name. A run with registers paired one to one ended without an answer, since the 51 unused spare flops have no
partner.

``make check-equivalence-metal-fault`` runs two wrong change lists through the whole stage and the check, each
of which must be found unequal with exit 1:

.. list-table::
   :header-rows: 1

   * - Change list
     - Fault
     - Result
   * - ``tests/cases/metal/done_wrong_net.eco``
     - the OAI21 takes the flop's ``QN`` in place of the inverted bit
     - not equivalent, difference at ``cpl_data[20]``
   * - ``tests/cases/metal/done_no_reset.eco``
     - the second NAND2 takes the group's tie-high in place of the inverted reset
     - not equivalent, difference at ``cpl_data[20]``

Sign-off's own ``equiv`` and ``rtl`` checks of the changed top passed as well (6 of 6 items each).

Timing of the flop
------------------

``make metal-flop-timing`` times the flop in one session for each mode and corner, on the parasitics of the
changed top's sign-off run. The leaf net comes from the clock port through ten buffers and no clock gate. The
worst path into the data pin is the flop's own loop, and the worst path out ends at ``u_config.response[20]``.

.. list-table:: Spare flop ``spare_n03_sdff_0`` on ``clknet_leaf_25_clk`` (func and mbist alike)
   :header-rows: 1

   * - Corner
     - Setup in
     - Setup out
     - Hold in
     - Hold out
     - Skew to launch and capture registers
   * - SS
     - +378.0 ps, from ``u_config.response_valid``
     - +1017.2 ps
     - +108.0 ps
     - +90.6 ps
     - +0.1 ps and -0.3 ps
   * - FF
     - +786.5 ps, from ``u_ingress.reset_second_n``
     - +1118.8 ps
     - +44.6 ps
     - +35.5 ps
     - -4.3 ps and -0.3 ps

The skew is the capture register's clock arrival less the launch register's, each midway between its early and
late arrival.

Frozen comparison
-----------------

The sign-off of the changed top (``signoff/rte_top_metal.toml``) holds a frozen table whose start is the base's
routed DEF, with the base layers, pin shapes and outline kept: 0 changes of each, 0 cells added, removed, resized
or moved, and 22 nets rerouted. Setup at SS is +57.5 ps and hold at FF +16.7 ps, against +58.8 and +16.7 ps in
the base's sign-off of the release 1.5 closure.

The climbs' far ends are the top's worst slew: ``u_engine3/flit_data[179]`` reads 298.8 ps at SS against a limit
of 319.8 ps, a margin of 21.0 ps. The change touches no climb, so the figure is that of the base, and the point
of release 1.5 (a climb at 322 ps in one layout of the gated-clock work) stays for the next base.

Runs of DONE
------------

The bench's ``mbist_done`` run reads ``MBIST_RESULT`` after reset, after refused starts before and after a
completed test, after completed tests and after resets during and after a test. It passed on the RTL of release
1.5, where bit 20 reads 0, and on the patched RTL. It failed on a copy that set the bit on a refused start
(``MBIST_RESULT read 00100000, expected ... 00000000``) and on one without its reset (``register 05 read
00100000 after a reset in the middle of a run, expected 00000000``). These two copies were run by hand on the
bench and are not kept as checks. Sign-off of the released top ran it, behind ``mbist``, on the patched RTL and
on the synthesized and the changed routed netlist from three random starts and from all ones, and every run
passed. The routed netlist's run prints::

   mbist_done: revision 04, DONE 00100000, fail flags 00000
   BENCH PASS

No mutant of sign-off's draw falls in the logic of ``DONE``.

The bench's ``pool_single`` run, the partition unit bench's case at the top's ports, failed on a copy of the RTL
with the pool mutant of release 1.5 (``written[96] && odd_unused`` stuck at 0): the transfer on the pair never
completes, and the pool's own check fires. It passes on the clean RTL. In the closure run sign-off caught 27 of
the top's 30 mutants, against 26 in release 1.5, and the pool mutant is no longer among the survivors.

Not checked
-----------

- The flop is not scan-tested. Its scan pins stay on the tie, and the chains keep their length and order.
- A paired equivalence run did not end, for the reason above.
