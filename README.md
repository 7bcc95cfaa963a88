# Bowenite-RTE

Bowenite-RTE is the rendezvous translation engine of a 400G HPC NIC. It takes clear-to-send messages, whose
compressed extent lists describe a receive buffer in physical memory, and turns them into write descriptors of at
most 4 KiB for the transmit packetizer. It counts the acknowledgments that come back against each extent and
reports every finished transfer to the host queue manager. The block is built in ASAP7 for one 900 MHz clock,
with memory BIST and scan, as a top level `rte_top` that holds four placements of one hardened partition
`rte_engine`, with five SRAM macros in each partition. The NIC carries one block for each of its two ports.

<img src="doc/rte_top_layout.png" alt="Routed top level of release 2.0" width="240">

**Status: release 2.0 signed off (tag `v2.0` on commit 5d722b2).** The release closure run of `make signoff` on commit 5d722b2, in a fresh clone with an empty build folder and an empty home folder, built both levels from RTL to GDS at 1,111 ps and gave SIGNOFF PASS at `rte_engine` (29 checks) and at `rte_top` (30 checks) under the release bars (`SIGNOFF_RELEASE=1`), and all 25 of the project's items passed, the comparison of the top's LEF with release 1.6's among them (`runs/closure_2_0.rst`). `signoff/pending` has no row, and the testbench and its model equal the locked copies.

**Release 2.0** is the 900 MHz speed grade, a new base of both levels with the clock at 1,111 ps in `func` and
`mbist`, on the outlines of release 1.6 (`runs/speed_grade_2_0.rst`):

- Synthesis builds for 1,111 ps, the layout repair sizes and swaps thresholds at that clock, and no register stage
  was added, so every latency, rate and credit loop is that of release 1.6. Where the base missed 1,111 ps by up to
  95.3 ps in twelve classes of path (`runs/period_1111_study.rst`), every class now has slack in flat timing.
- The partition's port budgets are drawn again from the top's measured parts at 1,111 ps: 780 ps on the south
  inputs and 845 ps on the north outputs for the top, 555 ps on the east ports.
- `rst_n`'s pin buffer stands at the pin, with a line of strong buffers up the spine to the north edge; the
  feeders of the broadcast's column drivers stand beside their registers; the engines' chain ports are gated by
  `scan_en` at the top, so in operation they carry no path.
- `MBIST_RESULT.DONE` is a register of the RTL, in a scan chain, and the revision is 0x05, so `ID` reads
  0x52544505.
- The top keeps release 1.6's outline, M8 and M9 obstructions and all 966 pins: the layout flow places each pin
  with the layer, position and size of release 1.6's LEF abstract (`make check-top-lef`).
- The top's flow constraints time paths from `scan_en` and `test_mode`, which every mode holds by case analysis,
  over nine cycles, as the chain ports, so that the routed repair serves the functional paths.

**Release 1.6** (800 MHz) builds only from its own commit, 69c0293, whose records are commit 3e81a8a (tag `v1.6`):
the routed top of release 1.5 with a metal-only change that adds `MBIST_RESULT.DONE` from a spare flop and sets
revision 0x04 (`runs/metal_release_1_6.rst`). Its change list, patch and configuration are retired at the new base.
**Release 1.5** is commit 8fe40e1 (tag `v1.5`), release 1.4 commit 62096ee (tag `v1.4`), release 1.3 commit
0fb203a (tag `v1.3`), release 1.2 commit 4b5df7c (tag `v1.2`), release 1.1 commit 7042202 (tag `v1.1`) and release
1.0 commit 9f7a5a7 (tag `v1.0`). A fresh checkout carries no tags, so these commits are the reference.

## Targets and results

Every figure comes from the release closure run on commit 5d722b2 unless the last column names another run. "Sign-off" is
the whole `signoff run` of that level within the closure run. Figures that rest on the SRAM macros' typical-only
timing view, power and drop among them, are estimates.

| Target | Specification | Partition `rte_engine` | Top `rte_top` | Run |
|---|---|---|---|---|
| Clock | 1,111 ps in func and mbist (900 MHz), 10 ns in shift | 1,111 ps in every func, mbist and flow constraint file and in synthesis | as the partition | `make check-period` (and its fault with only the mbist file at 1,250 ps); sign-off goal `period_ns` at most 1.111 |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | slack >= 0 | +27.1 ps (func, mbist) | +28.7 ps (func, mbist) | sign-off |
| Hold at SS and FF, 10 ps uncertainty | slack >= 0 | +5.4 ps (FF) | +11.5 ps (FF) | sign-off |
| Flat timing across both levels, extracted, all three modes | slack >= 0 | setup +30.7 ps (SS), hold +2.2 ps (FF) in func and mbist, at the top's own `scan_in[80]`; shift +6,910 ps and +2.1 ps; across partition edges +145.3 and +49.3 ps | | `make flat-timing` |
| I/O budgets: cts 500, ack 550, desc 650, cpl 600 ps | as locked | partition budgets drawn again at 1,111 ps (780 / 845 / 555 ps): 192 of 192 lines met at all four placements, worst margin +72.8 ps setup, +29.6 ps hold | every port path met; in flat timing the worst of each interface's inputs and outputs is +79.8 ps for clear-to-send, +100.8 ps for acknowledgments, +100.0 ps for descriptors and +95.8 ps for completions | sign-off; `make port-budgets`; flat study (`runs/speed_grade_2_0.rst`) |
| SRAM paths, the macro clock gates' enables among them | 60 ps of setup slack | 107.7 ps into the macros, 96.1 ps out of them (out of C into the walker) | | `make check-macro-slack-engine` |
| Power at the workload, TT, at 900 MHz | at most 28.5 mW and 123.0 mW | 20.12 mW; 20.87 mW with the macros' stated power scaled to 900 MHz (18.66 mW in release 1.5) | 86.41 mW; 89.41 mW scaled (80.11 mW in release 1.5) | sign-off; `make power-breakdown` |
| Static IR drop | 3% per rail: 1% partition, 2% top | 0.51% | 1.02% (assumed M9 bumps) | sign-off (at the stated macro power) |
| SLVT share | at most 25% of cells at each level | 12.2% of 32,974 routed cells (6.7% in release 1.5) | 5.1% of 28,250 routed cells (7.6%) | `make check-vt-engine`, `check-vt-top` |
| Utilization of each partition | 54%, fixing the outline at freeze | 52.8% of the frozen 105.03 x 126.09 um die | | sign-off |
| Die area (frozen outline) | at most 13,244 and 96,345 um2 | 13,243 um2 | 96,344 um2 (bounding box) | sign-off goals |
| Top's pins against release 1.6 | 0 pins moved, resized or renamed; same outline and M8, M9 obstructions | | 966 pins, 0 moved, resized, renamed, added or removed; outline and obstructions unchanged | `make check-top-lef` |
| Channels between partitions | at most 12 um | | spine 11.964 um, channel 11.958 um | top layout check |
| Clock trees | insertion and skew stated | 217.7 ps mean insertion at SS, 32.0 ps skew | 379.8 ps mean arrival at SS at the top's registers, 22.9 ps skew, 9.5 ps at the port registers; partitions' pins balanced to it by the trunk | sign-off clocks |
| Hold buffers | counted | 2,216 (2,390 in release 1.5) | 7,129 (10,214) | final DEFs of the closure run |
| Climbs' far-end slew | at least 10% of the 319.8 ps limit as margin | | 286.8 ps at `u_engine2/flit_data[391]`, a margin of 33.0 ps (10.3%), 1.0 ps over the target | sign-off, electrical |
| Latency, clear-to-send to first descriptor | at most 13 cycles | | 7 cycles | bench `alternate` |
| Latency, acknowledgment to completion | at most 12 cycles | | 5 cycles | bench `alternate` |
| Descriptor rate of the top | one a cycle (980 per 1,000) | | 1,000 per 1,000 cycles | bench `workload` |
| Descriptor rate of one engine alone | one a cycle (980 per 1,000) | | 999 per 1,000 cycles | bench `engine_rate` |
| MBIST | all 20 macros, under 20,000 cycles at 900 MHz, pass/fail per macro | | 3,102 cycles on the RTL and the routed netlist, each macro flagged alone in the fault run | `make mbist-table` |
| Scan chains | at most 400 flops, within 10% | 20 chains of 352 to 353 | 20 chains of 295 to 322, with `DONE`'s flop; all 100 traced and shifted | layout checks, scan shift simulation |
| Revision, read in `ID` | 0x05 in release 2.0 | | 0x05, from the revision cells of the routed layout | `make check-revision-top` |
| Spare cells | about 1 to 2% of each level's cell area | 1.31% (62.8 um2 of the 4,800.9 um2 of standard cells at the floorplan), every point within 20.1 um of a group | 1.98% (71.6 um2 of 3,618.6 um2), 25.0 um | floorplan logs |
| Cells | plan 26,000 and 15,000 | 27,187 synthesized, 32,974 routed | 14,495 synthesized, 28,250 routed | sign-off |
| Function | bench, coverage, mutants | lines 99.8%, branches 99.5%, mutants 29/30 and 20/20 | lines 99.7%, branches 99.5%, mutants 27/30 and 20/20 | sign-off |
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** under the release bars (29 checks) | **SIGNOFF PASS** under the release bars (30 checks) | sign-off |

## Closed and open

Closed in this release:

- The 900 MHz grade at both levels, in sign-off, flat timing and the port budget check, with no register stage,
  so latencies, rates and credits are those of release 1.6 (`runs/speed_grade_2_0.rst`). What limits a 1 GHz
  grade is recorded in `runs/period_1111_study.rst`.
- The clock period of every func, mbist and flow constraint file and of synthesis, held by a check of the
  project's own that rejects an mbist file left at 1,250 ps, and a sign-off goal on `period_ns` that rejects a
  func file at 1,250 ps (design review, P1).
- `MBIST_RESULT.DONE` as a register of the RTL, in a scan chain, and revision 0x05.
- Release 1.6's metal-only change retired at the new base; the metal-only stage, its refusal and the scratch
  changes of both levels work on the release 2.0 base.
- The top's LEF abstract equals release 1.6's in pins, outline and M8 and M9 obstructions, so release 2.0 drops
  into release 1.6's place on the chip.
- The whole release: `make signoff` under the release bars, 25 of 25 items, on commit 5d722b2
  (`runs/closure_2_0.rst`), which tag `v2.0` names.

Closed in earlier releases and kept: the power goals with their breakdown (`runs/power_breakdown.rst`), gated macro
clocks, spare and revision cells in both levels, the metal-only stage, the top's layout flow on budget views of
the partition, port budgets drawn from the top's floorplan with their check in every mode and corner, `BUFx10`
drivers on the climbs, flat timing with one corner a session, the pool capacity of 254 extents, the frozen outline
as fixed figures, and stages redone when the content of their inputs changes.

Known limits of what was checked:

- Sign-off adds the requirements' 1.4 and 0.9 mW a macro, set for 800 MHz, at any clock, so its power and drop
  figures rest on that macro power; the scaled figures beside them (x 1.125) are estimates of the project's
  (design review, P5).
- The macros' power is only what the kit's timing view states, which charges the clock pins on every edge.
- The budget views equal the budget at the view session's reference point and follow the partition's own
  dependence on transition and load away from it; the port budget check, which reads the real netlists, is what
  shows that the budgets hold.
- No run checks that the engines' chain ports read 0 while `scan_en` is 0; the scan shift simulation sees the
  gates open.
- The design descriptions' clock, which the bench and the workload run at, is held to the constraints by
  sign-off's power check and not by `make check-period`.
- Thin margins of the release closure run: flat timing's hold is +2.1 ps at FF, at the top's own scan inputs,
  and the worst climb's far-end slew keeps 10.3% of its limit against the 10% asked.

Open: no target of the grade is missed, and `signoff/pending` has no row. Four mutants survive at the two levels,
each reasoned in the verification plan (Surviving mutants). Weaknesses that no check covers are listed in the
verification plan (Not checked) and the integration notes (Not checked).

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
| `signoff/` | sign-off configurations, locked limits, partition budgets, release 1.6's top abstract |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's synthesis, place-and-route, simulation and equivalence tools, with their versions and the step each one runs |

## Building and testing

The project needs the installed ASAP7 kit and OpenROAD-flow-scripts, the tools listed in `tools/README.rst`,
OpenROAD, KLayout, Verilator and the sign-off command `signoff`, which alone signs the design off. `build/` may be
a link to a cache folder; every result is rebuilt from committed files.

| Command | What it does |
|---|---|
| `make ci` | the test command, 11 min 45 s on a clean clone of commit 1d4d273 with an empty HOME (18 of 18 steps passed): the clock period check and its fault, function, coverage and mutants at both levels, the partition's unit bench, the four-state X check, the partition to its hand-off views with its checks, equivalence, scan shift, early sign-off of both levels, and the faults that the project's own checks must reject |
| `make signoff` | both levels from RTL to GDS, the period check and its faults, the whole sign-off of the partition and of the top (under the release bars with `SIGNOFF_RELEASE=1`), flat timing, the port budget check, scan shift, layout targets, revision, SLVT share, SRAM setup slack, the MBIST table, the power breakdown, the hand-off views and the comparison of the top's LEF with release 1.6's, one line an item (113 minutes on commit 5d722b2) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of each mode for both levels (see the integration notes) |
| `make views-engine`, `make gds-top` | the partition, then the top, from RTL to GDS (the top's flow reads the partition's budget views, `make budget-views-engine`) |
| `make flat-timing`, `make port-budgets` | timing across both levels with extracted parasitics in every mode at SS and FF, and the partition's budgets at each placement |
| `make period-study` | setup at a shorter clock (`PERIOD_STUDY`, 1,111 and 1,000 ps) by class of path on the sign-off runs of both levels |
| `make model` | the protocol models (needs the Debian package rumur; outside CI) |
| `make metal-top`, `make metal-rtl metal-synth` | a metal-only change of the top on the base's routed database (`METAL_TOP_CHANGES`, none by default), and a copy of the RTL with its patch (`METAL_PATCH`) and its synthesis |
| `make metal-demo-top`, `make metal-demo-engine` | scratch changes that put a spare gate into a live net, with a sign-off configuration of their own (never released) |
| `make power-breakdown` | power by kind, unit and cell class and each macro's enable duty, from the whole sign-off runs, with the macros' stated power scaled to the clock |
| `signoff run signoff/rte_engine.toml`, `signoff run signoff/rte_top.toml` | the whole sign-off of the partition and of the top |
