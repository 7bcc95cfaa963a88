Closure run of release 1.3
==========================

``make signoff`` ran once on commit 0fb203a, in a fresh clone with an empty build folder and an empty home
folder. It rebuilt both levels from RTL to GDS with their spare cells and the top's revision cells, ran the whole
sign-off of ``rte_engine`` and of ``rte_top``, and then the project's own checks, the revision check and its
fault among them, in 87 minutes. Every item passed.

::

   PASS engine_gds (139 s)
   PASS budget_view_fault (0 s)
   PASS top_gds (187 s)
   PASS engine_signoff (600 s)
   PASS top_signoff (1097 s)
   PASS flat_timing (707 s)
   PASS port_budgets (2425 s)
   PASS engine_scan_shift (3 s)
   PASS top_scan_shift (7 s)
   PASS engine_layout_targets (10 s)
   PASS top_layout_targets (13 s)
   PASS top_revision (4 s)
   PASS revision_fault (3 s)
   PASS engine_slvt (1 s)
   PASS top_slvt (1 s)
   PASS engine_sram_setup (3 s)
   PASS mbist_per_macro (0 s)

The two whole sign-off runs ended ``SIGNOFF PASS rte_engine: 28 passed`` and ``SIGNOFF PASS rte_top: 29
passed``. The clone had no copy of the locked limits beside it, so lock was not applicable there, and it passed in
the working build's runs of both levels on the same commit. The DEF files of both levels equal those of the working
build byte for byte. The GDS files differ from the working build's in the dates that the GDS writer stamps on each
structure and nowhere else.

::

   PASS revision: the cells give 0x01, each bit by one tie of a fixed pair side by side
   FAIL revision: the cells give 0x01, 0x02 expected
   budget: PASS func SS, 32 lines   (and 32 lines in each of func FF, mbist SS and FF, shift SS and FF)

.. list-table:: Main figures of the closure run, against release 1.2
   :header-rows: 1

   * - Figure
     - ``rte_engine`` 1.2
     - ``rte_engine`` 1.3
     - ``rte_top`` 1.2
     - ``rte_top`` 1.3
   * - setup slack, SS (ps)
     - 32.3
     - 52.5
     - 71.0
     - 88.2
   * - hold slack, FF (ps)
     - 7.3
     - 7.1
     - 13.4
     - 16.0
   * - static drop, VDD and VSS
     - 0.76% and 0.70%
     - 0.76% and 0.70%
     - 1.81% and 1.60%
     - 1.82% and 1.60%
   * - utilization
     - 53.4%
     - 53.7%
     - 60.0%
     - 60.2%
   * - cells, synthesized and routed
     - 28,002 and 33,651
     - 28,002 and 33,389
     - 19,834 and 28,926
     - 19,818 and 30,376
   * - spare cells, area
     - none
     - 384, 43.6 um²
     - none
     - 646, 71.6 um²
   * - SLVT share of the routed cells
     - 2.3%
     - 5.5%
     - 7.9%
     - 8.4%
   * - power at the workload, TT
     - 35.7 mW
     - 35.8 mW
     - 153.5 mW
     - 153.9 mW
   * - flat timing, setup at SS and hold at FF (ps)
     - 32.3 and 7.3
     - 60.8 and 7.1
     -
     -
   * - across partition edges, setup and hold (ps)
     - 197.5 and 39.6
     - 182.5 and 57.5
     -
     -
   * - port budgets, worst margin, setup and hold (ps)
     - 95.4 and 23.7
     - 109.9 and 35.8
     -
     -

The top's synthesized netlist differs from release 1.2's by the 16 revision cells and the read multiplexer that
now reads them (19,818 cells against 19,834). The bench runs take longer, since the
``config`` run now also saturates both error counters (about 132,000 cycles) and wraps a generation.
