Spare cells in the partition
============================

The spare groups of ``rte_engine`` were first planned as 16 groups of 30 cells in three rows, four scan flops
each, 59.5 um² in all (1.20% of the cell area at the floorplan). The routed partition then stood at 54.1% of its
frozen core in the layout check, against at most 54% (``FAIL utilization: 54.1% of a 12749 um2 core, at most
54.0%``). Release 1.2 without spares stood at 53.4%, so the spares' 0.47 points and 0.24 points more of repair
cells passed the bar.

Cause
-----

Most of the cells that the partition gains after placement are hold buffers on the scan hops, placed by the
repair after the clock tree and after global routing. Their number moved by over 1,000 between runs whose only
difference was the spare groups, far more than the groups' own 40 to 60 um². The repair's hold violations before
repair went from a total of -12,002 ps in release 1.2 to -20,657 ps with the three-row groups, at a similar
number of endpoints (2,615 and 2,706), so the groups changed the clock tree's clusters and the skew between
neighbouring flops of a chain. A lower hold margin did not help: the ECO stage then repaired the same hold on
the routed database, at its own margin of 6 ps.

Runs
----

All on the same synthesized netlist, working build, flow of the base release; utilization by the layout check,
taps included.

.. list-table::
   :header-rows: 1

   * - Groups
     - Spare area (um²)
     - Hold buffers, tree and global route
     - Routed cells
     - Utilization
   * - none (release 1.2 flow)
     - 0
     - 2,422 and 661
     - 33,651
     - 53.4%
   * - 4 flops, 3 rows
     - 59.5
     - 2,803 and 631
     - 34,421
     - 54.1%
   * - 2 flops, 3 rows
     - 45.0
     - 3,501 and 596
     - 34,955
     - 54.5%
   * - 2 flops, 3 rows, hold margin 6 ps instead of 8 ps
     - 45.0
     - 3,439 and 482, then 539 cells of the ECO stage
     - 35,299
     - 54.8%
   * - buffers in place of the flops, 3 rows
     - 35.7
     - 2,720 and 822
     - 35,395
     - 54.7%
   * - 4 flops, 1 row
     - 58.1
     - 2,222 and 672
     - 34,642
     - 54.3%
   * - **2 flops, 1 row**
     - **43.6**
     - **1,934 and 691**
     - **33,389**
     - **53.7%**

The last line is the layout of the base release. Its groups of 24 cells stand in one row each, and its
farthest row point is 20.1 um from a group. The spares take 0.8% of the routed cell area, below the 1% that the
plan started from. The hold margin stayed at 8 ps. The same run with 7 and with 8 threads gave the same cells,
so the choice does not rest on the thread count.

Not checked
-----------

The spread between runs says that a later change of the partition's layout can move its utilization by half a
point either way.

Release 1.5
-----------

Release 1.5 stitches the chains again after the clock tree along its leaf clusters (Scan chains after the clock
tree), and gates most of the partition's registers, so the routed partition of the working build of commit
43e9a0a stands at 52.2% of its frozen core in sign-off's placement check. Its 16 groups now hold 31 cells each,
four scan flops among them, in one row: 496 cells and 62.8 um², 1.32% of the cell area at the floorplan and 1.19%
of the 5,278.8 um² of routed cells. Every point of the rows is still within 20.1 um of a group.
