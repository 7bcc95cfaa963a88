Clock tree of the top
=====================

The top was taken through the clock tree with the routed partition's views (105.03 x 126.09 um). Two ways of
clocking the partitions were compared on the same placed database, each at the slow corner with placement
estimates and the clock wires on M5.

With the partitions' clock pins left on the clock net, the tree builder took the insertion delay of the
partition's view into account and clocked the pins about 195 ps ahead of the top's registers. The partitions'
registers then saw the clock 9 ps before the top's mean arrival, and the tree's latency spread from 150 to
354 ps, since the pins count among its sinks.

With the pins held off the clock net, the builder's tree serves the top's 6,264 registers alone (207 buffers,
seven levels, 10.5 ps of skew), and the flow hangs the pins on a trunk of its own up the spine, aimed at the
top's mean arrival less the view's insertion delay. The partitions' registers then saw the clock 6 to 8 ps
after the top's mean. Both ways balance the partitions. The own trunk was kept, because it leaves the
partitions' clock out of the register tree and its repairs, and its aim is set and reported by the flow.

.. list-table:: Slow corner, placement estimates (ps)
   :header-rows: 1

   * - Partition pins
     - Top registers, mean
     - Partition pins
     - Partition registers (pin and view insertion)
   * - on the builder's tree
     - 342.8
     - 148.6 to 150.0
     - 333.5 to 334.9
   * - on the own trunk
     - 362.3
     - 183.9 to 185.6
     - 368.8 to 370.5

The first sign-off run of the routed top failed its parasitics check on the trunk:

::

   fail SS: 9 of 30130 loaded nets have no or partial parasitics (unrouted or open?): clock_delay_u_engine0_0,
   clock_delay_u_engine0_1, clock_delay_u_engine0_3, clock_delay_u_engine2_0, clock_delay_u_engine2_1 and 4 more

The trunk's buffers and their output nets had been given the same names, which the netlist written for
sign-off can't keep for both, so the nets lost their parasitics. The nets now take the buffer's name with
``_output``, and the check passed on the next run. Timing was not affected, since the flow's own reports read
the database. The tree, its aim and its routed result are described in the top floorplan section.
