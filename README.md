# Bowenite-RTE

Bowenite-RTE is the rendezvous translation engine of a 400G HPC NIC. It takes clear-to-send messages, whose
compressed extent lists describe a receive buffer in physical memory, and turns them into write descriptors of at
most 4 KiB for the transmit packetizer. It counts the acknowledgments that come back against each extent and
reports every finished transfer to the host queue manager. The block is built in ASAP7 for one 800 MHz clock,
with memory BIST and scan, as a top level `rte_top` that holds four placements of one hardened partition
`rte_engine`, with five SRAM macros in each partition. The NIC carries one block for each of its two ports.

<img src="doc/rte_top_layout.png" alt="Routed top level" width="240">

**Status: signed off.** The closure run of `make signoff` on commit 62096ee, from an empty build folder, built
the base release, then its metal-only change, and gave SIGNOFF PASS at `rte_engine` and at the changed `rte_top`
(`signoff/rte_top_metal.toml`), and every one of the project's own checks passed, the port budget check with all
192 of its lines (`runs/closure_1_4.rst`).

**Release 1.4** is the design of commit 62096ee, tagged `v1.4` on the commit that records it. It is release 1.3
with one metal-only change of `rte_top`: the revision, the low byte of `ID`, goes from 0x01 to 0x02, so `ID`
reads 0x52544502. Two lines of a change list (`eco/revision_02/changes.eco`) move the loads of two revision bits
to the other tie cell of their pairs, on the base's routed database, and a one-line patch of the package makes
the same change in a copy of the RTL, which equivalence and the bench use. The sign-off's frozen check compares
the changed top with the base's routed DEF: 0 changes of the base layers, pin shapes and outline, 0 cells added,
removed, resized or moved, and 4 nets rerouted. The partitions are those of release 1.3: their DEF is byte for
byte the same, and their GDS differs only in the dates that the GDS writer stamps (see Closed and open). In the
working build at commit 9a69a0d, whose only change after 62096ee is the top's hand-off views, `signoff run
signoff/rte_engine.toml --release` printed `SIGNOFF PASS rte_engine: 29 passed` (frozen, antenna, rebuilt, levels and faults
not applicable) and `signoff run signoff/rte_top_metal.toml --release` printed `SIGNOFF PASS rte_top_metal: 31 passed` (antenna, rebuilt and faults not applicable).

Release 1.3 is commit 0fb203a (tag `v1.3`), the base for metal-only changes, with the spare and revision cells.
Release 1.2 is commit 4b5df7c (tag `v1.2`), release 1.1 commit 7042202 (tag `v1.1`) and release 1.0 commit
9f7a5a7 (tag `v1.0`).

## Targets and results

Every figure comes from the closure run on commit 62096ee unless the last column names another run. "Sign-off"
is the whole `signoff run` of that level within the closure run, for the top that of its metal-only change.
Figures that rest on the SRAM macros' typical-only timing view are estimates.

| Target | Specification | Partition `rte_engine` | Top `rte_top` | Run |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | slack >= 0 at 1.25 ns (func, mbist) and 10 ns (shift) | +52.5 ps (func, mbist), +4,770 ps (shift) | +88.2 ps (func, mbist), +6,838 ps (shift) | sign-off |
| Hold at SS and FF, 10 ps uncertainty | slack >= 0 | +7.1 ps (FF) | +16.0 ps (FF) | sign-off |
| Flat timing across both levels, extracted, all three modes | slack >= 0 | setup +60.8 ps (SS), hold +7.1 ps (FF); across partition edges +182.5 and +57.5 ps | | `make flat-timing` (`runs/top_flat_timing.rst`) |
| I/O budgets: cts 500, ack 550, desc 650, cpl 600 ps | as locked | partition budgets from the floorplan, met at all four placements: 192 of 192 lines, worst margin +109.9 ps setup, +35.8 ps hold (integration notes, Port budgets of rte_engine) | all met | sign-off; `make port-budgets` (`runs/port_budgets.rst`) |
| Utilization of each partition | 54%, fixing the outline at freeze | 53.7% of the frozen 105.03 x 126.09 um die, spare cells included | | sign-off, layout check |
| Die area (frozen outline) | at most 13,244 and 96,345 um2 | 13,243 um2 | 96,344 um2 (bounding box) | sign-off goals |
| Channels between partitions | at most 12 um | | spine 11.964 um, channel 11.958 um | top layout check |
| SLVT share | at most 25% of cells at each level | 5.5% of 33,389 routed cells | 8.4% of 30,376 routed cells | `make check-vt-engine`, `check-vt-metal` |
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
| Revision, read in `ID` | set by a metal-only change | | 0x02, from the revision cells of the changed layout | `make check-revision-metal` |
| Spare cells | about 1 to 2% of each level's cell area, every point within about 25 um of a group | 0.8% (43.6 um2), 20.1 um (`runs/spare_cells.rst`) | 1.5% (71.6 um2), 25.0 um | floorplan logs |
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** (28 checks) | **SIGNOFF PASS** (29 checks) | sign-off |

## Closed and open

Closed in this release:

- A metal-only stage (specification, Metal-only changes; integration notes, Metal-only changes): a change list of
  cuts and connections on the base's routed database, the touched nets routed again, every cell compared with
  the base, and a list that would add, remove, resize or move a cell refused (`make check-metal-fault`). Scratch
  changes put a spare NAND2 and inverter into a live enable at each level and passed frozen, timing and routing
  (`runs/metal_changes.rst`); they are not part of the release.
- The first metal-only change, revision 0x02, signed off with its own configuration and a frozen table whose
  start is the base's routed DEF, rebuilt by `make` from committed files.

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

- The budget views equal the budget at the view session's reference point (0 ps clock and data transitions,
  the constraints' 4 fF load) and follow the partition's own dependence on transition and load away from it, so
  at the top's real transitions and loads they differ from the budget by that dependence. The port budget
  check, which reads the real netlists, is what shows that the budgets hold. `scan_en` and `test_mode`, which
  the functional constraints hold at 0, keep the partition's own timing in the views, since their budgets
  apply in `shift` only.
- The partition's spare cells take 0.8% of its routed cell area, under the 1% that the plan started from:
  groups of four flops, or of three rows, left the routed partition at 54.1 to 54.5% of its frozen core
  (`runs/spare_cells.rst`). A later change of the partition's layout can move its utilization by half a point.
- The GDS files are stamped with the time they are written, so two builds of one DEF differ in those dates alone.
  The partition's GDS of the closure runs of releases 1.3 and 1.4 was compared record by record with the dates
  zeroed, once, by a reading outside the project's checks, and was the same; its DEF is the same byte for byte.
- The top's scan shift simulation runs on the base's netlist, whose chains the revision change does not touch.
  No change has yet used a spare flop, so its clock connection to a leaf of the register tree and the
  equivalence of a register that takes a spare's name rest on the specification alone.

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
| `make ci` | the test command, 12 min 18 s on a clean clone of commit 62096ee with an empty HOME while the closure run shared the machine (16 steps): function, coverage and mutants at both levels, the partition's unit bench, the four-state X check, the partition to its hand-off views with its checks, equivalence, scan shift, early sign-off of both levels, and the faults that the project's own checks must reject |
| `make signoff` | both levels from RTL to GDS, the top's metal-only change, the whole sign-off of the partition and of the changed top, flat timing, scan shift, layout targets, SLVT share, SRAM setup slack, the MBIST table and the port budget check, one line an item (96 minutes on commit 62096ee, with the test command run beside it) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of each mode for both levels (see the integration notes) |
| `make views-engine`, `make gds-top` | the partition, then the top, from RTL to GDS (the top's flow reads the partition's budget views, `make budget-views-engine`) |
| `make flat-timing` | timing across both levels with extracted parasitics, in every mode at SS and FF |
| `make model` | the protocol models (needs the Debian package rumur; outside CI) |
| `make metal-top`, `make metal-rtl metal-synth` | the top's metal-only change on the base's routed database, and the patched copy of the RTL with its synthesis |
| `make metal-demo-top`, `make metal-demo-engine` | scratch changes that put a spare gate into a live net, with a sign-off configuration of their own (never released) |
| `signoff run signoff/rte_engine.toml`, `signoff run signoff/rte_top_metal.toml` | the whole sign-off of the partition and of the released top (`signoff/rte_top.toml` signs off the base) |
