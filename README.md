# Bowenite-RTE

Bowenite-RTE is the rendezvous translation engine of a 400G HPC NIC. It takes clear-to-send messages, whose
compressed extent lists describe a receive buffer in physical memory, and turns them into write descriptors of at
most 4 KiB for the transmit packetizer. It counts the acknowledgments that come back against each extent and
reports every finished transfer to the host queue manager. The block is built in ASAP7 for one 800 MHz clock,
with memory BIST and scan, as a top level `rte_top` that holds four placements of one hardened partition
`rte_engine`, with five SRAM macros in each partition. The NIC carries one block for each of its two ports.

<img src="doc/rte_top_layout.png" alt="Routed top level" width="240">

**Status: signed off**, with one own check open (port budgets, below). The closure run of `make signoff` on commit 9f7a5a7, from an empty build folder, gave
SIGNOFF PASS at `rte_engine` and at `rte_top`, and every one of the project's own checks passed
(`runs/closure.rst`).

**Release 1.0** is the design of commit 9f7a5a7, tagged `v1.0` on the commit that records it. From that
checkout, after the closure run, `signoff run signoff/rte_engine.toml --release` printed `SIGNOFF PASS
rte_engine: 29 passed` and `signoff run signoff/rte_top.toml --release` printed `SIGNOFF PASS rte_top: 30
passed`, each with frozen, antenna, rebuilt and faults not applicable (the partition also levels). Later commits
change documents, records and the project's own checks only, not the RTL, constraints, flow or sign-off
configurations.

## Targets and results

Every figure comes from the closure run on commit 9f7a5a7 unless the last column names another run. "Sign-off"
is the whole `signoff run` of that level within the closure run. Figures that rest on the SRAM macros'
typical-only timing view are estimates.

| Target | Specification | Partition `rte_engine` | Top `rte_top` | Run |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | slack >= 0 at 1.25 ns (func, mbist) and 10 ns (shift) | +50.6 ps (func, mbist), +7,012 ps (shift) | +90.0 ps | sign-off |
| Hold at SS and FF, 10 ps uncertainty | slack >= 0 | +6.9 ps (FF) | +12.7 ps (FF) | sign-off |
| Flat timing across both levels, extracted, all three modes | slack >= 0 | setup +50.6 ps (SS), hold +6.9 ps (FF); across partition edges +139.3 and +33.1 ps | | `make flat-timing` (`runs/top_flat_timing.rst`) |
| I/O budgets: cts 500, ack 550, desc 650, cpl 600 ps | as locked | partition budgets 625 ps (scan_out 1,000 ps) | all met | sign-off |
| Utilization of each partition | 54%, fixing the outline at freeze | 53.1% of the frozen 105.03 x 126.09 um die | | sign-off, layout check |
| Die area (frozen outline) | at most 13,244 and 96,345 um2 | 13,243 um2 | 96,344 um2 (bounding box) | sign-off goals |
| Channels between partitions | at most 12 um | | spine 11.964 um, channel 11.958 um | top layout check |
| SLVT share | at most 25% of cells at each level | 3.8% of 33,470 routed cells | 7.4% of 28,547 routed cells | `make check-vt-engine`, `check-vt-top` |
| Static IR drop, 1.4 / 0.9 mW per macro | 3% per rail: 1% partition, 2% top | 0.76% VDD, 0.70% VSS | 1.82% VDD, 1.61% VSS (assumed M9 bumps) | sign-off |
| Latency, clear-to-send to first descriptor | at most 13 cycles | | 7 cycles | bench `alternate` |
| Latency, acknowledgment to completion | at most 12 cycles | | 5 cycles | bench `alternate` |
| Descriptor rate of the top | one a cycle (980 per 1,000) | | 1,000 per 1,000 cycles | bench `workload` |
| Descriptor rate of one engine alone | one a cycle (980 per 1,000) | | 999 per 1,000 cycles | bench `engine_rate` |
| Extents without acknowledgment | 254 of a long transfer, as the interface states | | 254 | bench `mbist_busy` |
| MBIST | all 20 macros, under 20,000 cycles, pass/fail per macro on the completion port | | 3,102 cycles, each macro flagged alone; start with open contexts refused | `make mbist-table` (`runs/mbist_per_macro.rst`) |
| Scan chains | at most 400 flops, within 10% | 20 chains of 352 to 353 | 20 chains of 295 to 321 (8.1%) | layout checks, scan shift simulation |
| SRAM paths | 60 ps of setup slack | 158.0 ps into, 98.0 ps out of the macros | | `make check-macro-slack-engine` |
| Cells | plan 26,000 and 15,000 | 28,087 synthesized, 33,470 routed | 19,834 synthesized, 28,547 routed | sign-off (by unit in the specification, Cells by unit) |
| Function | bench, coverage, mutants | lines 99.8%, branches 99.8%, mutants 28/30 and 20/20 | lines 99.7%, branches 99.7%, mutants 27/30 and 20/20 | sign-off |
| Power at the workload, TT | | 35.9 mW | 154.3 mW | sign-off |
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** (29 checks) | **SIGNOFF PASS** (30 checks) | sign-off |

## Closed and open

Closed in this release:

- Flat timing meets setup and hold at SS and FF in all three modes. The earlier 8.9 ps hold miss came from the
  flat script, which loaded both corners in one session and so timed the fast corner without parasitics
  (`runs/flat_hold_diagnosis.rst`). The script now loads one corner a session, as sign-off does, and fails when
  a clock root carries no wire.
- The second plan review's cases S5 and S6 are fixed, with their runs and table rows (`doc/design_review.rst`).
  A memory test started while contexts are open is refused and the ports reopen (`mbist_busy`), and one engine
  alone issues 999 descriptors in 1,000 cycles (`engine_rate`). Both are RTL changes after freeze, stated in the
  specification's RTL freeze section; the outline did not change.
- The interface gives the pool's capacity, 254 extents of a long transfer without acknowledgment, and the bench
  checks it exactly; the two mutants that took a pair from the pool now fail.
- The frozen outline is held as fixed figures in both floorplan scripts.
- `make signoff` rebuilds both levels and judges the assembled design; stages are redone when the content of
  their inputs changes, not their dates.

Open:

- The partition's port budgets, an even split of the period between the top and the partition, do not hold at
  every placement: in `func` the top takes up to 140 ps more than its half on the south inputs and 232 ps on
  `scan_in`, leaves up to 209 ps too little after the north outputs, and misses the hold side by up to 12.3 ps
  at some outputs (`make port-budgets`, `runs/port_budgets.rst`). Flat timing of both levels meets every one
  of these paths, so the block's timing is closed, but the budget table in the integration notes is not a
  contract that each side keeps. Drawing the split from the floorplan needs the partition to be signed off
  again, which this release does not do. `mbist` and `shift` were not run again on the final databases.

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
| `make ci` | the test command, 8 min 54 s on a clean clone of this machine with nothing else running (16 steps, commit 2c73b2e; 15 min while a whole sign-off run shared the machine): function, coverage and mutants at both levels, the partition's unit bench, the four-state X check, the partition to its hand-off views with its checks, equivalence, scan shift, early sign-off of both levels, and the faults that the project's own checks must reject |
| `make signoff` | both levels from RTL to GDS, both whole sign-off runs, flat timing, scan shift, layout targets, SLVT share, SRAM setup slack and the MBIST table, one line an item (about 48 minutes) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of each mode for both levels (see the integration notes) |
| `make views-engine`, `make gds-top` | the partition, then the top, from RTL to GDS |
| `make flat-timing` | timing across both levels with extracted parasitics, in every mode at SS and FF |
| `make model` | the protocol models (needs the Debian package rumur; outside CI) |
| `signoff run signoff/rte_engine.toml`, `signoff run signoff/rte_top.toml` | the whole sign-off of each level |
