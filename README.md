# Bowenite-RTE

Bowenite-RTE is the rendezvous translation engine of a 400G HPC NIC. It takes clear-to-send messages, whose
compressed extent lists describe a receive buffer in physical memory, and turns them into write descriptors of at
most 4 KiB for the transmit packetizer. It counts the acknowledgments that come back against each extent and
reports every finished transfer to the host queue manager. The block is built in ASAP7 for one 900 MHz clock,
with memory BIST and scan, as a top level `rte_top` that holds four placements of one hardened partition
`rte_engine`, with five SRAM macros in each partition. The NIC carries one block for each of its two ports.

<img src="doc/rte_top_layout.png" alt="Routed top level of release 2.1" width="240">

**Status: release 2.1 signed off (tag `v2.1` on commit 41f789c).** The release closure run of `make signoff` on commit 41f789c, in a fresh clone with an empty build folder and an empty home folder, built both levels from RTL to GDS at 1,111 ps and gave SIGNOFF PASS at `rte_engine` (29 checks) and at `rte_top` (30 checks) under the release bars (`SIGNOFF_RELEASE=1`), and all 27 of the project's items passed, the fault cases of the port budget and flat timing checks and the comparison of the top's LEF with release 1.6's among them (`runs/closure_2_1.rst`). `signoff/pending` has no row, and the sign-off limits equal their locked copies.

**Release 2.1** is release 2.0 with the acknowledgment merge mended, on a new layout of both levels:

- An open now waits 16 cycles for B's write port before it holds admission, where it waited two. One engine alone
  with four-extent transfers issues 1,000 descriptors in every 1,000 cycles, where it issued 904 to 934, and
  transfers of 4 to 512 extents give at least 995 (`runs/ack_merge_open_wait.rst`). Nothing else in the RTL
  changed, so the revision stays 0x05 and `ID` does not tell release 2.1 from release 2.0.
- The testbench's `engine_rate` measures the single-engine goal on the four-extent case as well as on the 4/64 mix,
  `engine_steady` runs any transfer size and acknowledgment delay, and `tests/rate/sweep.sh` runs 84 of them in CI.
- The four-state X check starts the generation registers known, returns every acknowledgment, and is seen in CI
  to fail with the generations unknown.
- The top's routed repair times the top's own chain ports (`scan_in[99:80]`, `scan_out[99:80]`) at the
  functional clock, as `func` and `mbist` do, and every stage of both levels is redone when the constraints
  written by the stage before it change.
- `make signoff` runs the fault cases of the port budget and flat timing checks, and the port budget fault is
  planted whatever figure the constraints hold.
- The interface and the integration notes state nine behaviours exactly, among them that an acknowledgment must
  not wait for a later descriptor.

**Release 2.0** (commit 5d722b2, tag `v2.0`) is the 900 MHz speed grade, a new base of both levels with the clock
at 1,111 ps in `func` and `mbist`, on the outlines of release 1.6 (`runs/speed_grade_2_0.rst`, `runs/closure_2_0.rst`):

- Synthesis builds for 1,111 ps, the layout repair sizes and swaps thresholds at that clock, and no register stage
  was added, so every latency, rate and credit loop is that of release 1.6. Where the base missed 1,111 ps by up to
  95.3 ps in twelve classes of path (`runs/period_1111_study.rst`), every class has slack in flat timing.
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
  over nine cycles, as the engines' chain ports, so that the routed repair serves the functional paths.

**Release 1.6** (800 MHz) builds only from its own commit, 69c0293, whose records are commit 3e81a8a (tag `v1.6`):
the routed top of release 1.5 with a metal-only change that adds `MBIST_RESULT.DONE` from a spare flop and sets
revision 0x04 (`runs/metal_release_1_6.rst`). Its change list, patch and configuration are retired at the new base.
**Release 1.5** is commit 8fe40e1 (tag `v1.5`), release 1.4 commit 62096ee (tag `v1.4`), release 1.3 commit
0fb203a (tag `v1.3`), release 1.2 commit 4b5df7c (tag `v1.2`), release 1.1 commit 7042202 (tag `v1.1`) and release
1.0 commit 9f7a5a7 (tag `v1.0`). A fresh checkout carries no tags, so these commits are the reference.

## Targets and results

Every figure comes from the release closure run on commit 41f789c unless the last column names another run. "Sign-off" is
the whole `signoff run` of that level within the closure run. Figures that rest on the SRAM macros' typical-only
timing view, power and drop among them, are estimates.

| Target | Specification | Partition `rte_engine` | Top `rte_top` | Run |
|---|---|---|---|---|
| Clock | 1,111 ps in func and mbist (900 MHz), 10 ns in shift | 1,111 ps in every func, mbist and flow constraint file and in synthesis | as the partition | `make check-period` (and its fault with only the mbist file at 1,250 ps); sign-off goal `period_ns` at most 1.111 |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | slack >= 0 | +20.3 ps (func, mbist) | +31.4 ps (func, mbist) | sign-off |
| Hold at SS and FF, 10 ps uncertainty | slack >= 0 | +8.5 ps (FF) | +11.6 ps (FF) | sign-off |
| Flat timing across both levels, extracted, all three modes | slack >= 0 | setup +30.9 ps (SS), hold +4.2 ps (FF) in func and mbist, at the top's own `scan_in[80]`; shift +6,889 ps and +4.5 ps; across partition edges +172.9 and +51.8 ps | | `make flat-timing` |
| I/O budgets: cts 500, ack 550, desc 650, cpl 600 ps | as locked | partition budgets drawn at 1,111 ps (780 / 845 / 555 ps): 192 of 192 lines met at all four placements, worst margin +96.2 ps setup, +28.6 ps hold, and the check rejects a budget of 200 ps on the credit inputs and a hold fault on the BIST outputs | every port path met in sign-off | sign-off; `make port-budgets` and its faults |
| SRAM paths, the macro clock gates' enables among them | 60 ps of setup slack | 125.1 ps into the macros, 102.3 ps out of them (out of E0 into the walker) | | `make check-macro-slack-engine` |
| Power at the workload, TT, at 900 MHz | at most 28.5 mW and 123.0 mW | 20.08 mW; 20.83 mW with the macros' stated power scaled to 900 MHz (20.12 mW in release 2.0) | 86.36 mW; 89.36 mW scaled (86.41 mW in release 2.0) | sign-off; `make power-breakdown` |
| Static IR drop | 3% per rail: 1% partition, 2% top | 0.51% | 1.02% (assumed M9 bumps) | sign-off (at the stated macro power) |
| SLVT share | at most 25% of cells at each level | 10.4% of 32,717 routed cells (12.2% in release 2.0) | 5.9% of 28,664 routed cells (5.1%) | `make check-vt-engine`, `check-vt-top` |
| Utilization of each partition | 54%, fixing the outline at freeze | 52.6% of the frozen 105.03 x 126.09 um die | | sign-off |
| Die area (frozen outline) | at most 13,244 and 96,345 um2 | 13,243 um2 | 96,344 um2 (bounding box) | sign-off goals |
| Top's pins against release 1.6 | 0 pins moved, resized or renamed; same outline and M8, M9 obstructions | | 966 pins, 0 moved, resized, renamed, added or removed; outline and obstructions unchanged | `make check-top-lef` |
| Channels between partitions | at most 12 um | | spine 11.964 um, channel 11.958 um | top layout check |
| Clock trees | insertion and skew stated | 227.8 ps mean insertion at SS, 28.0 ps skew, 15.9 ps at the port registers | 404.6 ps mean arrival at SS at the top's registers, 17.0 ps skew, 7.2 ps at the port registers; partitions' pins balanced to it by the trunk | sign-off clocks |
| Hold buffers | counted | 2,177 (2,216 in release 2.0) | 7,456 (7,129) | final DEFs of the closure run |
| Climbs' far-end slew | at least 10% of the 319.8 ps limit as margin | | 279.1 ps at `u_engine2/flit_data[384]`, a margin of 40.4 ps (12.7%) | sign-off, electrical |
| Latency, clear-to-send to first descriptor | at most 13 cycles | | 7 cycles | bench `alternate` |
| Latency, acknowledgment to completion | at most 12 cycles | | 5 cycles | bench `alternate` |
| Descriptor rate of the top | one a cycle (980 per 1,000) | | 1,000 per 1,000 cycles | bench `workload` |
| Descriptor rate of one engine alone | one a cycle (980 per 1,000) | | 997 per 1,000 cycles, the worst 1,000 cycles of the 4/64 mix; 1,000 with four-extent transfers; 995 to 1,000 for 4 to 512 extents | bench `engine_rate`; `tests/rate/sweep.sh` (on commit 5c9340b) |
| MBIST | all 20 macros, under 20,000 cycles at 900 MHz, pass/fail per macro | | 3,102 cycles on the RTL and the routed netlist, each macro flagged alone in the fault run | `make mbist-table` |
| Scan chains | at most 400 flops, within 10% | 20 chains of 352 to 353 | 20 chains of 295 to 322, with `DONE`'s flop; all 100 traced and shifted | layout checks, scan shift simulation |
| Revision, read in `ID` | 0x05 in releases 2.0 and 2.1 | | 0x05, from the revision cells of the routed layout | `make check-revision-top` |
| Spare cells | about 1 to 2% of each level's cell area | 1.30% (62.8 um2 of the 4,809.5 um2 of standard cells at the floorplan), every point within 20.1 um of a group | 1.98% (71.6 um2 of 3,613.0 um2), 25.0 um | floorplan logs |
| Cells | plan 26,000 and 15,000 | 27,334 synthesized, 32,717 routed | 14,495 synthesized, 28,664 routed | sign-off |
| Function | bench, coverage, mutants | lines 99.8%, branches 99.5%, mutants 29/30 and 20/20 | lines 99.7%, branches 99.5%, mutants 27/30 and 20/20 | sign-off |
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** under the release bars (29 checks) | **SIGNOFF PASS** under the release bars (30 checks) | sign-off |

## Closed and open

Closed in this release:

- The single-engine rate with four-extent transfers: an open waits 16 cycles for B's write port before it holds
  admission, and one engine issues 1,000 descriptors in every 1,000 cycles with four-extent transfers, at least 995
  from 4 to 512 extents (`runs/ack_merge_open_wait.rst`). The bench measures the goal on both workloads.
- The four-state X check with acknowledgments, the generation registers started known, and its fault in CI.
- The fault cases of the port budget and flat timing checks, run by `make signoff`.
- The top's own chain ports timed at the functional clock in the routed repair, as in sign-off.
- Nine statements of the interface and integration notes made exact.
- The metal-only stage on the new base: its refusal of a cell change, and the scratch spare-gate changes of both
  levels, whose sign-off of frozen layers, timing and routing passed (`make check-metal-fault`,
  `make metal-demo-top metal-demo-engine`, on the working build, whose layouts equal the release closure run's).
- The whole release: `make signoff` under the release bars, 27 of 27 items, on commit 41f789c
  (`runs/closure_2_1.rst`), which tag `v2.1` names.

Closed in release 2.0 and kept: the 900 MHz grade at both levels with no register stage, so latencies, rates and
credits are those of release 1.6 (`runs/speed_grade_2_0.rst`, and `runs/period_1111_study.rst` for what limits a
1 GHz grade); the clock period of every func, mbist and flow constraint file and of synthesis, held by a check of
the project's own and a sign-off goal (design review, P1); `MBIST_RESULT.DONE` as a register of the RTL and
revision 0x05; the top's LEF abstract equal to release 1.6's in pins, outline and M8 and M9 obstructions, so the
top drops into release 1.6's place on the chip.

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
- Thin margin of the release closure run: flat timing's hold is +4.2 ps at FF, at the top's own scan inputs.
- An open can wait its full 16 cycles under workloads that reserve B on more acknowledgments (several descriptors
  an extent, a lone extent in its pair, failed writes), which delays the engine's next header by as much. No run
  measures that delay.
- The revision stays 0x05, because this release changes no RTL beyond the merge's open wait, so `ID` reads the
  same in releases 2.0 and 2.1.

Open: no target of the grade is missed, and `signoff/pending` has no row. Four mutants survive at the two levels,
each reasoned in the verification plan (Surviving mutants). Weaknesses that no check covers are listed in the
verification plan (Not checked) and the integration notes (Not checked).

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | the specification (`spec.rst` and `spec/`), the interface, the verification plan, the review table, integration notes |
| `rtl/` | SystemVerilog of both levels, one module per file, and the SRAM models in `rtl/macro/` |
| `tb/`, `model/` | the top-level testbench and its reference model |
| `tests/` | the partition's unit bench, the scan shift bench, the single-engine rate sweep (`tests/rate/`), inputs of the project's own checks (`tests/cases/`) |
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
| `make ci` | the test command, 21 min 31 s of steps on a clean clone of commit 14bb2cf with an empty HOME, beside layout and sign-off runs (20 of 20 steps passed): the clock period check and its fault, function, coverage and mutants at both levels, the partition's unit bench, the single-engine rate sweep over 84 transfer sizes and delays, the four-state X check and its fault with the generations unknown, the partition to its hand-off views with its checks, equivalence, scan shift, early sign-off of both levels, and the faults of the layout, outline, scan shift and MBIST table checks |
| `make signoff` | both levels from RTL to GDS, the period check and its faults, the whole sign-off of the partition and of the top (under the release bars with `SIGNOFF_RELEASE=1`), flat timing, the port budget check, the fault cases of both, scan shift, layout targets, revision, SLVT share, SRAM setup slack, the MBIST table, the power breakdown, the hand-off views and the comparison of the top's LEF with release 1.6's, one line an item (174 minutes on commit 41f789c) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of each mode for both levels (see the integration notes) |
| `make views-engine`, `make gds-top` | the partition, then the top, from RTL to GDS (the top's flow reads the partition's budget views, `make budget-views-engine`) |
| `make flat-timing`, `make port-budgets` | timing across both levels with extracted parasitics in every mode at SS and FF, and the partition's budgets at each placement |
| `make period-study` | setup at a shorter clock (`PERIOD_STUDY`, 1,111 and 1,000 ps) by class of path on the sign-off runs of both levels |
| `make model` | the protocol models (needs the Debian package rumur; outside CI) |
| `make metal-top`, `make metal-rtl metal-synth` | a metal-only change of the top on the base's routed database (`METAL_TOP_CHANGES`, none by default), and a copy of the RTL with its patch (`METAL_PATCH`) and its synthesis |
| `make metal-demo-top`, `make metal-demo-engine` | scratch changes that put a spare gate into a live net, with a sign-off configuration of their own (never released) |
| `make power-breakdown` | power by kind, unit and cell class and each macro's enable duty, from the whole sign-off runs, with the macros' stated power scaled to the clock |
| `signoff run signoff/rte_engine.toml`, `signoff run signoff/rte_top.toml` | the whole sign-off of the partition and of the top |
