# Bowenite-RTE

Bowenite-RTE is the rendezvous translation engine of a 400G HPC NIC. It takes clear-to-send messages, whose
compressed extent lists describe a receive buffer in physical memory, and turns them into write descriptors of at
most 4 KiB for the transmit packetizer. It counts the acknowledgments that come back against each extent and
reports every finished transfer to the host queue manager. The block is built in ASAP7 for one 800 MHz clock,
with memory BIST and scan, as a top level `rte_top` that holds four placements of one hardened partition
`rte_engine`, with five SRAM macros in each partition. The NIC carries one block for each of its two ports.

<img src="doc/rte_top_layout.png" alt="Routed top level of release 1.6" width="240">

**Status: signed off.** The closure run of `make signoff` on commit 69c0293, in a fresh clone with an empty build
folder and an empty home folder, built the release 1.5 base of both levels from RTL to GDS, then release 1.6's
metal-only change of the top, and gave SIGNOFF PASS at `rte_engine` and at the changed `rte_top` under the release
bars (`SIGNOFF_RELEASE=1`). Every one of the project's own checks passed, the port budget check with all 192 of
its lines (`runs/closure_1_6.rst`).

**Release 1.6** is the routed top of release 1.5 with a change of its metal and via layers alone, tagged `v1.6`
on the commit that records its closure run; the partition is that of release 1.5 (`runs/metal_release_1_6.rst`):

- `MBIST_RESULT` gains `DONE` in bit 20, which reads 1 once a memory BIST run has completed since reset, so that
  software can tell a pass of all 20 macros from a register that no run has written. The bit is a spare flop of
  group `n03` beside the configuration unit, with a synchronous reset through the group's gates, and the read
  path takes it through the group's OAI21.
- The revision moves to 0x04 by the revision cells, so `ID` reads 0x52544504.
- The change adds, removes, resizes and moves no cell, keeps every base layer, pin shape and the outline, and
  reroutes 22 nets. Its netlist is proved equal to the synthesis of the patched RTL, and two wrong change lists
  are found unequal.
- The bench gives `DONE` after reset, after completed runs, after refused starts and after resets during a run,
  on the RTL and on both netlists, and takes over the pool case that kills release 1.5's surviving pool mutant.

**Release 1.5** is the design of commit 8fe40e1 (tag `v1.5`), a new base that cut the power at the sign-off
workload from 35.8 to 18.7 mW in each partition and from 153.9 to 80.1 mW at the top with gated macro clocks,
register clock gating and scan chains stitched after the tree (`runs/power_breakdown.rst`). Release 1.4 is commit
62096ee (tag `v1.4`), release 1.3 with a metal-only change that set revision 0x02. Release 1.3 is commit 0fb203a
(tag `v1.3`), release 1.2 commit 4b5df7c (tag `v1.2`), release 1.1 commit 7042202 (tag `v1.1`) and release 1.0
commit 9f7a5a7 (tag `v1.0`). The 1.5 base builds from tag `v1.5`.

## Targets and results

Every figure comes from the closure run on commit 69c0293 unless the last column names another run. The partition's
layout is that of release 1.5, and its rows equal those of the release 1.5 closure (commit 8fe40e1). "Sign-off"
is the whole `signoff run` of that level within the closure run. Figures that rest on the SRAM macros'
typical-only timing view, power and drop among them, are estimates.

| Target | Specification | Partition `rte_engine` | Top `rte_top` | Run |
|---|---|---|---|---|
| Power at the workload, TT | at most 28.5 mW and 123.0 mW | 18.66 mW (35.78 in release 1.4) | 80.11 mW (80.11 in release 1.5, 153.88 in release 1.4) | sign-off (`runs/power_breakdown.rst`) |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | slack >= 0 at 1.25 ns (func, mbist) and 10 ns (shift) | +30.2 ps (func, mbist), +4,748 ps (shift) | +57.5 ps (func, mbist), +6,808 ps (shift); +58.8 ps in release 1.5 | sign-off |
| Hold at SS and FF, 10 ps uncertainty | slack >= 0 | +8.3 ps (FF) | +16.7 ps (FF) | sign-off |
| Flat timing across both levels, extracted, all three modes | slack >= 0 | setup +44.0 ps (SS), hold +8.3 ps (FF); across partition edges +178.6 and +58.4 ps | | `make flat-timing` (`runs/top_flat_timing.rst`) |
| I/O budgets: cts 500, ack 550, desc 650, cpl 600 ps | as locked | partition budgets from the floorplan, met at all four placements: 192 of 192 lines, worst margin +71.9 ps setup, +37.3 ps hold (integration notes, Port budgets of rte_engine) | all met | sign-off; `make port-budgets` |
| Utilization of each partition | 54%, fixing the outline at freeze | 52.2% of the frozen 105.03 x 126.09 um die, spare cells included | | sign-off, layout check |
| Die area (frozen outline) | at most 13,244 and 96,345 um2 | 13,243 um2 | 96,344 um2 (bounding box) | sign-off goals |
| Channels between partitions | at most 12 um | | spine 11.964 um, channel 11.958 um | top layout check |
| SLVT share | at most 25% of cells at each level | 6.7% of 32,220 routed cells | 7.6% of 30,965 routed cells | `make check-vt-engine`, `check-vt-metal` |
| Static IR drop, 1.4 / 0.9 mW per macro | 3% per rail: 1% partition, 2% top | 0.47% VDD, 0.43% VSS | 0.95% VDD, 0.83% VSS (assumed M9 bumps) | sign-off |
| Latency, clear-to-send to first descriptor | at most 13 cycles | | 7 cycles | bench `alternate` |
| Latency, acknowledgment to completion | at most 12 cycles | | 5 cycles | bench `alternate` |
| Descriptor rate of the top | one a cycle (980 per 1,000) | | 1,000 per 1,000 cycles | bench `workload` |
| Descriptor rate of one engine alone | one a cycle (980 per 1,000) | | 999 per 1,000 cycles | bench `engine_rate` |
| Extents without acknowledgment | 254 of a long transfer, as the interface states | | 254 | bench `mbist_busy` |
| MBIST | all 20 macros through their clock gates, under 20,000 cycles, pass/fail per macro on the completion port | | 3,102 cycles, each macro flagged alone; start with open contexts refused | `make mbist-table` (`runs/mbist_per_macro.rst`) |
| Scan chains | at most 400 flops, within 10% | 20 chains of 352 to 353, stitched after the tree | 20 chains of 295 to 321 (8.1%) | layout checks, scan shift simulation |
| SRAM paths, the macro clock gates' enables among them | 60 ps of setup slack | 116.8 ps, on the path out of C into the walker, the worst both into and out of the macros | | `make check-macro-slack-engine` |
| Cells | plan 26,000 and 15,000 | 26,651 synthesized, 32,220 routed, 496 of them spare | 14,351 synthesized (patched RTL), 30,965 routed, 646 of them spare, 7 of those used by the change | sign-off |
| Function | bench, coverage, mutants | lines 99.8%, branches 99.5%, mutants 29/30 and 20/20 | lines 99.7%, branches 99.5%, mutants 27/30 and 20/20, the pool mutant of release 1.5 caught | sign-off |
| Revision, read in `ID` | 0x04 in release 1.6 | | 0x04, from the revision cells of the changed routed layout | `make check-revision-metal` |
| `MBIST_RESULT.DONE` | 0 after reset, set when a run's flags are taken, unchanged by a refused start | | as specified at RTL, on the synthesized netlist and on the changed routed netlist | bench `mbist,mbist_done`, sign-off bench and gatesim |
| Metal-only change of the top | 0 cells changed, base layers, pin shapes and outline kept | | 0 cells added, removed, resized or moved; 0, 0 and 0 changes; 22 nets rerouted; equal to the synthesis of the patched RTL | sign-off frozen; `make check-equivalence-metal` |
| Spare flop of `DONE` | setup and hold slack >= 0 in func and mbist at SS and FF | | setup +378.0 ps (SS), hold +35.5 ps (FF), skew to the registers at either end at most 4.3 ps | `make metal-flop-timing` |
| Climbs' far-end slew | within the partition pins' limit | | 298.8 ps at SS at `u_engine3/flit_data[179]` against 319.8 ps, a margin of 21.0 ps | sign-off, electrical |
| Spare cells | about 1 to 2% of each level's cell area, every point within about 25 um of a group | 1.2% (62.8 um2), 20.1 um (`runs/spare_cells.rst`) | 1.5% (71.6 um2), 25.0 um | floorplan logs |
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** under the release bars | **SIGNOFF PASS** under the release bars | sign-off |

## Closed and open

Closed in this release:

- `MBIST_RESULT.DONE` and revision 0x04 by a metal-only change of the top with a spare flop and five spare gates
  of one group, with 0 cells changed, equivalence with the synthesis of the patched RTL and its fault runs, the
  flop's timing and the nets rerouted (`runs/metal_release_1_6.rst`).
- The pool mutant that survived release 1.5 is caught by sign-off's own bench (`pool_single`), and the partition's
  unit bench keeps its run.
- The hand-off views come from the databases of the closure run, whose commit and checksums the integration
  notes give (Hand-off views). Those of release 1.5 had come from a working build.
- The climbs' worst far-end slew is recorded with its margin (21.0 ps), since a metal-only change cannot move it.

Closed in release 1.5 and kept: the power goals of both levels with their breakdown (`runs/power_breakdown.rst`),
gated macro clocks reviewed before their first layout (design review, G1 to G5), the partition's spare cells at
1.2% of its routed cell area, the scan chains stitched after the tree, and GDS without dates.

Closed in release 1.4 and kept: the metal-only stage, with a change list that would add, remove, resize or move a
cell refused (`make check-metal-fault`).

Closed in release 1.3 and kept: spare cells in both levels, the revision cells with their check, and the bench
runs that saturate the error counters and wrap a generation.

Closed in release 1.2 and kept: the top's layout flow on budget views of the partition, and the port budget
check with all 192 lines.

Closed in release 1.1 and kept: port budgets drawn from the top's floorplan, `BUFx10` drivers on the climbs over
the partitions, and the port budget check in every mode and corner within `make signoff`, with a setup and a
hold fault that it rejects.

Closed in release 1.0 and kept: flat timing with one corner a session, the second plan review's cases S5 and
S6, the pool capacity of 254 extents, the frozen outline as fixed figures, and stages redone when the content of
their inputs changes.

Open: no target. Known limits of what was checked:

- The macros' power is only what the kit's timing view states, which charges the clock pins on every edge, and
  the saving of the gated macro clocks is measured on that view.
- The budget views equal the budget at the view session's reference point (0 ps clock and data transitions,
  the constraints' 4 fF load) and follow the partition's own dependence on transition and load away from it, so
  at the top's real transitions and loads they differ from the budget by that dependence. The port budget
  check, which reads the real netlists, is what shows that the budgets hold. `scan_en` and `test_mode`, which
  the functional constraints hold at 0, keep the partition's own timing in the views, since their budgets
  apply in `shift` only.
- The flop of `DONE` is not scan-tested: its scan pins stay on the tie, so no chain passes it (integration
  notes, Metal-only changes).
- Equivalence of the changed top compares with free registers. A run with registers paired one to one ended
  without an answer, since the 51 unused spare flops have no partner.
- The climbs keep a margin of 21.0 ps of slew in release 1.6. One layout of the release 1.5 work read 322 ps
  against 320 ps, which only a new base can take up.

`signoff/pending` holds no row. Four mutants survive at the two levels, each reasoned in the verification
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
| `make ci` | the test command, 15 min 24 s on a clean clone of commit 69c0293 with an empty HOME while the closure run shared the machine (17 steps): function, coverage and mutants at both levels, the bench on the released top's RTL, the partition's unit bench, the four-state X check, the partition to its hand-off views with its checks, equivalence, scan shift, early sign-off of both levels, and the faults that the project's own checks must reject |
| `make signoff` | both levels of the release 1.5 base from RTL to GDS, release 1.6's metal-only change of the top with its equivalence and fault runs, the whole sign-off of the partition and of the changed top (under the release bars with `SIGNOFF_RELEASE=1`), the spare flop's timing, flat timing, scan shift, layout targets, revision, SLVT share, SRAM setup slack, the MBIST table, the port budget check, the power breakdown and the hand-off views, one line an item (106 minutes on commit 69c0293) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of each mode for both levels (see the integration notes) |
| `make views-engine`, `make gds-top` | the partition, then the top, from RTL to GDS (the top's flow reads the partition's budget views, `make budget-views-engine`) |
| `make flat-timing` | timing across both levels with extracted parasitics, in every mode at SS and FF |
| `make model` | the protocol models (needs the Debian package rumur; outside CI) |
| `make metal-top`, `make metal-rtl metal-synth` | the metal-only change of the top on the base's routed database (`METAL_TOP_CHANGES`, release 1.6's by default), and the copy of the RTL with its patch (`METAL_PATCH`) and its synthesis |
| `make check-equivalence-metal`, `make metal-flop-timing` | equivalence of the changed top with the synthesis of the patched RTL, and the spare flop's paths and skew |
| `make metal-demo-top`, `make metal-demo-engine` | scratch changes that put a spare gate into a live net, with a sign-off configuration of their own (never released) |
| `make power-breakdown` | power by kind, unit and cell class and each macro's enable duty, from the whole sign-off runs |
| `signoff run signoff/rte_engine.toml`, `signoff run signoff/rte_top_metal.toml` | the whole sign-off of the partition and of the released top (`signoff/rte_top.toml` signs off the 1.5 base) |
