# Bowenite-RTE

Bowenite-RTE is the rendezvous translation engine of a 400G HPC NIC. It takes clear-to-send messages, whose
compressed extent lists describe a receive buffer in physical memory, and turns them into write descriptors of at
most 4 KiB for the transmit packetizer. It counts the acknowledgments that come back against each extent and
reports every finished transfer to the host queue manager. The block is built in ASAP7 for one 800 MHz clock,
with memory BIST and scan, as a top level `rte_top` that holds four placements of one hardened partition
`rte_engine`, with five SRAM macros in each partition. The NIC carries one block for each of its two ports.

<img src="doc/rte_top_layout.png" alt="Routed top level" width="240">

**Status: signed off.** The closure run of `make signoff` on commit 8fe40e1, in a fresh clone with an empty build
folder and an empty home folder, built both levels from RTL to GDS and gave SIGNOFF PASS at `rte_engine` and at
`rte_top` under the release bars (`SIGNOFF_RELEASE=1`), and every one of the project's own checks passed, the port
budget check with all 192 of its lines (`runs/closure_1_5.rst`).

**Release 1.5** is the design of commit 8fe40e1, tagged `v1.5` on the commit that records it. It is a new base
that cuts the power at the sign-off workload from 35.8 to 18.7 mW in each partition and from 153.9 to 80.1 mW at
the top (`runs/power_breakdown.rst`):

- Each macro port's clock runs through a clock gate of its own, enabled by the port's enable, so the macros'
  clock pins, which the kit's view charges on every edge, toggle only in the cycles of a read or write.
- Hand-written clock gates hold 6,201 of the partition's 7,048 flops and 4,420 of the top's 6,269 on the enables
  that load them, the flit head register among them, so the spine broadcast holds still while no flit is valid.
- The partition's scan chains are stitched again after the clock tree along its leaf clusters, so the hold
  buffers that drive a scan input fall from 912 to 87 (2,390 hold buffers in all, against 2,625 in release 1.4),
  and its spare groups grow to 1.2% of the routed cell area.
- The revision is 0x03 in the RTL and in the revision cells, so `ID` reads 0x52544503, and the GDS of each level
  is written without dates, so that two builds of one database give the same bytes (`runs/gds_dates.rst`).

Release 1.4 is commit 62096ee (tag `v1.4`), release 1.3 with a metal-only change that set revision 0x02. Release
1.3 is commit 0fb203a (tag `v1.3`), release 1.2 commit 4b5df7c (tag `v1.2`), release 1.1 commit 7042202 (tag
`v1.1`) and release 1.0 commit 9f7a5a7 (tag `v1.0`).

## Targets and results

Every figure comes from the closure run on commit 8fe40e1 unless the last column names another run. "Sign-off"
is the whole `signoff run` of that level within the closure run. Figures that rest on the SRAM macros'
typical-only timing view, power and drop among them, are estimates.

| Target | Specification | Partition `rte_engine` | Top `rte_top` | Run |
|---|---|---|---|---|
| Power at the workload, TT | at most 28.5 mW and 123.0 mW | 18.66 mW (35.78 in release 1.4) | 80.11 mW (153.88 in release 1.4) | sign-off (`runs/power_breakdown.rst`) |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | slack >= 0 at 1.25 ns (func, mbist) and 10 ns (shift) | +30.2 ps (func, mbist), +4,748 ps (shift) | +58.8 ps (func, mbist), +6,809 ps (shift) | sign-off |
| Hold at SS and FF, 10 ps uncertainty | slack >= 0 | +8.3 ps (FF) | +16.7 ps (FF) | sign-off |
| Flat timing across both levels, extracted, all three modes | slack >= 0 | setup +43.7 ps (SS), hold +8.3 ps (FF); across partition edges +178.7 and +58.5 ps | | `make flat-timing` (`runs/top_flat_timing.rst`) |
| I/O budgets: cts 500, ack 550, desc 650, cpl 600 ps | as locked | partition budgets from the floorplan, met at all four placements: 192 of 192 lines, worst margin +71.9 ps setup, +37.5 ps hold (integration notes, Port budgets of rte_engine) | all met | sign-off; `make port-budgets` |
| Utilization of each partition | 54%, fixing the outline at freeze | 52.2% of the frozen 105.03 x 126.09 um die, spare cells included | | sign-off, layout check |
| Die area (frozen outline) | at most 13,244 and 96,345 um2 | 13,243 um2 | 96,344 um2 (bounding box) | sign-off goals |
| Channels between partitions | at most 12 um | | spine 11.964 um, channel 11.958 um | top layout check |
| SLVT share | at most 25% of cells at each level | 6.7% of 32,220 routed cells | 7.6% of 30,965 routed cells | `make check-vt-engine`, `check-vt-top` |
| Static IR drop, 1.4 / 0.9 mW per macro | 3% per rail: 1% partition, 2% top | 0.47% VDD, 0.43% VSS | 0.95% VDD, 0.83% VSS (assumed M9 bumps) | sign-off |
| Latency, clear-to-send to first descriptor | at most 13 cycles | | 7 cycles | bench `alternate` |
| Latency, acknowledgment to completion | at most 12 cycles | | 5 cycles | bench `alternate` |
| Descriptor rate of the top | one a cycle (980 per 1,000) | | 1,000 per 1,000 cycles | bench `workload` |
| Descriptor rate of one engine alone | one a cycle (980 per 1,000) | | 999 per 1,000 cycles | bench `engine_rate` |
| Extents without acknowledgment | 254 of a long transfer, as the interface states | | 254 | bench `mbist_busy` |
| MBIST | all 20 macros through their clock gates, under 20,000 cycles, pass/fail per macro on the completion port | | 3,102 cycles, each macro flagged alone; start with open contexts refused | `make mbist-table` (`runs/mbist_per_macro.rst`) |
| Scan chains | at most 400 flops, within 10% | 20 chains of 352 to 353, stitched after the tree | 20 chains of 295 to 321 (8.1%) | layout checks, scan shift simulation |
| SRAM paths, the macro clock gates' enables among them | 60 ps of setup slack | 116.8 ps, on the path out of C into the walker, the worst both into and out of the macros | | `make check-macro-slack-engine` |
| Cells | plan 26,000 and 15,000 | 26,651 synthesized, 32,220 routed, 496 of them spare | 14,342 synthesized, 30,965 routed, 646 of them spare | sign-off |
| Function | bench, coverage, mutants | lines 99.8%, branches 99.5%, mutants 29/30 and 20/20 | lines 99.7%, branches 99.5%, mutants 26/30 and 20/20 | sign-off |
| Revision, read in `ID` | 0x03 in release 1.5 | | 0x03, from the revision cells of the routed layout | `make check-revision-top` |
| Spare cells | about 1 to 2% of each level's cell area, every point within about 25 um of a group | 1.2% (62.8 um2), 20.1 um (`runs/spare_cells.rst`) | 1.5% (71.6 um2), 25.0 um | floorplan logs |
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** under the release bars | **SIGNOFF PASS** under the release bars | sign-off |

## Closed and open

Closed in this release:

- The power goals of both levels, with the breakdown of release 1.4 and of release 1.5 by kind, unit and cell
  class, each macro's enable duty, and the saving of each change, those not made among them, with their reasons
  (`runs/power_breakdown.rst`).
- Gated macro clocks, reviewed before the first release layout with them (design review, Review of the clock
  gating plan, G1 to G5), with their enables in the SRAM slack check and the MBIST table on all 20 macros.
- The partition's spare cells at 1.2% of its routed cell area, which closes the open point of release 1.3, and
  the scan chains stitched after the tree (`runs/engine_scan_restitch.rst`).
- GDS without dates, which closes the open point of release 1.4 (`runs/gds_dates.rst`).
- The metal-only stage on the new base: its scratch spare-gate changes follow the new netlists and pass frozen,
  timing and routing (`runs/metal_changes.rst`).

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
- One pool mutant survives the top-level bench, which is locked. The partition's unit bench kills it, but
  sign-off does not run that bench (verification plan, Surviving mutants).
- No change has yet used a spare flop, so its clock connection to a leaf of the register tree and the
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
| `make ci` | the test command, 16 min 49 s on a clean clone of commit 80ef310 with an empty HOME while whole sign-off runs shared the machine (16 steps): function, coverage and mutants at both levels, the partition's unit bench, the four-state X check, the partition to its hand-off views with its checks, equivalence, scan shift, early sign-off of both levels, and the faults that the project's own checks must reject |
| `make signoff` | both levels from RTL to GDS, the whole sign-off of the partition and of the top (under the release bars with `SIGNOFF_RELEASE=1`), flat timing, scan shift, layout targets, revision, SLVT share, SRAM setup slack, the MBIST table, the port budget check and the power breakdown, one line an item (84 minutes on commit 8fe40e1) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of each mode for both levels (see the integration notes) |
| `make views-engine`, `make gds-top` | the partition, then the top, from RTL to GDS (the top's flow reads the partition's budget views, `make budget-views-engine`) |
| `make flat-timing` | timing across both levels with extracted parasitics, in every mode at SS and FF |
| `make model` | the protocol models (needs the Debian package rumur; outside CI) |
| `make metal-top`, `make metal-rtl metal-synth` | a metal-only change of the top on the base's routed database (`METAL_TOP_CHANGES`), and the copy of the RTL with its patch (`METAL_PATCH`) and its synthesis |
| `make metal-demo-top`, `make metal-demo-engine` | scratch changes that put a spare gate into a live net, with a sign-off configuration of their own (never released) |
| `make power-breakdown` | power by kind, unit and cell class and each macro's enable duty, from the whole sign-off runs |
| `signoff run signoff/rte_engine.toml`, `signoff run signoff/rte_top.toml` | the whole sign-off of the partition and of the top |
