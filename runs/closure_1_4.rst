Closure run of release 1.4
==========================

``make signoff`` ran once on commit 62096ee, in a fresh clone with an empty build folder and an empty home
folder. It rebuilt both levels of the base release from RTL to GDS, then the top's metal-only change from its
change list and the patched RTL, signed off the partition and the changed top, and ran the project's own checks
on the changed top, in 96 minutes. Every item passed.

::

   PASS engine_gds (153 s)
   PASS budget_view_fault (1 s)
   PASS top_gds (168 s)
   PASS metal_top (36 s)
   PASS metal_fault (1 s)
   PASS engine_signoff (547 s)
   PASS top_signoff (1606 s)
   PASS flat_timing (1007 s)
   PASS port_budgets (2205 s)
   PASS engine_scan_shift (3 s)
   PASS top_scan_shift (10 s)
   PASS engine_layout_targets (14 s)
   PASS top_layout_targets (16 s)
   PASS top_revision (3 s)
   PASS revision_fault (4 s)
   PASS engine_slvt (1 s)
   PASS top_slvt (0 s)
   PASS engine_sram_setup (3 s)
   PASS mbist_per_macro (1 s)

The two whole sign-off runs ended ``SIGNOFF PASS rte_engine: 28 passed`` and ``SIGNOFF PASS rte_top_metal: 30
passed``; lock was not applicable in the clone, which had no copy of the locked limits beside it, and passed in the
release runs of the working build. The frozen check of the changed top read:

::

   base_layers  0 changes
   pins         0 changes
   outline      0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 4

The DEF files of the partition and of the base top equal those of the closure run of release 1.3 byte for byte,
and the changed top's DEF equals that of the working build. The partition's GDS equals release 1.3's once the
dates that the GDS writer stamps on each structure are zeroed (a reading outside the project's checks, which
tells a GDS with one spare gate connected from the base's).

.. list-table:: Main figures of the closure run
   :header-rows: 1

   * - Figure
     - ``rte_engine``
     - ``rte_top``, changed
   * - setup slack, SS (ps)
     - 52.5
     - 88.2
   * - hold slack, FF (ps)
     - 7.1
     - 16.0
   * - setup slack in ``shift``, SS (ps)
     - 4,770
     - 6,838
   * - static drop, VDD and VSS
     - 0.76% and 0.70%
     - 1.82% and 1.60%
   * - utilization
     - 53.7%
     - 60.2%
   * - cells, synthesized and routed
     - 28,002 and 33,389
     - 19,818 and 30,376
   * - power at the workload, TT
     - 35.8 mW
     - 153.9 mW
   * - revision read from the layout
     -
     - 0x02
   * - flat timing, setup at SS and hold at FF (ps)
     - 60.8 and 7.1
     -
   * - across partition edges, setup and hold (ps)
     - 182.5 and 57.5
     -
   * - port budgets, 192 of 192 lines, worst margin, setup and hold (ps)
     - 109.9 and 35.8
     -
