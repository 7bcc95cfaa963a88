Release 2.0: closing both levels at 1,111 ps
=============================================

The release 1.5 base missed 1,111 ps in twelve classes, the worst by 95.3 ps in flat timing
(``runs/period_1111_study.rst``). The fixes below closed both levels without a register stage. Each layout was
judged by sign-off with ``--only slack,electrical`` in the working build; flat timing and the port budget check
read those runs. Unless a line names the closure run, the figures below come from the working build.

Synthesis for the clock
-----------------------

At 1,250 ps synthesis had built for a free period that gained nothing below the clock, and it had made the
decode's ``length_left`` subtraction, the lane address adds and the merge's count add into ripple chains of
full adders and majority gates. Given 1,111 ps, it judged the clock out of reach and built for 1,269 ps, since
its estimate put the clock tree's latency on the partition's north outputs, whose budgets count from the mean
clock arrival after the tree:

::

   Note: [FLOW-040] 26726 cells, 7048 of them registers, area 5534.7; the period comes to 1269 ps
   Note: [FLOW-046] the latest path runs from u_walker.desc_data[39]$_DFFE_PP_/QN to desc_data[39]

With no tree in the estimate the partition builds for 1,111 ps, with 27,333 cells (26,342 at 1,250 ps). That
run was stopped before placement. The layout repair at the new clock then sizes and swaps thresholds, and the
partition alone signed off its timing at the first layout:

::

   figures: period_ns=1.111 setup_slack_ns=0.013237 hold_slack_ns=0.008485

Every class of the partition closed with it, the decode, walker, pool, queue, merge and writer paths and the
paths out of the SRAMs among them. At that layout the SRAM paths kept 93.5 ps into the macros and 83.1 ps out of
them, and 7.9% of the partition's cells were SLVT; at the closure run's layout they keep 107.7 ps and 96.1 ps
(``make check-macro-slack-engine``), with 12.2% SLVT (6.7% in release 1.5).

Port budgets
------------

The first budgets at 1,111 ps scaled the split of release 1.6 (south inputs 735 ps, north outputs 820 ps,
east ports 555 ps). The top's layout flow, which times the partitions by budget views, then read -54.1 ps on the
climbs to ``u_engine3`` and -50.3 ps on the merge behind the completion pins. The measured parts (the port budget
check on the first layouts, and the partition's own slack at its ports) gave the split now in the constraints:
780 ps for the top's broadcast, where the partition's part takes 272 ps, and 845 ps for the top's merge, where it
takes 220 ps (specification, Constraints). The partition signed off again at setup +27.1 ps and hold +5.4 ps.

Top level
---------

.. list-table:: Layouts of the top at 1,111 ps (sign-off --only slack,electrical)
   :header-rows: 1

   * - Layout
     - Change
     - Setup (ps)
     - Hold (ps)
     - Worst path
   * - ``grade_1111_top_first``
     - synthesis and repair at 1,111 ps, budgets 735 / 820 ps
     - -81.7
     - +14.4
     - ``rst_n`` to ``u_ingress.ack_ready``, two endpoints
   * - ``grade_1111_top_reset_pin_buffer``
     - ``rst_n``'s pin buffer at the pin with the south loads
     - -48.5
     - +11.4
     - ``rst_n`` to ``u_egress.u_cpl_output.out_valid`` (north)
   * - ``grade_1111_top_reset_line``
     - five ``BUFx12f`` up the spine to the north loads
     - +3.0
     - +10.9
     - ``cts_data[6]`` to ``u_ingress.remaining[4]``
   * - ``grade_1111_budgets``
     - budgets 780 / 845 ps, both levels laid out again
     - +2.9
     - +9.8
     - ``cts_data[32]`` to ``u_ingress.ack_ready``
   * - ``grade_1111_scan_delay``
     - two delay buffers on each of the top's own scan inputs
     - -17.3
     - +13.9
     - ``u_ingress.flit_data[16]`` to ``u_engine2``, a climb
   * - ``grade_1111_feeders``
     - the feeders of the column drivers beside their registers
     - +1.3
     - +11.6
     - ``cts_data[17]`` to ``u_ingress.flit_valid[0]``
   * - ``grade_1111_flow_chains``
     - the flow times the chain ports over nine cycles; ECO margin 25 ps
     - +16.5
     - +14.4
     - ``cpl_ready`` to ``u_egress.u_cpl_output.u_fifo.count[1]``
   * - ``grade_1111_pins_1_6_first``
     - every pin at release 1.6's place, the 80 pins on M6 one grid step wide (0.070 um)
     - +20.6
     - +11.7
     - ``cts_data[32]`` to ``u_ingress.ack_ready``
   * - ``grade_1111_pins_1_6``
     - the same with release 1.6's own rectangles (0.069 um on M6)
     - +3.7
     - +12.0
     - ``cpl_ready`` to ``u_egress.u_cpl_output.u_fifo.count[1]``
   * - ``grade_1111_flow_test_ports``
     - the flow times paths from ``scan_en`` and ``test_mode`` over nine cycles
     - +28.7
     - +11.5
     - ``scan_in[84]`` to a completion queue entry

Reset
  The placer had put ``rst_n``'s one pin buffer midway between its loads in the south strip and at the north
  edge, so the readies, 20 um from the pin, were reached through about 580 um of wire. The pin buffer now stands
  at the pin and drives the south loads, and a line of strong buffers, which repair keeps, runs up the spine to
  the handshake registers of the north edge. Slew repair alone had built that line of ``BUFx2`` at 60 ps a stage.

Chains
  The engines' chains pass the top with no register, and at 1,111 ps the 625 ps of output budget at the west
  pins leave too little for the partition's last flop and the spine (-51.7 ps on ``scan_out[19]`` in the top's
  flow). The top gates each engine's chain ports with ``scan_en``, so in operation they hold 0 and carry no path.
  The flow constraints, which leave ``scan_en`` free, still timed them at the functional clock (-498.6 ps) until
  they were given nine cycles, as in shift. Before that the repair spent itself on them; after it the top gained
  15 ps.

Pins of release 1.6
  The first closure run (``runs/closure_2_0.rst``) found 766 of the top's 966 pins moved along their edges and
  74 resized against release 1.6, since the pin placer had spread each edge's pins within a region by the new
  netlist's connectivity. Every signal pin now takes its layer, position and size from the abstract of release
  1.6's LEF that the pin check compares against. Placing a pin centres it on the grid, which made the 80 pins of
  odd width on M6 (0.069 um) one grid step wider; those are drawn again with release 1.6's rectangle. At the
  first placement the pins of release 1.6 cost nothing: the functional paths kept +29.0 ps in the flow's timing
  before the clock tree (+18.9 ps with the pins of the first closure run). After routing, the small change of
  the M6 pins moved the placement enough that the top's repair left five descriptor and completion endpoints short in the flow's timing
  (-17.8 ps at ``u_engine1/desc_valid`` to ``u_egress.u_desc_output.out_data[111]``) and sign-off read +3.7 ps.

Test ports in the flow
  The flow constraints leave ``scan_en`` and ``test_mode`` free, so that shift and BIST paths get hold repair.
  At the functional clock their trees to every flop read down to -176.2 ps at 4,593 endpoints of the routed top
  (4,579 from ``scan_en``, 14 from ``test_mode``, 5 functional), and the routed repair, which sets far-behind
  ends apart and stops where it falls short of its target, resized 32 cells and stopped. Every mode holds both
  ports by case analysis, shift included, so sign-off times no path from them; the flow now times them over nine
  cycles (9,999 ps, within the 10 ns shift clock), as it does the chain ports. The flow's timing of the routed
  top went from -176.2 to +58.2 ps, its budget-view ``func`` timing from -17.8 to +21.0 ps, and sign-off setup
  from +3.7 to +28.7 ps.

Climbs
  Where an ingress register's net also reads in the north (the configuration unit), the placer had put the
  inverter that feeds the bit's column drivers there, so the bit went up the spine and back down before it
  climbed. Each such feeder now stands beside its register. The worst far-end slew of a climb is 275.5 ps against
  the partition pin's 319.8 ps, a margin of 13.9%. At the layouts of the release closure run it is 286.8 ps at
  ``u_engine2/flit_data[391]``, a margin of 33.0 ps or 10.3%, which still meets the 10% that the grade asks but
  with 1.0 ps in hand (sign-off's electrical check, ``func`` at SS).

Flat timing
  The top's own scan inputs missed hold by up to 5.4 ps at FF in flat timing in every mode, since flat timing
  counts the inputs' budget from the mean clock arrival of both levels. Two delay buffers follow each of their
  pin buffers. The clear-to-send inputs read 9.5 ps less in flat timing than at the top alone, for the same
  reason, until the top's ECO kept 25 ps in hand.

Before and after, by class
--------------------------

Worst setup slack of each class of the period study in flat timing at 1,111 ps, ``func`` at SS: before is the
release 1.5 base (``runs/period_1111_study.rst``), after is the layouts of the release closure run on commit
5d722b2, which equal those of the working build byte for byte (``flow/period_analysis.tcl`` with ``SLACK_MAX=150``
on the working build's whole sign-off runs of those layouts, read by ``flow/period_classes.py --all``). The top's
own scan inputs, a class of their own, keep +30.7 ps (``scan_in[84]`` to a completion queue entry's scan input),
the worst endpoint of flat timing.

.. list-table::
   :header-rows: 1

   * - Class
     - Before (ps)
     - After (ps)
     - What closed it
   * - top I/O, clear-to-send
     - -95.3
     - +79.8
     - synthesis and repair at the clock; the chain ports, ``scan_en`` and ``test_mode`` taken from the flow's
       functional timing; ECO margin
   * - decode
     - -66.2
     - +46.7
     - synthesis for 1,111 ps (no ripple chains), repair and Vt
   * - top I/O, acknowledgments
     - -58.0
     - +100.8
     - as for clear-to-send
   * - walker
     - -56.3
     - +74.4
     - synthesis and repair at the clock
   * - reset
     - -47.9
     - +137.7
     - ``rst_n``'s pin buffer at the pin and the line of buffers to the north edge
   * - top I/O, descriptors
     - -47.2
     - +100.0
     - as for clear-to-send
   * - pool
     - -23.5
     - +95.0
     - synthesis and repair at the clock
   * - extent queue
     - -19.9
     - +134.5
     - synthesis for 1,111 ps
   * - acknowledgment merge
     - -18.0
     - +107.6
     - synthesis and repair at the clock
   * - top I/O, completions
     - -16.6
     - +95.8
     - as for clear-to-send
   * - table writer
     - -13.2
     - +81.9
     - synthesis and repair at the clock
   * - out of macros (60 ps target)
     - -7.6
     - +109.4
     - synthesis for 1,111 ps (the count add is no longer a ripple chain)

Spine climbs, partition edges, the MBIST controller, the collar and every path into the macros keep at least
140 ps.

Attempts that did not help
--------------------------

- Synthesis with the estimated clock tree (1,269 ps), stopped before placement, as above.
- ``rst_n``'s pin buffer at the pin alone (``grade_1111_top_reset_pin_buffer``): slew repair then built the north
  branch of weak buffers.
- The feeders of the column drivers placed between the drivers: the 568 of them crowded the south strip at the
  spine to 153% in global routing, and the run stopped there.
- A pin buffer of their own for the register side of each handshake input, so that hold repair would delay only
  the skid registers: it split 21 inputs, hold repair still put four buffers ahead of ``ack_valid``'s pin buffer,
  and the top read -12.4 ps. The change was taken out.

Not checked here
----------------

The layouts above were judged by slack and electrical items, flat timing and the port budget check. Every other
sign-off item, power and the bench on the netlists come from the closure run.
