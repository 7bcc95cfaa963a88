Closure run of release 1.6
==========================

``make signoff`` ran on commit 69c0293 with ``SIGNOFF_RELEASE=1``, in a fresh clone beside the locked limits,
with an empty build folder and an empty home folder. It rebuilt both levels of the release 1.5 base from RTL to
GDS, made release 1.6's metal-only change of the top with its equivalence and fault runs, signed off the
partition and the changed top under the release bars, ran the project's own checks and wrote the hand-off views,
in 106 minutes. Every item passed. CI ran on a clean clone of the same commit for the first 15 minutes of the
run, on seven of the fifteen cores, with the closure run held to the other eight until CI ended.

::

   PASS engine_gds (179 s)
   PASS budget_view_fault (1 s)
   PASS top_gds (203 s)
   PASS metal_top (54 s)
   PASS metal_fault (1 s)
   PASS metal_equivalence (10 s)
   PASS metal_equivalence_fault (36 s)
   PASS engine_signoff (972 s)
   PASS top_signoff (1842 s)
   PASS metal_flop_timing (5 s)
   PASS flat_timing (826 s)
   PASS port_budgets (2195 s)
   PASS engine_scan_shift (3 s)
   PASS top_scan_shift (8 s)
   PASS engine_layout_targets (9 s)
   PASS top_layout_targets (10 s)
   PASS top_revision (3 s)
   PASS revision_fault (3 s)
   PASS engine_slvt (0 s)
   PASS top_slvt (1 s)
   PASS engine_sram_setup (3 s)
   PASS mbist_per_macro (0 s)
   PASS power_breakdown (4 s)
   PASS power_breakdown_fault (0 s)
   PASS handoff (16 s)

The two whole sign-off runs ended ``SIGNOFF PASS rte_engine: 29 passed`` (frozen, antenna, rebuilt, levels and
faults not applicable) and ``SIGNOFF PASS rte_top_metal: 31 passed`` (antenna, rebuilt and faults not
applicable), lock, frozen and record among the passed checks.

The base is that of release 1.5 byte for byte: the routed DEF and GDS of the top and of the partition equal those
of the release 1.5 closure run (commit 8fe40e1). The changed top's DEF and GDS equal those of the working build of
commit 08c7000.

.. list-table:: Layouts of the closure run
   :header-rows: 1

   * - File
     - SHA-256
   * - base top, ``build/topflow/final/rte_top.def``
     - ``d5f5e5bb4ad27b9b1a84b20f695b96b4a3c6a69c97905851bd5e209fef292ced``
   * - base top, ``build/topflow/final/rte_top.gds``
     - ``f6e427ad09a1c67c77e27fa743b3ec185020235de621dd5ac7f1b4e52da9b6af``
   * - partition, ``build/flow/rte_engine/final/final.gds``
     - ``1bf4819edd5e5162f2d2077dbee29806b24ce82f002b5da517493c1a6f44b15b``
   * - released top, ``build/metal/rte_top/rte_top.def``
     - ``c9fba1d9b5d468facb989c4dbf4cadbcb6acc90ca5b46c411d12ea91e8dd9957``
   * - released top, ``build/metal/rte_top/rte_top.gds``
     - ``ddb11223d2693f7541737cde4a80af5d086b84d6c83c0efa7af0efec7f2bcb86``

.. list-table:: Main figures of the closure run
   :header-rows: 1

   * - Figure
     - ``rte_engine``
     - released ``rte_top`` (release 1.5)
   * - power at the workload, TT
     - 18.66 mW
     - 80.11 mW (80.11 mW)
   * - setup slack, SS (ps)
     - 30.2
     - 57.5 (58.8)
   * - hold slack, FF (ps)
     - 8.3
     - 16.7 (16.7)
   * - setup slack in ``shift``, SS (ps)
     - 4,748
     - 6,808 (6,809)
   * - static drop, VDD and VSS
     - 0.47% and 0.43%
     - 0.95% and 0.83%
   * - cells, synthesized and routed
     - 26,651 and 32,220
     - 14,351 and 30,965 (14,342 and 30,965)
   * - mutants caught, all and control
     - 29 of 30 and 20 of 20
     - 27 of 30 and 20 of 20 (26 of 30 and 20 of 20)
   * - frozen against the base: cells added, removed, resized, moved; nets rerouted
     -
     - 0, 0, 0, 0; 22
   * - revision read from the layout
     -
     - 0x04 (0x03)
   * - worst slew, at a climb's far end, SS
     -
     - 298.8 ps at ``u_engine3/flit_data[179]``, limit 319.8 ps
   * - flat timing, setup at SS and hold at FF (ps)
     - 44.0 and 8.3 (43.7 and 8.3)
     -
   * - across partition edges, setup and hold (ps)
     - 178.6 and 58.4 (178.7 and 58.5)
     -
   * - port budgets, 192 of 192 lines, worst margin, setup and hold (ps)
     - 71.9 and 37.3 (71.9 and 37.5)
     -

The spare flop's timing, the equivalence runs and the nets rerouted are in the run record of the change (Release
1.6: MBIST_RESULT.DONE by a metal-only change of the top). The hand-off views were written by the run's
``handoff`` item from its own databases, and the integration notes (Hand-off views) list their checksums.
