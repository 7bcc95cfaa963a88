# Bowenite-RTE

Bowenite-RTE is the rendezvous translation engine of a 400G HPC NIC. It takes clear-to-send messages, whose
compressed extent lists describe a receive buffer in physical memory, and turns them into write descriptors of at
most 4 KiB for the transmit packetizer. It counts the acknowledgments that come back against each extent and
reports every finished transfer to the host queue manager. The block is built in ASAP7 for one 800 MHz clock,
with memory BIST and scan, as a top level `rte_top` that holds four placements of one hardened partition
`rte_engine`, with five SRAM macros in each partition. The NIC carries one block for each of its two ports.

<img src="doc/rte_top_layout.png" alt="Routed top level" width="240">

**Status: signed off.** The closure run of `make signoff` on commit 0fb203a, from an empty build folder, gave
SIGNOFF PASS at `rte_engine` and at `rte_top`, and every one of the project's own checks passed, the port
budget check with all 192 of its lines (`runs/closure_1_3.rst`).

**Release 1.3** is the design of commit 0fb203a, tagged `v1.3` on the commit that records it. It is the base
for metal-only changes: both levels carry spare cells in their base layers (16 groups in the partition, 38 at the
top), and the low byte of `ID`, the revision, comes from eight pairs of kept tie cells beside the configuration
unit, so that a change of the metal layers alone can set it. `ID` still reads 0x52544501. Both levels were laid
out again. Release 1.2 is commit 4b5df7c (tag `v1.2`), release 1.1 commit 7042202 (tag `v1.1`) and release 1.0
commit 9f7a5a7 (tag `v1.0`). No `--release` run was made on release 1.3.

## Targets and results

Every figure comes from the closure run on commit 0fb203a unless the last column names another run. "Sign-off"
is the whole `signoff run` of that level within the closure run. Figures that rest on the SRAM macros'
typical-only timing view are estimates.

| Target | Specification | Partition `rte_engine` | Top `rte_top` | Run |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | slack >= 0 at 1.25 ns (func, mbist) and 10 ns (shift) | +52.5 ps (func, mbist), +4,770 ps (shift) | +88.2 ps (func, mbist), +6,838 ps (shift) | sign-off |
| Hold at SS and FF, 10 ps uncertainty | slack >= 0 | +7.1 ps (FF) | +16.0 ps (FF) | sign-off |
| Flat timing across both levels, extracted, all three modes | slack >= 0 | setup +60.8 ps (SS), hold +7.1 ps (FF); across partition edges +182.5 and +57.5 ps | | `make flat-timing` (`runs/top_flat_timing.rst`) |
| I/O budgets: cts 500, ack 550, desc 650, cpl 600 ps | as locked | partition budgets from the floorplan, met at all four placements: 192 of 192 lines, worst margin +109.9 ps setup, +35.8 ps hold (integration notes, Port budgets of rte_engine) | all met | sign-off; `make port-budgets` (`runs/port_budgets.rst`) |
| Utilization of each partition | 54%, fixing the outline at freeze | 53.7% of the frozen 105.03 x 126.09 um die, spare cells included | | sign-off, layout check |
| Die area (frozen outline) | at most 13,244 and 96,345 um2 | 13,243 um2 | 96,344 um2 (bounding box) | sign-off goals |
| Channels between partitions | at most 12 um | | spine 11.964 um, channel 11.958 um | top layout check |
| SLVT share | at most 25% of cells at each level | 5.5% of 33,389 routed cells | 8.4% of 30,376 routed cells | `make check-vt-engine`, `check-vt-top` |
| Static IR drop, 1.4 / 0.9 mW per macro | 3% per rail: 1% partition, 2% top | 0.76% VDD, 0.70% VSS | 1.82% VDD, 1.60% VSS (assumed M9 bumps) | sign-off |
| Latency, clear-to-send to first descriptor | at most 13 cycles | | 7 cycles | bench `alternate` |
| Latency, acknowledgment to completion | at most 12 cycles | | 5 cycles | bench `alternate` |
| Descriptor rate of the top | one a cycle (980 per 1,000) | | 1,000 per 1,000 cycles | bench `workload` |
| Descriptor rate of one engine alone | one a cycle (980 per 1,000) | | 999 per 1,000 cycles | bench `engine_rate` |
| Extents without acknowledgment | 254 of a long transfer, as the interface states | | 254 | bench `mbist_busy` |
| MBIST | all 20 macros, under 20,000 cycles, pass/fail per macro on the completion port | | 3,102 cycles, each macro flagged alone; start with open contexts refused | `make mbist-table` (`runs/mbist_per_macro.rst`) |
| Scan chains | at most 400 flops, within 10% | 20 chains of 352 to 353 | 20 chains of 295 to 321 (8.1%) | layout checks, scan shift simulation |
| SRAM paths | 60 ps of setup slack | 105.4 ps, on the path out of E0 into A, the worst both into and out of the macros | | `make check-macro-slack-engine` |
| Cells | plan 26,000 and 15,000 | 28,002 synthesized, 33,389 routed, 384 of them spare | 19,818 synthesized, 30,376 routed, 646 of them spare | sign-off (by unit in the specification, Cells by unit) |
| Function | bench, coverage, mutants | lines 99.8%, branches 99.8%, mutants 28/30 and 20/20 | lines 99.7%, branches 99.7%, mutants 27/30 and 20/20 | sign-off |
| Power at the workload, TT | | 35.8 mW | 153.9 mW | sign-off |
| Spare cells | about 1 to 2% of each level's cell area, every point within about 25 um of a group | 0.8% (43.6 um2), 20.1 um (`runs/spare_cells.rst`) | 1.5% (71.6 um2), 25.0 um | floorplan logs |
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** (28 checks) | **SIGNOFF PASS** (29 checks) | sign-off |

## Closed and open

Closed in this release:

- Spare cells in both levels at fixed sites before global placement, kept through every repair, buffering and
  fill stage, outside the scan chains (specification, Spare and revision cells). The plan was reviewed before the
  layout, and each finding of the review table (M1 to M10) was answered.
- Revision cells: `ID`'s low byte from eight pairs of kept tie cells beside the configuration unit, and a check
  that reads the revision back from the routed layout (`make check-revision-top`) with a fault it rejects.
- Bench runs that drive both error counters to 0xFFFF, hold them there and clear them in the cycle of a count,
  and wrap one tag's generation through 260 opens with stale acknowledgments rejected across the wrap (within
  the `config` run).

Closed in release 1.2 and kept: the top's layout flow on budget views of the partition, and the port budget
check with all 192 lines.

Closed in release 1.1 and kept: port budgets drawn from the top's floorplan, `BUFx10` drivers on the climbs over
the partitions, and the port budget check in every mode and corner within `make signoff`, with a setup and a
hold fault that it rejects.

Closed in release 1.0 and kept: flat timing with one corner a session, the second plan review's cases S5 and
S6, the pool capacity of 254 extents, the frozen outline as fixed figures, and stages redone when the content of
their inputs changes.

Open: no target. Known limits of what was checked:

- The budget views equal the budget at the view session's reference point (0 ps clock and data transitions,
  the constraints' 4 fF load) and follow the partition's own dependence on transition and load away from it, so
  at the top's real transitions and loads they differ from the budget by that dependence. The port budget
  check, which reads the real netlists, is what shows that the budgets hold. `scan_en` and `test_mode`, which
  the functional constraints hold at 0, keep the partition's own timing in the views, since their budgets
  apply in `shift` only.
- The partition's spare cells take 0.8% of its routed cell area, under the 1% that the plan started from:
  groups of four flops, or of three rows, left the routed partition at 54.1 to 54.5% of its frozen core
  (`runs/spare_cells.rst`). A later change of the partition's layout can move its utilization by half a point.
- The GDS files are stamped with the time they are written, so two builds of one DEF differ in those dates alone;
  the closure run's DEF files equal those of the working build byte for byte.

`signoff/pending` holds no row. Five mutants survive at the two levels, each reasoned in the verification
plan (Surviving mutants). Weaknesses that no check covers are listed in the verification plan (Not checked) and
the integration notes (Not checked).

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | the specification (`spec.rst` and `spec/`), the interface, the verification plan, the review table, integration notes |
| `rtl/` | SystemVerilog of both levels, one module per file, and the SRAM models in `rtl/macro/` |
| `tb/`, `model/` | the top-level testbench and its reference model |
| `tests/` | the partition's unit bench, the scan shift bench, inputs of the project's own checks (`tests/cases/`) |
| `formal/` | the protocol models, run by `make model` |
| `constraints/` | the SDC of each level and mode |
| `flow/` | flow settings and layout scripts of each level, the layout target check, flat timing, hand-off views |
| `signoff/` | sign-off configurations, locked limits, partition budgets |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's synthesis, place-and-route, simulation and equivalence tools, with their versions and the step each one runs |

## Building and testing

The project needs the installed ASAP7 kit and OpenROAD-flow-scripts, the tools listed in `tools/README.rst`,
OpenROAD, KLayout, Verilator and the sign-off command `signoff`, which alone signs the design off. `build/` may be
a link to a cache folder; every result is rebuilt from committed files.

| Command | What it does |
|---|---|
| `make ci` | the test command, 11 min 24 s on a clean clone of commit 4b5df7c with an empty HOME while a closure run and a release run shared the machine (16 steps; 8 min 54 s alone on commit 2c73b2e): function, coverage and mutants at both levels, the partition's unit bench, the four-state X check, the partition to its hand-off views with its checks, equivalence, scan shift, early sign-off of both levels, and the faults that the project's own checks must reject |
| `make signoff` | both levels from RTL to GDS, both whole sign-off runs, flat timing, scan shift, layout targets, SLVT share, SRAM setup slack, the MBIST table and the port budget check, one line an item (87 minutes on commit 0fb203a) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of each mode for both levels (see the integration notes) |
| `make views-engine`, `make gds-top` | the partition, then the top, from RTL to GDS (the top's flow reads the partition's budget views, `make budget-views-engine`) |
| `make flat-timing` | timing across both levels with extracted parasitics, in every mode at SS and FF |
| `make model` | the protocol models (needs the Debian package rumur; outside CI) |
| `signoff run signoff/rte_engine.toml`, `signoff run signoff/rte_top.toml` | the whole sign-off of each level |
