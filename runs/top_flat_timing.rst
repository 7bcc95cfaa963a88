Flat timing across both levels
==============================

The routed top and the routed partition were timed as one design in OpenSTA by ``make flat-timing``, on the
databases of the closure run of ``make signoff`` on commit 4b5df7c from an empty build folder. On that commit
the top was laid out again with its flow reading the partition's budget views (``runs/top_budget_views.rst``);
the partition is that of commit 7042202, on which it was laid out under its new port budgets and the top got
stronger drivers on the climbs. The script reads the final netlist and the extracted parasitics of each level's whole sign-off run
of that closure run, the partition's once for each of its four placements, and loads one corner a session (see
Flat hold at the partitions' macro pins for why). The constraints are the top's SDC of each mode, with the
partitions' own BIST select held as their constraints hold it. Every loaded net carries parasitics, the clock
root of the top and of each placement carries wire capacitance, and no endpoint is left unconstrained, or the
session fails.

The flat timing of release 1.0's closure run (commit 9f7a5a7) passed in every mode, but in ``shift`` OpenSTA
left 2,752 registers of each placement without a clock: those behind ``ICGx1`` gates, whose clock arc the kit's
Liberty conditions on the enables, so that a gate with ``SE`` held at 1 passes no edge. The script now reads the
clock gates from a run-time copy of the sequential libraries without that condition and fails on any
unconstrained endpoint (``make check-flat-unclocked-fault`` runs it on the kit's own libraries, which it
rejects). On the databases of release 1.0 only ``shift`` changed: its setup at SS went from 6,834.4 to 6,831.0
ps and its hold at FF from 7.6 to 6.9 ps. The table below is the run of that script on the databases of commit
4b5df7c.

.. list-table:: Worst slack (ps), closure run on commit 4b5df7c
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
     - Setup, SS, across partition edges
     - Hold, FF, across partition edges
   * - ``func``
     - 32.3
     - 11.6
     - 293.8
     - 7.3
     - 197.5
     - 39.6
   * - ``mbist``
     - 32.3
     - 11.6
     - 293.8
     - 7.3
     - 197.5
     - 39.6
   * - ``shift``
     - 6,812.2
     - 11.6
     - 7,117.0
     - 7.3
     - 7,072.5
     - 39.6

No endpoint fails in any mode or corner. The worst setup path lies inside each placement, from decode's pending
total to its remaining length register, and has the same 32.3 ps as the partition's own sign-off, at every
placement:

::

   u_engine0/u_decode.length_left[28]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1578.3 1546.0   32.3 (MET)
   u_engine3/u_decode.length_left[28]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1606.3 1574.0   32.3 (MET)

The worst hold path at FF is a scan hop between two flit buffer entries behind their clock gates, with 7.3 ps
at every placement, as in the partition's own sign-off. In ``u_engine0`` the top's trunk and the four delay
buffers that balance the south row come before the partition's own tree (capture clock):

::

   clock_trunk_0/Y (BUFx12_ASAP7_75t_L)                                   40.0
   clock_delay_u_engine0_3/Y (BUFx4_ASAP7_75t_L)                         110.8
   u_engine0/u_flit_buffer.g_entry[0].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R) 176.2
   u_engine0/u_flit_buffer.g_entry[0].entry[169]$_DFF_P_/CLK               233.5
   clock reconvergence pessimism                                         -18.7
   library hold time                                                       8.2
   data arrival time 240.3, required 233.0                     7.3   slack (MET)

The paths that cross a partition's edge judge the top's clock against the partitions'. They keep 197.5 ps of
setup at SS and 39.6 ps of hold at FF, so the balance of the top's tree against the partitions' insertion delay
leaves margin both ways. On commit 7042202, whose top flow read the partition's real views, they kept 105.8 and
29.9 ps; the top's own part of those paths now closes to the partition's port budgets.

Against release 1.0, the worst setup follows the partition's own sign-off, whose worst path lost 18.3 ps when
the partition was laid out again under the new port budgets. The worst hold gained 0.4 ps.

.. list-table:: Worst slack in ``func`` (ps), releases 1.0 and 1.1 and commit 4b5df7c
   :header-rows: 1

   * - Figure
     - Release 1.0, commit 9f7a5a7
     - Release 1.1, commit 7042202
     - Closure run on commit 4b5df7c
   * - setup, SS
     - 50.6
     - 32.3
     - 32.3
   * - hold, SS
     - 25.9
     - 11.6
     - 11.6
   * - setup, FF
     - 338.0
     - 319.6
     - 293.8
   * - hold, FF
     - 6.9
     - 7.3
     - 7.3
   * - setup, SS, across partition edges
     - 139.3
     - 105.8
     - 197.5
   * - hold, FF, across partition edges
     - 33.1
     - 29.9
     - 39.6

Not covered: the paths through the partitions' scan outputs to the top's ``scan_out`` pins are timed in
``shift`` only as part of the whole design, and the macros' timing rests on their typical-only view, so their
figures are estimates.

Release 1.5
-----------

In the closure run of release 1.5 on commit 8fe40e1, flat timing passed in every mode at both corners: setup
+43.7 ps at SS and hold +8.3 ps at FF over the whole design, and +178.7 ps of setup at SS and +58.5 ps of hold
at FF across partition edges.

::

   flat func SS setup worst 43.7 tns 0.0 failing 0 inside partitions 0
   flat func FF hold worst 8.3 tns 0.0 failing 0 inside partitions 0
   flat func SS setup across partition edges worst 178.7
   flat shift FF hold across partition edges worst 58.5
