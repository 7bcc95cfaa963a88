Closure run
===========

``make signoff`` ran once on commit 4b5df7c, in a fresh clone with an empty build folder. It rebuilt both levels
from RTL to GDS, ECO stages included, the partition's budget views for the top's flow among them, ran the whole
sign-off of ``rte_engine`` and of ``rte_top``, and then the project's own checks, in 89 minutes. Every item
passed.

::

   PASS engine_gds (156 s)
   PASS budget_view_fault (1 s)
   PASS top_gds (179 s)
   PASS engine_signoff (555 s)
   PASS top_signoff (1166 s)
   PASS flat_timing (907 s)
   PASS port_budgets (2341 s)
   PASS engine_scan_shift (3 s)
   PASS top_scan_shift (6 s)
   PASS engine_layout_targets (9 s)
   PASS top_layout_targets (12 s)
   PASS engine_slvt (1 s)
   PASS top_slvt (1 s)
   PASS engine_sram_setup (2 s)
   PASS mbist_per_macro (1 s)

The two whole sign-off runs ended ``SIGNOFF PASS rte_engine: 29 passed`` and ``SIGNOFF PASS rte_top: 30
passed``, each with frozen, antenna, rebuilt and faults not applicable (the partition also levels). The port
budget check passed all 192 lines (``runs/port_budgets.rst``). The DEF files of both levels equal those of the
working build byte for byte, and so do the port budget check's logs; the partition's equal those of commit
7042202. The items took longer than on commit 7042202 because a run of the test command shared the machine
during the port budget step.

.. list-table:: Main figures of the closure run
   :header-rows: 1

   * - Figure
     - ``rte_engine``
     - ``rte_top``
   * - setup slack, SS (ps)
     - 32.3
     - 71.0
   * - hold slack, FF (ps)
     - 7.3
     - 13.4
   * - static drop, VDD and VSS
     - 0.76% and 0.70%
     - 1.81% and 1.60%
   * - utilization
     - 53.4%
     - 60.0% of the top's core
   * - cells, synthesized and routed
     - 28,002 and 33,651
     - 19,834 and 28,926
   * - SLVT share of the routed cells
     - 2.3%
     - 7.9%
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
   * - port budget check
     - 192 of 192 lines
     -

Release 1.1
-----------

The closure run of release 1.1, on commit 7042202, took 59 minutes and passed every item but the port budget
check, which failed 2 of 32 lines in ``func`` and in ``mbist`` at SS, the north outputs of ``u_engine0`` and
``u_engine1``. The step then called make without ``-k``, so the two ``shift`` sessions were not run after the
first failure; ``make signoff`` has run every session since. Its top had setup +62.4 ps and hold +13.5 ps, with
28,471 routed cells, 6.7% of them SLVT; the partition's figures are those above.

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
