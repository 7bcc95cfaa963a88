# Bowenite-RTE

Bowenite-RTE is the rendezvous translation engine of a 400G HPC NIC. It takes clear-to-send messages, whose
compressed extent lists describe a receive buffer in physical memory, and turns them into write descriptors of at
most 4 KiB for the transmit packetizer. It counts the acknowledgments that come back against each extent and
reports every finished transfer to the host queue manager. The block is built in ASAP7 for one 800 MHz clock,
with memory BIST and scan, as a top level `rte_top` that holds four placements of one hardened partition
`rte_engine`, with five SRAM macros in each partition. The NIC carries one block for each of its two ports.

<img src="doc/rte_top_layout.png" alt="Routed top level" width="240">

**Status: signed off**, with one of the project's own checks open (port budgets, below). The closure run of
`make signoff` on commit 7042202, from an empty build folder, gave SIGNOFF PASS at `rte_engine` and at `rte_top`,
and every one of the project's own checks passed but the port budget check, which fails 4 of its 192 lines
(`runs/closure.rst`).

**Release 1.1** is the design of commit 7042202, tagged `v1.1` on the commit that records it. From that
checkout, after the closure run, `signoff run signoff/rte_engine.toml --release` printed `SIGNOFF PASS
rte_engine: 29 passed` and `signoff run signoff/rte_top.toml --release` printed `SIGNOFF PASS rte_top: 30
passed`, each with frozen, antenna, rebuilt and faults not applicable (the partition also levels). Release 1.1
differs from release 1.0 (commit 9f7a5a7, tag `v1.0`) in the partition's port budgets, now drawn from the top's
floorplan, and in the top's climb drivers; both levels were laid out again. Later commits change documents, records and
the port budget step of `make signoff` (which now runs every session after a failing one), not the RTL,
constraints, layout scripts or sign-off configurations.

## Targets and results

Every figure comes from the closure run on commit 7042202 unless the last column names another run. "Sign-off"
is the whole `signoff run` of that level within the closure run. Figures that rest on the SRAM macros'
typical-only timing view are estimates.

| Target | Specification | Partition `rte_engine` | Top `rte_top` | Run |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | slack >= 0 at 1.25 ns (func, mbist) and 10 ns (shift) | +32.3 ps (func, mbist), +4,776 ps (shift) | +62.4 ps (func, mbist), +6,812 ps (shift) | sign-off |
| Hold at SS and FF, 10 ps uncertainty | slack >= 0 | +7.3 ps (FF) | +13.5 ps (FF) | sign-off |
| Flat timing across both levels, extracted, all three modes | slack >= 0 | setup +32.3 ps (SS), hold +7.3 ps (FF); across partition edges +105.8 and +29.9 ps | | `make flat-timing` (`runs/top_flat_timing.rst`) |
| I/O budgets: cts 500, ack 550, desc 650, cpl 600 ps | as locked | partition budgets from the floorplan (integration notes, Port budgets of rte_engine) | all met | sign-off |
| Utilization of each partition | 54%, fixing the outline at freeze | 53.4% of the frozen 105.03 x 126.09 um die | | sign-off, layout check |
| Die area (frozen outline) | at most 13,244 and 96,345 um2 | 13,243 um2 | 96,344 um2 (bounding box) | sign-off goals |
| Channels between partitions | at most 12 um | | spine 11.964 um, channel 11.958 um | top layout check |
| SLVT share | at most 25% of cells at each level | 2.3% of 33,651 routed cells | 6.7% of 28,471 routed cells | `make check-vt-engine`, `check-vt-top` |
| Static IR drop, 1.4 / 0.9 mW per macro | 3% per rail: 1% partition, 2% top | 0.76% VDD, 0.70% VSS | 1.81% VDD, 1.60% VSS (assumed M9 bumps) | sign-off |
| Latency, clear-to-send to first descriptor | at most 13 cycles | | 7 cycles | bench `alternate` |
| Latency, acknowledgment to completion | at most 12 cycles | | 5 cycles | bench `alternate` |
| Descriptor rate of the top | one a cycle (980 per 1,000) | | 1,000 per 1,000 cycles | bench `workload` |
| Descriptor rate of one engine alone | one a cycle (980 per 1,000) | | 999 per 1,000 cycles | bench `engine_rate` |
| Extents without acknowledgment | 254 of a long transfer, as the interface states | | 254 | bench `mbist_busy` |
| MBIST | all 20 macros, under 20,000 cycles, pass/fail per macro on the completion port | | 3,102 cycles, each macro flagged alone; start with open contexts refused | `make mbist-table` (`runs/mbist_per_macro.rst`) |
| Scan chains | at most 400 flops, within 10% | 20 chains of 352 to 353 | 20 chains of 295 to 321 (8.1%) | layout checks, scan shift simulation |
| SRAM paths | 60 ps of setup slack | 128.3 ps into, 95.2 ps out of the macros | | `make check-macro-slack-engine` |
| Cells | plan 26,000 and 15,000 | 28,002 synthesized, 33,651 routed | 19,834 synthesized, 28,471 routed | sign-off (by unit in the specification, Cells by unit) |
| Function | bench, coverage, mutants | lines 99.8%, branches 99.8%, mutants 28/30 and 20/20 | lines 99.7%, branches 99.7%, mutants 27/30 and 20/20 | sign-off |
| Power at the workload, TT | | 35.7 mW | 153.5 mW | sign-off |
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** (29 checks) | **SIGNOFF PASS** (30 checks) | sign-off |

## Closed and open

Closed in this release:

- The partition's port budgets follow the top's floorplan instead of an even split of the period: the top keeps
  875 ps on the south inputs, 900 ps on the north outputs and 925 ps on `scan_in`, the chain ports get half the
  shift period, and no output but the chains' changes earlier than 35 ps after the mean clock arrival. The
  partition was laid out again and signed off under them (Bowenite-RTE specification, Constraints).
- A climb over the partitions is driven by `BUFx10`, since its wire and not the partition pin sets the load;
  the worst far-end slew fell from 323 ps, over the 320 ps limit, to 261 ps (`runs/top_climb_drivers.rst`).
- The port budget check runs in every mode and corner within `make signoff`, and rejects two faults, one on
  setup and one on hold (`runs/port_budgets.rst`).

Closed in release 1.0 and kept: flat timing with one corner a session, the second plan review's cases S5 and
S6, the pool capacity of 254 extents, the frozen outline as fixed figures, and stages redone when the content of
their inputs changes.

Open:

- The port budget check passes 188 of its 192 lines. The north outputs of `u_engine0` and `u_engine1` miss
  their budget at SS by 43.6 and 3.7 ps in `func` and `mbist`: the partition's part of those paths takes about
  200 ps of its 350, but the top's merge logic behind the north pins takes up to 944 ps of its 900. The top's
  layout flow times the partition by its real views, not its budgets, so it spent the time that the faster
  partition left (on release 1.0 the same part took 834 ps). Flat timing meets every one of these paths. A top
  that keeps the budgets needs its flow to read views of the partition whose boundary timing is the budget; that
  is not built (`runs/port_budgets.rst`).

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
| `make ci` | the test command, 13 min 4 s on a clean clone of commit 351418b while a whole sign-off run shared the machine (16 steps; 8 min 54 s alone on commit 2c73b2e): function, coverage and mutants at both levels, the partition's unit bench, the four-state X check, the partition to its hand-off views with its checks, equivalence, scan shift, early sign-off of both levels, and the faults that the project's own checks must reject |
| `make signoff` | both levels from RTL to GDS, both whole sign-off runs, flat timing, scan shift, layout targets, SLVT share, SRAM setup slack, the MBIST table and the port budget check, one line an item (59 minutes on commit 7042202) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of each mode for both levels (see the integration notes) |
| `make views-engine`, `make gds-top` | the partition, then the top, from RTL to GDS |
| `make flat-timing` | timing across both levels with extracted parasitics, in every mode at SS and FF |
| `make model` | the protocol models (needs the Debian package rumur; outside CI) |
| `signoff run signoff/rte_engine.toml`, `signoff run signoff/rte_top.toml` | the whole sign-off of each level |
