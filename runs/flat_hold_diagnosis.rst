Flat hold at the partitions' macro pins
=======================================

The first flat timing of both levels missed hold at FF by 8.9 ps in ``func`` and 3.8 ps in ``mbist`` and
``shift``, at macro pins inside the partitions (``u_engine2/u_e1.u_macro/wdata_in[30]``,
``u_engine0/u_c.u_macro/raddr_in[5]``). The partition timed alone by the same script missed the same path by the
same 8.9 ps, while the partition's whole sign-off run (commit e817d01) read it at +17.8 ps.

Diagnosis
---------

The one path, from ``u_queue.g_row[2].entry[222]`` to ``u_e1.u_macro/wdata_in[30]`` of the routed partition, was
timed in OpenSTA by ``flow/path_compare.tcl`` in two sessions, with the partition's final netlist, its
extracted parasitics from that sign-off run and ``func``'s constraints: once with the FF corner alone, as
sign-off loads it, and once with both corners loaded and each corner's parasitics read under its own name, as
the first flat script did. The single-corner session reproduces sign-off's slack exactly.

.. list-table:: Worst hold slack at ``u_e1.u_macro/wdata_in[30]``, FF (ps)
   :header-rows: 1

   * - Session
     - Slack
   * - sign-off, timing of ``func`` at FF
     - 17.837
   * - FF alone
     - 17.837
   * - both corners, named parasitics
     - -8.940

The two reports part at the first stage. The clock port's net carries 3.6 fF of wire in the single-corner
session and none in the other, and every wire delay is zero there:

::

   FF alone
        1    4.7196   13.5164    5.2175    5.2175 ^ clk (in)
                      14.3632    0.0000    5.2175 ^ clkbuf_0_clk/A (BUFx12_ASAP7_75t_L)
        1    7.4245   43.6080   23.2796  202.5183 v _31423_/Y (INVx1_ASAP7_75t_R)
                      33.2650    3.0404  205.5587 v u_e1.u_macro/wdata_in[30] (fakeregfile_128x64)
                                -3.2466  137.7218   clock reconvergence pessimism
                                50.0000  187.7218   library hold time
                                          17.8369   slack (MET)

   both corners, named parasitics
        1    1.1066    7.2463    0.9503    0.9503 ^ clk (in)
                       7.2463    0.0000    0.9503 ^ clkbuf_0_clk/A (BUFx12_ASAP7_75t_L)
        1    5.0000   25.8322   14.4754  133.1650 v _31423_/Y (INVx1_ASAP7_75t_R)
                      19.3741    0.0000  133.1650 v u_e1.u_macro/wdata_in[30] (fakeregfile_128x64)
                                -3.9083   92.1048   clock reconvergence pessimism
                                50.0000  142.1048   library hold time
                                          -8.9397   slack (VIOLATED)

The capacitances in the second session are the pins' alone (1.1066 fF at the port, the 5 fF pin load of the
macro), so the fast corner's delays were computed without any parasitics, although the annotation report found
every net annotated under the corner's name. Uncertainty (10 ps), the macro's hold arc (50 ps) and the derates
are the same in both. Without wires the data path loses more delay (72 ps from the clock edge) than the capture
clock (45 ps), since the data path's nets are the longer ones, and the slack falls by 27 ps. The derate reached
the macro cells in both sessions, and the reconvergence credit differs by only 0.7 ps.

The partition therefore had the margin that its sign-off reported, and the script was wrong.

Fix
---

``flow/flat_timing.tcl`` now loads one corner a session, as sign-off does, and reads the parasitics without a
name, the top's once and the partition's once for each placement with ``-path``. Before timing it requires wire
capacitance on the clock net of the top and of each placement, so that parasitics which are read but not used
fail the run. ``make check-flat-fault`` runs it on a copy of the top's FF parasitics with every capacitance set
to zero, and the script rejects it (``flat: FAIL net clk has no wire capacitance in the delay calculation``).

.. list-table:: Flat timing of the routed top with the routed partition (ps), on the databases of the last whole
   sign-off runs (partition on commit e817d01, top on commit 68b34ca), before and after the fix
   :header-rows: 1

   * - Mode, corner, check
     - Both corners in one session
     - One corner a session
   * - ``func`` SS setup
     - 90.5
     - 52.1
   * - ``func`` FF hold
     - -8.9
     - 9.3
   * - ``mbist`` FF hold
     - -3.8
     - 9.3
   * - ``shift`` FF hold
     - -3.8
     - 9.3
   * - hold across partition edges, ``func`` FF
     - 5.1
     - 39.7

Setup at SS was also read without wires before, 38 ps too well. The partition's own sign-off slack at SS
(+52 ps) is now what flat timing gives as well.
