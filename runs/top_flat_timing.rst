Flat timing across both levels
==============================

The routed top and the routed partition were timed as one design in OpenSTA by ``make flat-timing``, on the
databases of the closure run of ``make signoff`` on commit 9f7a5a7 from an empty build folder. The script reads the final netlist
and the extracted parasitics of each level's whole sign-off run of that closure run, the partition's once for
each of its four placements, and loads one corner a session (see Flat hold at the partitions' macro pins for why).
The constraints are the top's SDC of each mode, with the partitions' own BIST select held as their constraints
hold it. Every loaded net carries parasitics, the clock root of the top and of each placement carries wire
capacitance, and no endpoint is left unconstrained, or the session fails.

The closure run's own flat timing passed in every mode, but in ``shift`` OpenSTA left 2,752 registers of each
placement without a clock: those behind ``ICGx1`` gates, whose clock arc the kit's Liberty conditions on the
enables, so that a gate with ``SE`` held at 1 passes no edge. The script now reads the clock gates from a
run-time copy of the sequential libraries without that condition and fails on any unconstrained endpoint
(``make check-flat-unclocked-fault`` runs it on the kit's own libraries, which it rejects). The table is the
run with that script on the closure run's databases. Only ``shift`` changed: its setup at SS went from 6,834.4 to
6,831.0 ps and its hold at FF from 7.6 to 6.9 ps.

.. list-table:: Worst slack (ps), closure run's databases of commit 9f7a5a7
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
     - Setup, SS, across partition edges
     - Hold, FF, across partition edges
   * - ``func``
     - 50.6
     - 25.9
     - 338.0
     - 6.9
     - 139.3
     - 33.1
   * - ``mbist``
     - 50.6
     - 25.9
     - 338.0
     - 6.9
     - 139.3
     - 33.1
   * - ``shift``
     - 6,831.0
     - 25.9
     - 7,124.7
     - 6.9
     - 7,028.6
     - 33.1

No endpoint fails in any mode or corner. The worst setup path lies inside each placement, from the flit buffer's
read index to decode's gap register, and has the same 50.6 ps as the partition's own sign-off, at every
placement:

::

   u_engine0/u_decode.d1_gap[71]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL) 1566.9 1516.3   50.6 (MET)
   u_engine2/u_decode.d1_gap[71]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL) 1577.8 1527.3   50.6 (MET)

The worst hold path at FF is a scan hop inside ``u_engine2``, between two flit buffer entries behind their clock
gate. The top's trunk and the two delay buffers that balance the north row come before the partition's own tree:

::

   clock_trunk_1/Y (BUFx12_ASAP7_75t_L)                                   89.2
   clock_delay_u_engine2_1/Y (BUFx4_ASAP7_75t_L)                         128.1
   u_engine2/u_flit_buffer.g_entry[2].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R) 192.3
   u_engine2/u_flit_buffer.g_entry[2].entry[396]$_DFF_P_/CLK               249.9
   clock reconvergence pessimism                                         -20.5
   library hold time                                                       7.7
   data arrival time 254.1, required 247.1                     6.9   slack (MET)

The paths that cross a partition's edge judge the top's clock against the partitions'. They keep 139.3 ps of
setup at SS and 33.1 ps of hold at FF, so the balance of the top's tree against the partitions' insertion delay
leaves margin both ways.

Not covered: the paths through the partitions' scan outputs to the top's ``scan_out`` pins are timed in
``shift`` only as part of the whole design, and the macros' timing rests on their typical-only view, so their
figures are estimates.
