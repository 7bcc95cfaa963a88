# Bowenite-RTE

Bowenite-RTE is the rendezvous translation engine of a 400G HPC NIC. It takes clear-to-send messages, whose
compressed extent lists describe a receive buffer in physical memory, and turns them into write descriptors of at
most 4 KiB for the transmit packetizer. It counts the acknowledgments that come back against each extent and
reports every finished transfer to the host queue manager. The block is built in ASAP7 for one 800 MHz clock,
with memory BIST and scan, as a top level `rte_top` that holds four placements of one hardened partition
`rte_engine`, with five SRAM macros in each partition.

![Routed top level](doc/rte_top_layout.png)

The design is not signed off: both levels pass their whole sign-off, but flat timing across the two levels misses hold (see Open items).
The RTL is frozen (see the specification, section RTL freeze).

## Targets and results

Figures come from the runs named in the last column, on the commit that this README was last changed in, unless
another commit is named. "Sign-off" is a whole `signoff run` of that level; runs are listed in `runs/runs.csv`.

| Target | Specification | Partition `rte_engine` | Top `rte_top` | Run |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 35 ps uncertainty, 1.25 ns | slack >= 0 in func, mbist; 10 ns in shift | +52.1 ps (func, mbist), +7,048 ps (shift) | +67.9 ps | sign-off of each level |
| Hold at SS and FF, 10 ps uncertainty | slack >= 0 | +8.4 ps (FF) | +16.9 ps (FF) | sign-off of each level |
| Flat timing across both levels, extracted | slack >= 0 | setup +90.5 ps; hold at FF -8.9 ps (func), -3.8 ps (mbist, shift) | | `make flat-timing`, open |
| I/O budgets (cts 500, ack 550, desc 650, cpl 600 ps) | as locked | partition budgets 625 ps, scan_out 1,000 ps | sdc check passes | sign-off |
| Utilization of each partition | 54% | 53.0% routed (1.26 x synthesized area) | | sign-off |
| Channels between partitions | at most 12 um | | spine 11.964 um, channel 11.958 um | top floorplan |
| SLVT share | at most 25% of cells | 3.7% | 0.4% at synthesis | flow reports |
| Static IR drop, 1.4 / 0.9 mW per macro | 3% per rail, 1% partition, 2% top | 0.76% | 1.95% (VDD), 1.70% (VSS) | sign-off |
| Latency, clear-to-send to first descriptor | at most 13 cycles | | 7 cycles | bench `latency` |
| Latency, acknowledgment to completion | at most 12 cycles | | 5 cycles | bench `latency` |
| Descriptor rate | one a cycle (980 per 1,000) | | 1,000 per 1,000 cycles | bench `workload` |
| MBIST | all 20 macros, under 20,000 cycles, pass/fail per macro | | 3,144 cycles, flags per macro, fault found | bench `mbist`, `mbist_fault` |
| Scan chains | at most 400 flops, within 10% | 20 of 347 to 348 | 14 of 321 and 6 of 295 (8.1%) | layout check, scan shift simulation |
| SRAM paths | 60 ps setup slack | at least 128 ps | | `make check-macro-slack-engine` |
| Cells | plan 26,000 and 15,000 | 26,945 synthesized (4 decode lanes; 30,807 with 8), 33,818 routed | 19,426 synthesized, 28,782 routed | synthesis, sign-off |
| Function | bench, coverage, mutants | lines 99.5%, branches 99.5%, mutants 26/30 and 20/20 | mutants 27/30 and 20/20 | sign-off, CI |
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** (setup +67.9 ps, hold +16.8 ps, IR 1.95% VDD, spine 11.964 um) | `signoff run` of each level |

The partition's whole sign-off ran on commit e817d01 and the top's on the layout of commit 2fdd92a (see `runs/engine_signoff.rst` and `runs/top_signoff.rst`); the README's figures were collected on 3e57a07. Figures that rest on the SRAM macros' typical-only timing view are estimates.

## Open items

- Flat timing across both levels misses hold at FF by 8.9 ps at partition macro pins, where the partition's own sign-off reads +17.8 ps on the same path; the partition needs more hold margin there (`runs/top_flat_timing.rst`).
- The top's last whole sign-off (PASS, `runs/top_drop_and_spine.rst`) followed the wider M8/M9 straps and the die width rounded down, which made the IR drop 1.95% and the spine 11.964 um.
- Seven mutants survive that change nothing the interface defines at the ports (`doc/verification.rst`, Surviving mutants).

Each open item has a row in `signoff/pending`.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | the specification (`spec.rst` and `spec/`), the interface, the verification plan, the review table, integration notes |
| `rtl/` | SystemVerilog of both levels, one module per file, and the SRAM models in `rtl/macro/` |
| `tb/`, `model/` | the top-level testbench and its reference model |
| `tests/` | the partition's unit bench, the scan shift bench |
| `formal/` | the protocol models, run by `make model` |
| `constraints/` | the SDC of each level and mode |
| `flow/` | flow settings and layout scripts of each level, the layout target check, flat timing |
| `signoff/` | sign-off configurations, locked limits, partition budgets, the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's synthesis, place-and-route, simulation and equivalence tools, with their versions and the step each one runs |

## Building and testing

The project needs the installed ASAP7 kit and OpenROAD-flow-scripts, the tools listed in `tools/README.rst`,
OpenROAD, KLayout, Verilator and the sign-off command `signoff`, which alone signs the design off. `build/` may be
a link to a cache folder; every result is rebuilt from committed files.

| Command | What it does |
|---|---|
| `make ci` | the test command: function, coverage and mutants at both levels, the partition's unit bench, the four-state X check, the partition through placement with its checks, equivalence, scan shift, early sign-off of both levels |
| `make views-engine` | the partition from RTL to GDS and its hand-off views |
| `make final-top` | the top from RTL to GDS, with the partition's views |
| `make flat-timing` | timing across both levels with extracted parasitics, in every mode |
| `make model` | the protocol models (needs the Debian package rumur; outside CI) |
| `signoff run signoff/rte_engine.toml` | the whole sign-off of the partition |
| `signoff run signoff/rte_top.toml` | the whole sign-off of the top |
