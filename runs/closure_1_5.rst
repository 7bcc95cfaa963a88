Closure run of release 1.5
==========================

``make signoff`` ran on commit 8fe40e1 with ``SIGNOFF_RELEASE=1``, in a fresh clone beside the locked limits,
with an empty build folder and an empty home folder. It rebuilt both levels from RTL to GDS, signed off the
partition and the top under the release bars, and ran the project's own checks, in 84 minutes. Every item passed.

::

   PASS engine_gds (183 s)
   PASS budget_view_fault (1 s)
   PASS top_gds (218 s)
   PASS metal_fault (0 s)
   PASS engine_signoff (545 s)
   PASS top_signoff (1041 s)
   PASS flat_timing (773 s)
   PASS port_budgets (2224 s)
   PASS engine_scan_shift (2 s)
   PASS top_scan_shift (7 s)
   PASS engine_layout_targets (11 s)
   PASS top_layout_targets (14 s)
   PASS top_revision (4 s)
   PASS revision_fault (4 s)
   PASS engine_slvt (1 s)
   PASS top_slvt (1 s)
   PASS engine_sram_setup (4 s)
   PASS mbist_per_macro (0 s)
   PASS power_breakdown (4 s)
   PASS power_breakdown_fault (0 s)

The two whole sign-off runs ended ``SIGNOFF PASS rte_engine: 29 passed`` (frozen, antenna, rebuilt, levels and
faults not applicable) and ``SIGNOFF PASS rte_top: 30 passed`` (frozen, antenna, rebuilt and faults not
applicable), lock and record among the passed checks. The partition's DEF and GDS of the closure run equal those
of the working build of commit 43e9a0a byte for byte, and so do the figures that the whole runs of that build
recorded in ``runs/signoff.csv``.

.. list-table:: Main figures of the closure run
   :header-rows: 1

   * - Figure
     - ``rte_engine``
     - ``rte_top``
   * - power at the workload, TT (release 1.4)
     - 18.66 mW (35.78 mW)
     - 80.11 mW (153.88 mW)
   * - setup slack, SS (ps)
     - 30.2
     - 58.8
   * - hold slack, FF (ps)
     - 8.3
     - 16.7
   * - setup slack in ``shift``, SS (ps)
     - 4,748
     - 6,809
   * - static drop, VDD and VSS
     - 0.47% and 0.43%
     - 0.95% and 0.83%
   * - utilization
     - 52.2%
     - 60.3%
   * - cells, synthesized and routed
     - 26,651 and 32,220
     - 14,342 and 30,965
   * - SLVT share
     - 6.7%
     - 7.6%
   * - mutants caught, all and control
     - 29 of 30 and 20 of 20
     - 26 of 30 and 20 of 20
   * - revision read from the layout
     -
     - 0x03
   * - flat timing, setup at SS and hold at FF (ps)
     - 43.7 and 8.3
     -
   * - across partition edges, setup and hold (ps)
     - 178.7 and 58.5
     -
   * - port budgets, 192 of 192 lines, worst margin, setup and hold (ps)
     - 71.9 and 37.5
     -
   * - SRAM paths, worst setup slack into and out of the macros (ps)
     - 153.9 and 116.8
     -

A first run on commit 9fa530e, in 91 minutes, passed every item but the last. The power breakdown's fault
check had written its own log to the file in which ``make signoff`` keeps the item's log, so its ``grep`` read
the file that it was writing and failed, although the breakdown had refused the cut line as it must:

::

   FAIL power_breakdown: tests/cases/power_breakdown/malformed_row/power/instances.tsv line 3: unparsed line, 4 fields: ...
   grep: build/closure/power_breakdown_fault.log: input file is also the output

Commit 8fe40e1 gives the check a log of its own, and the run above was made again from a fresh clone. Both runs
built the same layouts, and every figure below is the same in both.

The MBIST table, made by the corrected script (commit 18bb334, which labels macro A 64x64), is in
``runs/mbist_per_macro.rst``. Every macro passes on the RTL and on the routed netlist, and the fault run flags
macro C of engine 2 alone, in 3,102 cycles.

Not checked in this run: the metal-only scratch changes, which ran on the working build (Metal-only changes on
the base release), and the hand-off views, which ``make handoff`` wrote from the working build of commit da56320.
One layout of this work, with the gated macro clocks alone, left a climb's far-end slew at 322 ps against the
limit of 320 ps (Table of runs, ``top_macro_gates``), so that margin stays thin.
