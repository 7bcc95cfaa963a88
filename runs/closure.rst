Closure run
===========

``make signoff`` ran once on commit 7042202, in a fresh clone with an empty build folder. It rebuilt both levels
from RTL to GDS, ECO stages included, ran the whole sign-off of ``rte_engine`` and of ``rte_top``, and then the
project's own checks, in 59 minutes. Every item passed but the port budget check.

::

   PASS engine_gds (125 s)
   PASS top_gds (139 s)
   PASS engine_signoff (448 s)
   PASS top_signoff (872 s)
   PASS flat_timing (629 s)
   FAIL port_budgets (1309 s), see build/closure/port_budgets.log
   PASS engine_scan_shift (3 s)
   PASS top_scan_shift (6 s)
   PASS engine_layout_targets (9 s)
   PASS top_layout_targets (11 s)
   PASS engine_slvt (1 s)
   PASS top_slvt (1 s)
   PASS engine_sram_setup (3 s)
   PASS mbist_per_macro (0 s)

The two whole sign-off runs ended ``SIGNOFF PASS rte_engine: 29 passed`` and ``SIGNOFF PASS rte_top: 30
passed``, each with frozen, antenna, rebuilt and faults not applicable (the partition also levels). The port
budget check failed 2 of 32 lines in ``func`` and in ``mbist`` at SS, the north outputs of ``u_engine0`` and
``u_engine1`` (``runs/port_budgets.rst``), and passed both at FF. The step called make without ``-k``, so the
two ``shift`` sessions were not run after the first failure; they had passed on the working build, whose DEF
files of both levels equal those of this run byte for byte, and ``make signoff`` now runs every session. The
layouts and every figure below equal those of the working build's runs.

.. list-table:: Main figures of the closure run
   :header-rows: 1

   * - Figure
     - ``rte_engine``
     - ``rte_top``
   * - setup slack, SS (ps)
     - 32.3
     - 62.4
   * - hold slack, FF (ps)
     - 7.3
     - 13.5
   * - static drop, VDD and VSS
     - 0.76% and 0.70%
     - 1.81% and 1.60%
   * - utilization
     - 53.4%
     - 60.0% of the top's core
   * - cells, synthesized and routed
     - 28,002 and 33,651
     - 19,834 and 28,471
   * - SLVT share of the routed cells
     - 2.3%
     - 6.7%
   * - power at the workload, TT
     - 35.7 mW
     - 153.5 mW
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - coverage, lines and branches
     - 99.8% and 99.8%
     - 99.7% and 99.7%
   * - flat timing, worst setup at SS and hold at FF (ps)
     - 32.3 and 7.3, all three modes
     -

Release 1.0
-----------

The closure run of release 1.0, on commit 9f7a5a7, passed every item, with the partition's even port budgets
that the port budget check did not yet run within ``make signoff``. Its figures were setup +50.6 ps and hold
+6.9 ps for the partition, +90.0 ps and +12.7 ps for the top.

Before it, the working build had shown two failures that the closure run no longer has. The synthesized top's
gate simulation failed 12 of 24 runs on the walker's credit assertion, since the partitions' reset pipeline starts
from random values in that netlist and a short pulse armed the check; the assertions now count a reset only once
it has lasted four cycles, against the 16 that the interface requires. The first run of ``make signoff`` read
each sign-off verdict from a file in a folder that did not exist yet and reported a pass as a failure; it was
stopped after the partition's run and started again from an empty folder.
