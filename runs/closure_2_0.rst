Closure runs of release 2.0
===========================

Release closure run, commit 5d722b2
-----------------------------------

``make signoff`` ran on commit 5d722b2 with ``SIGNOFF_RELEASE=1``, in a fresh clone beside the locked limits, with
an empty build folder and an empty home folder, in 113 minutes. It built both levels from RTL to GDS at 1,111 ps,
signed off the partition and the top under the release bars, ran the project's own checks and wrote the hand-off
views. Every item passed, and ``signoff/pending`` has no row.

::

   PASS clock_period (0 s)
   PASS clock_period_fault (3 s)
   PASS engine_gds (252 s)
   PASS budget_view_fault (1 s)
   PASS top_gds (261 s)
   PASS engine_signoff (770 s)
   PASS top_signoff (1147 s)
   PASS period_goal_fault (437 s)
   PASS flat_timing (963 s)
   PASS port_budgets (2873 s)
   PASS engine_scan_shift (3 s)
   PASS top_scan_shift (8 s)
   PASS engine_layout_targets (10 s)
   PASS top_layout_targets (12 s)
   PASS top_revision (3 s)
   PASS revision_fault (5 s)
   PASS engine_slvt (0 s)
   PASS top_slvt (2 s)
   PASS engine_sram_setup (2 s)
   PASS mbist_per_macro (1 s)
   PASS power_breakdown (4 s)
   PASS power_breakdown_fault (0 s)
   PASS handoff (16 s)
   PASS top_lef (1 s)
   PASS top_lef_fault (0 s)

The whole sign-off runs ended ``SIGNOFF PASS rte_engine: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults`` and ``SIGNOFF PASS rte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``, with
lock, goals (the period goal among them) and record among the passed checks.

What changed since the first run (below): the chain trace follows the top's ``scan_en`` gates (commit e177dd6);
the top's flow places every pin at release 1.6's place, with its size (commit 3954269); and the top's flow
constraints time paths from ``scan_en`` and ``test_mode`` over nine cycles (commit 6a580a4), which gave the
routed repair back to the functional paths (``runs/speed_grade_2_0.rst``, Pins of release 1.6 and Test ports in
the flow). The partition's layout is unchanged: its final DEF and GDS equal the first run's.

Figures
~~~~~~~

.. list-table:: Main figures of the release closure run (first closure run, commit e4f4d7b, in brackets)
   :header-rows: 1

   * - Figure
     - ``rte_engine``
     - ``rte_top``
   * - clock in func and mbist
     - 1,111 ps
     - 1,111 ps
   * - power at the workload, TT
     - 20.12 mW (20.12)
     - 86.41 mW (86.77)
   * - power with the stated macro power scaled to 900 MHz
     - 20.87 mW (20.87)
     - 89.41 mW (89.78)
   * - setup slack, SS (ps)
     - 27.1 (27.1)
     - 28.7 (16.5)
   * - hold slack, FF (ps)
     - 5.4 (5.4)
     - 11.5 (14.4)
   * - setup slack in ``shift``, SS (ps)
     - 4,766
     - 6,912
   * - static drop, VDD and VSS
     - 0.51% and 0.47%
     - 1.02% and 0.90%
   * - cells, synthesized and routed
     - 27,187 and 32,974
     - 14,495 and 28,250 (31,938)
   * - SLVT share of the routed cells
     - 12.2%
     - 5.1% (7.1%)
   * - hold buffers in the final DEF
     - 2,216
     - 7,129 (10,677)
   * - mutants caught, all and control
     - 29 of 30 and 20 of 20
     - 27 of 30 and 20 of 20
   * - lines and branches reached
     - 99.8% and 99.5%
     - 99.7% and 99.5%
   * - mean clock arrival at SS and skew at the port registers (ps)
     - 217.7 and 16.1
     - 379.8 and 9.5
   * - worst far-end slew of a climb, func at SS
     -
     - 286.8 ps of 319.8 at ``u_engine2/flit_data[391]``, margin 10.3% (270.2 ps, 15.5%)
   * - flat timing, setup at SS and hold at FF (ps)
     - 30.7 and 2.1 (14.1 and 8.3)
     -
   * - port budgets, 192 of 192 lines, worst margin, setup and hold (ps)
     - 72.8 and 29.6 (73.2 and 26.0)
     -
   * - SRAM paths, func: into the macros and out of them (ps)
     - 107.7 and 96.1
     -
   * - MBIST, cycles from start to response, RTL and routed netlist
     -
     - 3,102, every macro flagged alone in the fault run
   * - the top's LEF against release 1.6's
     -
     - 966 pins, 0 moved, resized, renamed, added or removed; outline and M8, M9 obstructions unchanged

Flat timing's worst hold, +2.1 ps at FF in ``shift`` (+2.2 ps in ``func`` and ``mbist``), is a path from the
top's own ``scan_in[80]`` port, whose budget counts from the mean clock arrival; no endpoint inside a partition
fails. The climb's margin meets the grade's 10% of the limit with 1.0 ps in hand.

.. list-table:: Layouts of the release closure run
   :header-rows: 1

   * - File
     - SHA-256
   * - top, ``build/topflow/final/rte_top.def``
     - ``dcdb81d3b49b511c30f1730c2fa3b3c3d51e934f4175218802325d3bf5eb3c53``
   * - top, ``build/topflow/final/rte_top.gds``
     - ``a14bdb8d8ce573d73d543ef08dddddebccebf79ff467148a7e6a4f0c318945b8``
   * - partition, ``build/flow/rte_engine/final/final.gds``
     - ``8603f9990d4e36dd7623b1b6fde8e00c9ed3199df053af0f95dc8471d4392edd``

The hand-off views come from the run's ``handoff`` item, and the integration notes list their checksums. The
working build's layouts equal these byte for byte; its whole sign-off run of the top, with ``--record``, wrote
the top's figures of ``runs/signoff.csv`` that this run's record check compared against.

First closure run, commit e4f4d7b
---------------------------------

``make signoff`` ran on commit e4f4d7b with ``SIGNOFF_RELEASE=1``, in a fresh clone beside the locked limits, with
an empty build folder and an empty home folder, in 110 minutes. Both whole sign-off runs passed. Three of the
project's 25 items failed, so release 2.0 was not signed off by it.

::

   PASS clock_period (1 s)
   PASS clock_period_fault (1 s)
   PASS engine_gds (171 s)
   PASS budget_view_fault (1 s)
   PASS top_gds (174 s)
   PASS engine_signoff (788 s)
   PASS top_signoff (1285 s)
   PASS period_goal_fault (452 s)
   PASS flat_timing (954 s)
   PASS port_budgets (2674 s)
   PASS engine_scan_shift (3 s)
   FAIL top_scan_shift (7 s), see build/closure/top_scan_shift.log
   PASS engine_layout_targets (11 s)
   PASS top_layout_targets (19 s)
   PASS top_revision (5 s)
   PASS revision_fault (4 s)
   PASS engine_slvt (1 s)
   PASS top_slvt (1 s)
   PASS engine_sram_setup (4 s)
   PASS mbist_per_macro (0 s)
   PASS power_breakdown (5 s)
   PASS power_breakdown_fault (0 s)
   PASS handoff (18 s)
   FAIL top_lef (1 s), see build/closure/top_lef.log
   FAIL top_lef_fault (0 s), see build/closure/top_lef_fault.log

The whole sign-off runs ended ``SIGNOFF PASS rte_engine: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults`` and ``SIGNOFF PASS rte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``, with
lock, goals (the period goal among them) and record among the passed checks. An earlier start on commit ba738f3
was stopped, since its record of figures still held those of release 1.6, and one on commit 2dd49bf before it,
since the design descriptions still ran the bench at 1.25 ns, which the partition's power check refused.

Failed items of the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``top_scan_shift``
  The project's chain trace followed buffers and inverters only, so it stopped every engine chain at the AND gate
  by which the top now gates the chain's ports with ``scan_en``:

  ::

     FAIL chain 0: stops after 0 flops
     FAIL scan top: the chains of the top's netlist are not whole

  Commit e177dd6 follows those gates. On the working build, whose layouts equal the closure run's byte for byte,
  ``make scan-top`` then passes (100 chains, up to 353 flops, shifted from seed 1), and ``make scan-engine-fault``
  still rejects both of its faulty copies. The item passed in the release closure run.

``top_lef`` and ``top_lef_fault``
  The top keeps release 1.6's outline and its M8 and M9 obstructions, but not its pins:

  ::

     pins moved: 766
     pins resized: 74
     outline changed: 0
     obstructions M8 changed: 0
     obstructions M9 changed: 0

  The pin placer spread each edge's pins within the regions that the top's pin script then gave, by the
  connectivity of the netlist, so the new netlist moved them along their edges. The fault target builds its copy
  from the same LEF, so it counted 767 changes and not the one that it expects. Since commit 3954269 the flow
  places every pin with the layer, position and size of release 1.6's abstract, and both items passed in the
  release closure run.

Figures of the first run
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Main figures of the first closure run (release 1.5 in brackets)
   :header-rows: 1

   * - Figure
     - ``rte_engine``
     - ``rte_top``
   * - clock in func and mbist
     - 1,111 ps (1,250)
     - 1,111 ps (1,250)
   * - power at the workload, TT
     - 20.12 mW (18.66)
     - 86.77 mW (80.11)
   * - setup slack, SS (ps)
     - 27.1 (30.2)
     - 16.5 (58.8)
   * - hold slack, FF (ps)
     - 5.4 (8.3)
     - 14.4 (16.7)
   * - setup slack in ``shift``, SS (ps)
     - 4,766
     - 6,909
   * - static drop, VDD and VSS
     - 0.51% and 0.47%
     - 1.02% and 0.90%
   * - cells, synthesized and routed
     - 27,187 and 32,974
     - 14,495 and 31,938
   * - mutants caught, all and control
     - 29 of 30 and 20 of 20
     - 27 of 30 and 20 of 20
   * - lines and branches reached
     - 99.8% and 99.5%
     - 99.7% and 99.5%
   * - mean clock arrival at SS and skew at the port registers (ps)
     - 217.7 and 16.1
     - 378.4 and 7.0
   * - flat timing, setup at SS and hold at FF (ps)
     - 14.1 and 8.3 (44.0 and 8.3)
     -
   * - port budgets, 192 of 192 lines, worst margin, setup and hold (ps)
     - 73.2 and 26.0 (71.9 and 37.3)
     -
   * - MBIST, cycles from start to response, RTL and routed netlist
     -
     - 3,102, every macro flagged alone in the fault run

.. list-table:: Layouts of the first closure run
   :header-rows: 1

   * - File
     - SHA-256
   * - top, ``build/topflow/final/rte_top.def``
     - ``650cce60d51cea6e9849f9b90ee6a477c2de1245a333a76463242d0ae40ec18f``
   * - top, ``build/topflow/final/rte_top.gds``
     - ``cec54295fd33fa4fc729c4b0013cd3a043263dfd721783fd8f3b1d0721da466e``
   * - partition, ``build/flow/rte_engine/final/final.gds``
     - ``8603f9990d4e36dd7623b1b6fde8e00c9ed3199df053af0f95dc8471d4392edd``

The first run's hand-off views are superseded by those of the release closure run. Both failed items of the first
run passed in the release closure run: the chain trace with the top's gates (``top_scan_shift``), and the pins
with release 1.6's places (``top_lef`` and ``top_lef_fault``).
