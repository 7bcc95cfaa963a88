Closure run
===========

``make signoff`` ran once on commit 9f7a5a7, in a fresh clone with an empty build folder. It rebuilt both levels
from RTL to GDS, ECO stages included, ran the whole sign-off of ``rte_engine`` and of ``rte_top``, and then the
project's own checks. Every item passed.

::

   PASS engine_gds (142 s)
   PASS top_gds (158 s)
   PASS engine_signoff (616 s)
   PASS top_signoff (1257 s)
   PASS flat_timing (657 s)
   PASS engine_scan_shift (2 s)
   PASS top_scan_shift (6 s)
   PASS engine_layout_targets (8 s)
   PASS top_layout_targets (11 s)
   PASS engine_slvt (1 s)
   PASS top_slvt (1 s)
   PASS engine_sram_setup (3 s)
   PASS mbist_per_macro (0 s)

The two whole sign-off runs ended ``SIGNOFF PASS rte_engine: 29 passed`` and ``SIGNOFF PASS rte_top: 30
passed``, each with frozen, antenna, rebuilt and faults not applicable (the partition also levels). The layouts
of the run were equal, DEF for DEF, to those of the working builds that the two runs before it had judged, so
the flow repeats exactly at its pinned thread counts.

.. list-table:: Main figures of the closure run
   :header-rows: 1

   * - Figure
     - ``rte_engine``
     - ``rte_top``
   * - setup slack, SS (ps)
     - 50.6
     - 90.0
   * - hold slack, FF (ps)
     - 6.9
     - 12.7
   * - static drop, VDD and VSS
     - 0.76% and 0.70%
     - 1.82% and 1.61%
   * - utilization
     - 53.1%
     - 59.9% of the top's core
   * - cells, synthesized and routed
     - 28,087 and 33,470
     - 19,834 and 28,547
   * - SLVT share of the routed cells
     - 3.8%
     - 7.4%
   * - power at the workload, TT
     - 35.9 mW
     - 154.3 mW
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - coverage, lines and branches
     - 99.8% and 99.8%
     - 99.7% and 99.7%
   * - flat timing, worst setup at SS and hold at FF (ps)
     - 50.6 and 6.9, all three modes
     -

Before it, the working build had shown two failures that the closure run no longer has. The synthesized top's
gate simulation failed 12 of 24 runs on the walker's credit assertion, since the partitions' reset pipeline starts
from random values in that netlist and a short pulse armed the check; the assertions now count a reset only once
it has lasted four cycles, against the 16 that the interface requires. The first run of ``make signoff`` read
each sign-off verdict from a file in a folder that did not exist yet and reported a pass as a failure; it was
stopped after the partition's run and started again from an empty folder.
