Closure run of release 2.1
==========================

``make signoff`` ran on commit 41f789c with ``SIGNOFF_RELEASE=1``, in a fresh clone beside the locked limits,
with an empty build folder and an empty home folder, in 174 minutes. It built both levels from RTL to GDS at
1,111 ps, signed off the partition and the top under the release bars, ran the project's own checks with the fault
cases of the port budget and flat timing checks, and wrote the hand-off views. Every item passed, and ``signoff/pending`` has no row.

::

   PASS clock_period (0 s)
   PASS clock_period_fault (3 s)
   PASS engine_gds (206 s)
   PASS budget_view_fault (1 s)
   PASS top_gds (605 s)
   PASS engine_signoff (1206 s)
   PASS top_signoff (1592 s)
   PASS period_goal_fault (622 s)
   PASS flat_timing (1268 s)
   PASS port_budgets (3270 s)
   PASS port_budget_faults (1521 s)
   PASS flat_timing_faults (93 s)
   PASS engine_scan_shift (3 s)
   PASS top_scan_shift (8 s)
   PASS engine_layout_targets (9 s)
   PASS top_layout_targets (13 s)
   PASS top_revision (4 s)
   PASS revision_fault (3 s)
   PASS engine_slvt (1 s)
   PASS top_slvt (1 s)
   PASS engine_sram_setup (3 s)
   PASS mbist_per_macro (0 s)
   PASS power_breakdown (3 s)
   PASS power_breakdown_fault (0 s)
   PASS handoff (16 s)
   PASS top_lef (1 s)
   PASS top_lef_fault (0 s)

The whole sign-off runs ended ``SIGNOFF PASS rte_engine: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults`` and ``SIGNOFF PASS rte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``, with
lock, goals and record among the passed checks.

What changed since release 2.0: the acknowledgment merge's open waits 16 cycles before it holds admission
(commit 5c9340b, ``runs/ack_merge_open_wait.rst``), the routed repair of the top times the top's own chain ports
at the functional clock (commits e7d389e and 41f789c), and ``make signoff`` runs the fault cases of the port budget
and flat timing checks (commit 9439e7c). The testbench adds the single-engine rate runs, the acknowledgments of the
X check and an open among failed acknowledgments in ``errors``.

Layouts of the open-wait change
-------------------------------

The partition with the new merge reached sign-off at +20.3 ps setup and +8.5 ps hold with no change to its flow.
The top, laid out on it with its flow unchanged, missed setup by 0.1 ps at one endpoint, ``scan_in[91]`` to the SI
pin of ``u_egress.g_cpl_queue[1].u_queue.u_fifo.g_entry[1].entry[45]``, through two slew buffers and two hold
buffers. The flow timed every chain port over nine cycles, so no repair saw the paths of the top's own chains,
which ``func`` and ``mbist`` time in one cycle.

.. list-table:: The top on the new partition, sign-off timing (ps)
   :header-rows: 1

   * - Layout
     - Setup, SS
     - Hold, FF
   * - flow of release 2.0
     - -0.1
     - +11.6
   * - top's own chains at the clock in the routed repair
     - +31.4
     - +11.6
   * - top's own chains at the clock from placement on
     - detailed route left 57 violations, 37 of them shorts, and extraction refused the layout
     -

The working build first took the top's own chains at the clock in the routed repair alone, because the stamps of
placement, tree and routing did not hold the constraints that the stage before writes. A fresh clone then placed
and routed with them from the start. Placement gave 565 fewer cells, and the detailed route left its violations in
the south strip beside the spine, between x = 102 and 103 um. The flow now times the top's own chains at the clock
in the routed repair only, and the stamps hold the constraints (commit 41f789c). Rebuilt from the floorplan with
those stamps, the working tree gave the routed repair's database byte for byte, and this run's final DEF equals
it.

After the run, commit 05651f5 added the constraints written by the stage before to the partition's global and
detailed route stamps, as 41f789c did at the top. Rerun on the working build, those stages gave the same
database, so the partition's final GDS is unchanged.

Figures
-------

.. list-table:: Main figures of the release closure run (release 2.0's closure run, commit 5d722b2, in brackets)
   :header-rows: 1

   * - Figure
     - ``rte_engine``
     - ``rte_top``
   * - clock in func and mbist
     - 1,111 ps
     - 1,111 ps
   * - power at the workload, TT
     - 20.08 mW (20.12)
     - 86.36 mW (86.41)
   * - power with the stated macro power scaled to 900 MHz
     - 20.83 mW (20.87)
     - 89.36 mW (89.41)
   * - setup slack, SS (ps)
     - 20.3 (27.1)
     - 31.4 (28.7)
   * - hold slack, FF (ps)
     - 8.5 (5.4)
     - 11.6 (11.5)
   * - setup slack in ``shift``, SS (ps)
     - 4,760
     - 6,893
   * - static drop, VDD and VSS
     - 0.51% and 0.47%
     - 1.02% and 0.90%
   * - cells, synthesized and routed
     - 27,334 and 32,717 (27,187 and 32,974)
     - 14,495 and 28,664 (14,495 and 28,250)
   * - SLVT share of the routed cells
     - 10.4% (12.2%)
     - 5.9% (5.1%)
   * - hold buffers in the final DEF
     - 2,177 (2,216)
     - 7,456 (7,129)
   * - mutants caught, all and control
     - 29 of 30 and 20 of 20
     - 27 of 30 and 20 of 20
   * - lines and branches reached
     - 99.8% and 99.5%
     - 99.7% and 99.5%
   * - mean clock arrival at SS and skew at the port registers (ps)
     - 227.8 and 15.9 (217.7 and 16.1)
     - 404.6 and 7.2 (379.8 and 9.5)
   * - worst far-end slew of a climb, func at SS
     -
     - 279.1 ps of 319.8 at ``u_engine2/flit_data[384]``, margin 12.7% (10.3%)
   * - flat timing, setup at SS and hold at FF (ps)
     - 30.9 and 4.2 (30.7 and 2.1)
     -
   * - port budgets, 192 of 192 lines, worst margin, setup and hold (ps)
     - 96.2 and 28.6 (72.8 and 29.6)
     -
   * - SRAM paths, func: into the macros and out of them (ps)
     - 125.1 and 102.3 (107.7 and 96.1)
     -
   * - single-engine rate, worst 1,000 cycles, bench ``engine_rate``
     -
     - 997 (999, the 4/64 mix alone)
   * - MBIST, cycles from start to response, RTL and routed netlist
     -
     - 3,102, every macro flagged alone in the fault run
   * - the top's LEF against release 1.6's
     -
     - 966 pins, 0 moved, resized, renamed, added or removed; outline and M8, M9 obstructions unchanged

Flat timing's worst hold, +4.2 ps at FF in ``func`` and ``mbist`` (+4.5 ps in ``shift``), is a path from the
top's own ``scan_in[80]`` port to ``u_mbist.engine_idle_seen[3]``, whose budget counts from the mean clock
arrival; no endpoint inside a partition fails.

The fault cases rejected their faults on this layout: the credit inputs of ``u_engine0`` at a budget of 200 ps
(margin -147.3 ps at ``cpl_credit``), the BIST outputs with their hold budget reversed (``u_engine1``, margin
-4.6 ps at ``bist_fail[3]``), the top's SPEF with its wire capacitance set to zero (``net clk has no wire
capacitance``), and shift without its clock (41,216 unconstrained endpoints).

.. list-table:: Layouts of the release closure run
   :header-rows: 1

   * - File
     - SHA-256
   * - top, ``build/topflow/final/rte_top.def``
     - ``3a3d05e793526e581c35f4024d6c2f845a51dd0206a6721b6b2a98e73d39d0eb``
   * - top, ``build/topflow/final/rte_top.gds``
     - ``20a594b7afd0fbd509f5427fc13f266592cec67c4b0dfce25d5e884df56300b8``
   * - partition, ``build/flow/rte_engine/final/final.gds``
     - ``c8870e916c3501462f887fed3401a1529273b338be5723526bfb7091b8b9e8c2``

The hand-off views come from the run's ``handoff`` item, and the integration notes list their checksums. The
working build's layouts equal these byte for byte; its whole sign-off runs of both levels, with ``--record``,
wrote the figures of ``runs/signoff.csv`` that this run's record check compared against.
