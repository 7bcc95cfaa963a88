Flat timing across both levels
==============================

The routed top and the routed partition were timed as one design with OpenSTA (``make flat-timing``), from the
final netlist and the extracted parasitics of each level's whole sign-off run, the partition's once for each of
its four placements. The first version of the script read the partition's hand-off parasitics with
``-corner`` alone, and OpenSTA then reported every net as without parasitics, since the annotation of a corner
is found only under the name that the reading gave it. The script now names each corner's parasitics and
checks them there, and counts only drivers that have a load: the top's unread partition outputs and the
unused outputs of full adders have no wire.

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
     - Hold, FF, paths across partition edges
   * - ``func``
     - 90.5
     - 25.4
     - 369.7
     - -8.9 (8 endpoints)
     - 5.1
   * - ``mbist``
     - 90.5
     - 25.4
     - 369.7
     - -3.8 (20 endpoints)
     - 5.1
   * - ``shift``
     - 6,927.5
     - 25.4
     - 7,198.6
     - -3.8 (20 endpoints)
     - 6.2

Every failing endpoint lies inside a partition, at a macro pin:

::

   u_engine2/u_e1.u_macro/wdata_in[30] (fakeregfile_128x64)  208.2  199.2   -8.9 (VIOLATED)
   u_engine0/u_c.u_macro/raddr_in[5] (fakeregfile_128x64)   223.1  219.3   -3.8 (VIOLATED)

The paths that cross a partition's edge, which judge the top's clock against the partitions', meet at both
corners, with 306.8 ps of setup at SS and 5.1 ps of hold at FF. The partition timed alone in OpenSTA, with the
same netlist, parasitics and constraints, misses the same path by the same 8.9 ps, while its own sign-off run
reads it at +17.8 ps. The misses therefore do not come from the top. The difference between the two readings of
one path was not found, and the misses stand in the pending list until the partition keeps more hold margin at
its macro pins or the difference is explained.
