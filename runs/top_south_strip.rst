Height of the top's south strip
===============================

The first placements of the top used the partition's first floorplan (109.728 x 131.49 um) as an abstract made
from its size and pin sides, and the top's first netlist. With the plan's south strip of 15 um the placed top
met timing, but its global route overflowed, almost all of it horizontally in the south strip.

::

   13% of the die over the detailed router's capacity, up to 436% near (173.3, 286.1) um
   cut south_middle      M2  223/416    M4  257/312    M6  141/234    nets 567
   overflow south      horizontal  18570  vertical     76

Every bit of the flit and acknowledgment broadcast reaches a partition in each column, so each of its nets
crosses the middle of the die from west to east in the strip, beside the ingress's own wiring. The strip's
horizontal tracks could not carry that at 15 um. Taller strips were tried, and the channel was then widened to
the 12 um that the requirements allow.

.. list-table::
   :header-rows: 1

   * - South strip (um)
     - Channel (um)
     - Overflow, whole die (tracks)
     - Overflow, south strip
     - Die above 100%
     - Placed setup slack (ps)
   * - 15
     - 10
     - 19,143
     - 18,570
     - 1.5%
     - 104.9
   * - 20
     - 10
     - 1,383
     - 1,310
     - 0.5%
     - 116.7
   * - 25
     - 10
     - 122
     - 0 (122 in the channel)
     - 0.0%
     - 101.5
   * - 25
     - 12
     - 5
     - 5
     - 0.0%
     - 138.2

The strip was set to 25 um (24.96 um on the pin grid) and the channel to 12 um (11.9 um), which makes the die
15 um taller than the plan's figures would. The slack figures rest on the made-up abstract and are estimates.
Clock tree, detailed routing and the partition's real views were not part of these runs.
