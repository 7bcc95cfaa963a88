Buses that cross the partition rows
===================================

With the partition's placed abstract and Liberty in place of the made-up one, the placed top overflowed again,
now in the channel beside the spine.

::

   tightest area (106.0, 153.9) to (108.3, 156.2) um, at 124% of the detailed router's capacity
   cut channel_middle    M2  163/330    M4  165/247    M6   89/185    nets 406
   overflow channel    horizontal   1503  vertical      2

The nets across the channel were almost all bits of the flit broadcast. Each bit is one net to the four
partitions, and the router reached the north row by climbing over one south partition and crossing the channel
to the other column, which is shorter than a second climb for every pin within about 70 um of the spine. Less
global routing capacity in the channel, or where it meets the spine, did not change that, since the router keeps
a net's tree and only moves its segments, and a closed crossing at the spine made the estimates run round it.

Each broadcast bit now gets one driver in the south strip under each column, so that each branch climbs straight
over its own south partition. The climbs are kept from repair, because a repeater on them could stand only in
the spine. The global placer then left these drivers where nothing pulled them, 53 um on average from their
pins, since it gives such nets no weight, and they are now put under their pins after global placement. The
south row's outputs, which climb over the north row, left 536 slew misses, since the partition's own drivers
see the whole climb and the logic behind it. Each of them now gets a repeater in the channel, which drives the
climb, and a receiver at the foot of the north region, which drives the logic there. Partition pins over 6 fF
get a stronger column driver.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (tracks)
     - Nets across the channel
     - M7 climbs over the south row
     - Setup slack, all / functional (ps)
     - Slew misses
   * - one net a bit
     - 1,642
     - 406
     - 555
     - -96.7 / -
     - not counted
   * - column drivers where the placer left them
     - 3
     - 57
     - 1,093
     - -1.0 / -
     - 1,281
   * - column drivers under their pins
     - 1
     - 72
     - 1,089
     - -6.1 / -
     - 536
   * - and receivers at the foot of the north region
     - 54
     - 72
     - 1,091
     - -3.2 / -
     - 24
   * - and repeaters in the channel
     - 0
     - 66
     - 1,074
     - -3.1 / 91.9
     - 0

The remaining negative slack starts at ``scan_en`` and ``test_mode``, which the flow's constraints leave free
with 625 ps of input delay, while each partition's view charges 415 to 449 ps from these pins to its own
registers. Both are held constant in ``func`` and ``mbist``. The first run's worst paths were of the same kind,
widened by a slew of 566 ps on ``test_mode``, whose net had been kept from repair too. The functional worst path
runs from ``u_engine0/cpl_valid`` through the completion merge to ``u_egress.u_cpl_output.out_data[45]``, through
the bypass of the empty receive queue. The figures rest on the partition's placed abstract and an ideal clock
and are estimates. Clock tree, hold repair and detailed routing were not run.
