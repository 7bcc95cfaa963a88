First synthesis of both levels
==============================

The first synthesis of ``rte_engine`` at the given 1,250 ps clock judged the clock out of reach by its layout
estimate, and then relaxed every path of the partition, as synthesis does for a clock that it cannot meet.

The estimate missed the clock by 425 ps on 30,886 cells, 7,340 of them registers. Its worst endpoint was
``u_decode.d1_gap[70]`` at -470 ps, behind 18 full adders in a row. The synthesis log lines are kept with the
tools' notes.

The worst paths were the decode lanes' gap prefix sums, built as ripple chains of full adders because the whole
partition had been relaxed. A build with a free period, at a trade-off of 3, came to 920 ps, so the clock was in
reach. The synthesis script now frees the period with 1,250 ps as its least, so that synthesis builds for the clock and
gains nothing below it.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Flops
     - Cell area (um²)
     - SLVT
     - Estimate at 1,250 ps
   * - ``rte_engine``, given clock
     - 30,881
     - 7,340
     - 4,584.5
     - 5.1%
     - missed by 425 ps
   * - ``rte_engine``, free period, least 1,250 ps
     - 30,035
     - 7,338
     - 4,746.1
     - 11.3%
     - met
   * - ``rte_top``, free period, least 1,250 ps, four partitions as black boxes
     - 19,426
     - 6,264
     - 3,345.5
     - 0.4%
     - met

Cells exclude the five macros of the partition and the four partitions of the top. The partition has 15% more
cells than the 26,000 of the plan and stays under the 52,000 of its limits; the top has 30% more than the 15,000
of the plan and stays under its 30,000. The 7,340 flops of the partition fit 20 chains of 367 flops. The slacks
are synthesis estimates, and the macros have a typical view only.
