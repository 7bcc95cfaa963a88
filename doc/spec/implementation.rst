Implementation
--------------

The partition ``rte_engine`` is laid out once and placed four times at the top, twice in R0 and twice mirrored
about the Y axis. Its floorplan is drawn in R0, with the data crossing from south to north and the spine to the
east. The sizes below are those of the netlist synthesized on 2026-12-23. The outline follows the netlist until
the RTL is frozen, and is then fixed.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The routed partition must stay at 54% utilization with its macros. Scan, the clock tree and hold and timing
repair take the synthesized cells to about 1.3 times their area, so the core is sized from that figure and not
from the synthesized area alone.

.. list-table:: Core size
   :header-rows: 1

   * - Quantity
     - Value
   * - synthesized cell area, by the cells' outlines
     - 4,287 um²
   * - macro area, three 8.36 x 33.6 um and two 8.36 x 28.0 um
     - 1,311 um²
   * - core area, (1.3 x 4,287 + 1,311) / 0.54
     - 12,749 um²
   * - core, 1.2 times as tall as wide, in whole sites (0.054 um) and rows (0.27 um)
     - 102.870 x 123.930 um
   * - die, with a margin of 1.08 um (4 rows, 20 sites) on each side for the pins and the grid's edge
     - 105.030 x 126.090 um

The netlist, with four decode lanes, has 26,945 cells of 0.159 um² on average, where the plan assumed 26,000 of
0.13 um², so the core is 20% larger than the planned 94 x 113 um. The factor that the routed partition shows is
given under Routed partition below.

Sixteen groups of spare cells stand at fixed sites on a 4 x 4 grid over the core, placed before global placement
(see Spare and revision cells). They take 62.8 um² and count in the utilization.

The macros stand in two back-to-back columns, the western one starting a third of the core width in from the
west edge of the core. The eastern column holds E0, E1 and A, mirrored (MY) so that their pins face the decode lanes and the
walker to the east. The western column holds C and B in R0, with their pins facing the acknowledgment merge,
which fills the western strip. Both columns are centred on the core height, with E0 and C at the south where
flits and acknowledgments enter. Every macro keeps an orientation of the R0 family, so that its M4 supply rails
stay horizontal.

.. list-table:: Macro places (lower-left corner in the die)
   :header-rows: 1

   * - Macro
     - Master
     - Orientation
     - x (um)
     - y (um)
   * - E0
     - ``fakeregfile_128x64``
     - MY
     - 43.816
     - 15.408
   * - E1
     - ``fakeregfile_128x64``
     - MY
     - 43.816
     - 49.008
   * - A
     - ``fakeregfile_64x64``
     - MY
     - 43.816
     - 82.608
   * - C
     - ``fakeregfile_128x64``
     - R0
     - 35.400
     - 32.208
   * - B
     - ``fakeregfile_64x64``
     - R0
     - 35.400
     - 65.808

The macros are found by master and by the level of their instance path (``u_e0``, ``u_e1``, ``u_a``, ``u_c``,
``u_b``). Their lower edges lie on multiples of 0.048 um, so that every M4 pin sits on an M4 track. Placement rows
are removed for 3.0 um east and west of each macro and 1.1 um north and south. The pin edge of a 128-word macro
carries 210 signal pins in 33.6 um, one on every third M4 track, and each of them must turn down to the cells
beside it. The 3.0 um keep-out leaves 83 M3 tracks for that.

Each column is placed so that its pin edge lies midway between two M5 tracks (the tracks run at 0.012 um plus
multiples of 0.048 um). Where an M5 track runs right over a pin column, the router reaches the pins with vias
from M5, and the M4 enclosure of each via breaks the end-of-line and corner spacing rules against the end of the
macro's own M4 supply rail, which stops 0.024 um short of the pins. The western column starts on the site grid a
third of the core width in, and is moved east to the next such place. The eastern column then stands 0.056 um
east of the western one, the smallest gap that puts its pins between M5 tracks and clears the 0.018 um spacing
between the two columns' M1 to M3 obstructions. No cell fits in that gap.

Pins
~~~~

Every pin lies on the die edge, on a track of its layer. The order of the east edge follows the top's spine from
north to south. Each scan chain's input and output pins stand together at the height of the band of flops that
the chain covers.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Stretch (um from the south-west corner)
     - Pitch (um)
   * - south
     - M5
     - ``ack_valid``, ``ack_data``
     - x 2.1 to 32.4, under the merge
     - 0.62
   * - south
     - M5
     - ``flit_valid``, ``flit_data``
     - x 35.4 to 103.0, under the decode lanes
     - 0.13
   * - north
     - M5
     - ``cpl_valid``, ``cpl_data``, ``desc_valid``, ``desc_data``
     - x 65.0 to 103.0, the last 40 um before the corner at the spine
     - 0.20
   * - east
     - M4
     - ``desc_credit``, ``cpl_credit``, ``busy``, ``idle``, ``bist_*``, ``clk``, ``rst_n``, ``test_mode``,
       ``scan_en``, ``flit_credit``, ``ack_credit``, with the pairs ``scan_in[i]``, ``scan_out[i]`` spread among
       them
     - y 2.1 to 124.0
     - 1.6

Power grid
~~~~~~~~~~

The partition's supplies leave on M6 straps, which the top's M7 straps join from above. Nothing of the
partition lies above M6, and signals route on M2 to M6.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Shapes
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - horizontal
     - rails on every row edge
     - 0.018
     - 0.54 per net
   * - M5
     - vertical
     - VDD and VSS straps over the whole core, macros included, 0.072 um apart
     - 0.12
     - 4.32
   * - M6
     - horizontal
     - VDD and VSS straps, the partition's supply pins, 0.096 um apart
     - 0.288
     - 5.4

The M6 pitch of 5.4 um is the one that the top's M7 straps are spaced for. The M5 pitch of 4.32 um puts at least
one strap of each net over every 8.36 um wide macro, and vias join those straps to the macros' horizontal M4
rails. The macros' own grid keeps a 1.0 um halo.

Scan
~~~~

Every flop of the netlist is a rising-edge flop without a reset pin, since the design uses a synchronous reset.
After the floorplan each flop is replaced by the scan flop of the same drive and threshold (``SDFHx1`` to
``SDFHx3``) under the same instance name, its SE pin joins ``scan_en``, and its SI pin stays open. After a first
global placement the flops are cut into 20 bands of equal count from north to south, and each band becomes one
chain. A chain runs from ``scan_in[i]`` west along the upper half of its band and back east along the lower half
to ``scan_out[i]``, replacing the tie that holds ``scan_out[i]`` low in the RTL.

.. list-table:: Chains of the routed partition
   :header-rows: 1

   * - Quantity
     - Value
   * - flops
     - 6,944
   * - chains
     - 20
   * - flops in a chain
     - 347 to 348 (at most 400, within 10% of each other)
   * - inversion from ``scan_in`` to ``scan_out``
     - one per flop, since the scan flop has only QN, so a chain of odd length inverts
   * - ``scan_en``
     - a tree of 312 buffers and inverters in 10 levels, at most 64 loads a net

The flow constraints leave ``scan_en`` and ``test_mode`` free, so the repair steps build the scan enable tree and
time the shift paths at the functional clock.

At the top, the engines' chain ports are gated by ``scan_en`` (an AND gate on each ``scan_in`` toward an engine
and on each ``scan_out`` from it), so in operation they hold 0 and carry no path between the partitions and the
west pins. Those chains pass the top with no register, and at 1,111 ps the 625 ps of output budget at the pins
leave too little for the partition's last flop and the spine.

Constraints
~~~~~~~~~~~

Each level has one constraint file for each mode and one for the flow. The clock, its uncertainty, the derates,
the port drivers and loads are the same in all of them.

.. list-table:: Modes
   :header-rows: 1

   * - File
     - ``clk`` (ps)
     - Held by case analysis
     - Port budget (ps)
   * - ``func``
     - 1,111
     - ``scan_en`` 0, ``test_mode`` 0, the level's BIST select 0
     - see below
   * - ``mbist``
     - 1,111
     - ``scan_en`` 0, ``test_mode`` 0, the level's BIST select 1
     - see below
   * - ``shift``
     - 10,000
     - ``scan_en`` 1, ``test_mode`` 1
     - 2,500 on every port, but 5,000 on the partition's chain ports (see below)
   * - ``flow``
     - 1,111
     - nothing
     - as ``func``

Times are in ps and loads in fF. Setup uncertainty is 35 ps and hold uncertainty 10 ps. Cells and nets are
derated by 5% early and late, and the macros, which have a typical view only, by 10% on their cell delays. Every
input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF. Port delays count from the mean clock
arrival at the registers, with 0 as the least delay but on the partition's outputs (see below).

The top's flow constraints leave ``scan_en`` free and time the chain ports (from ``scan_in``, to ``scan_out``)
over nine cycles, as in shift, up to the detailed route. The engines' chain ports (``scan_in[79:0]``,
``scan_out[79:0]``) are held in ``func`` and ``mbist`` by the gates that ``scan_en`` closes, and in ``shift`` they
have 10 ns, so no mode that sign-off reads has a path that the exception serves; at the functional clock they had
read -498.6 ps in the flow and taken the repair from every other path. The top's own chains (``scan_in[99:80]``,
``scan_out[99:80]``) are timed in one cycle by ``func`` and ``mbist``, so the routed repair, which sets
``TOP_CHAINS_AT_CLOCK``, times them at the functional clock. Timed so from placement on, they left the detailed
route with shorts in the south strip. The mode constraints time all these paths with no exception. Paths from ``scan_en`` and ``test_mode`` are timed over nine
cycles in the flow as well: every mode holds both by case analysis, shift included, so sign-off times no path
from them, and the nine cycles (9,999 ps) keep their trees within the 10 ns shift clock at which the tester
changes them. At the functional clock they had read down to -176.2 ps at 4,593 endpoints in the routed top,
and the layout repair had stopped on them while five functional endpoints stayed short.

The BIST select that each level holds is its own register. In the partition it is the collar's copy of
``bist_select`` (``u_collar.select``), and at the top it is the controller's register (``u_mbist.bist_select``).
Both are found by name, and the case analysis sits on the output of the scan flop, which is QN, so the held
value is the complement of the select. The shift mode leaves both free, so that the scan paths through them keep
their hold checks. No path is declared false.

.. list-table:: Top port budgets in ``func`` and ``mbist``
   :header-rows: 1

   * - Ports
     - Input and output delay (ps)
   * - ``cts_*``
     - 500
   * - ``ack_*``
     - 550
   * - ``desc_*``
     - 650
   * - ``cpl_*``
     - 600
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 625

Every interface between the top and an engine is registered at the sending side and at the receiving side, so a
path that crosses the partition edge has one register-to-pin part and one pin-to-register part, and the two
parts share the 1,111 ps period. Each side's constraints charge the 35 ps of setup uncertainty. The split
follows the floorplan: each port group gets, as its input or output delay, the top's measured part plus about
half of what the two parts leave of the period. For release 2.0 the parts were measured on the first layouts at
1,111 ps (``make port-budgets``, and the partition's own slack at its ports): the broadcast of flits and
acknowledgments from the south strip reached the lower pair 706 ps after the mean clock arrival and the upper
pair about 755 ps after it, where the partition's own part took 272 ps; the top's merge logic behind the
descriptor and completion pins needed up to about 835 ps, where the partition's part took 220 ps. The chains'
ports, which the top gates with ``scan_en`` (Scan), carry no functional path at the top, so their budgets hold
for the partition alone.

.. list-table:: Partition port budgets in ``func`` and ``mbist``
   :header-rows: 1

   * - Ports
     - Input or output delay, max / min (ps)
     - Reason
   * - ``flit_*``, ``ack_valid``, ``ack_data`` (south)
     - 780 / 0
     - the top's broadcast from the south strip
   * - ``desc_*``, ``cpl_*`` (north)
     - 845 / -35
     - the top's merge logic ahead of its registers
   * - ``desc_credit``, ``cpl_credit``, ``bist_*`` inputs, ``rst_n``, ``scan_en``, ``test_mode`` (east)
     - 555 / 0
     - registered in the top near the spine; the even split holds
   * - ``flit_credit``, ``ack_credit``, ``idle``, ``busy``, ``bist_fail`` (east)
     - 555 / -35
     - as above
   * - ``scan_in``
     - 845 / 0
     - fed from the top's pins, whose own input budget is 625 ps, through the spine with no register
   * - ``scan_out``
     - 910 / 0
     - feeds the top's pins through the spine with no register, which keep 625 ps of output budget

Release 1.6 and earlier, at 1,250 ps, gave the top 875 ps on the south inputs, 900 ps on the north outputs,
625 ps on the east ports, 925 ps on ``scan_in`` and 1,000 ps on ``scan_out``.

The output minimum of -35 ps means that no output of the partition changes earlier than 35 ps after the mean
clock arrival at its registers. The top's capture registers at the east and north edges are clocked up to 16 ps
after that mean at FF, so with a minimum of 0 the top would miss hold on them; 35 ps keeps about half of the
partition's own hold margin on those outputs for each side. In ``shift`` every port keeps 2,500 ps, a quarter
of the period as at the top, the outputs but the chains' keep the same 35 ps of hold, and ``scan_in`` and
``scan_out`` get 5,000 ps, since the top's own scan pins take a quarter of the period and the spine lies between.

The top keeps its side of these budgets by construction: its layout flow times the partitions by budget views,
the partition's slow and fast timing views with every boundary table moved so that it gives the port's budget
(setup in the slow view, hold in the fast one), and not by the partition's real timing, which would let the
top spend whatever a faster partition leaves. ``scan_en`` and ``test_mode``, held at 0 by the functional
constraints, keep their own timing, since their budgets apply in ``shift`` only. Sign-off, flat timing and the
port budget check read the real views and netlists (Bowenite-RTE integration notes, Port budgets of
rte_engine).

Flow
~~~~

Synthesis reads the RTL, the slow-corner libraries of the three thresholds and the macros' typical view, and
keeps every register under its RTL name and polarity. It builds for a free period that gains nothing below
1,111 ps, since a build at the given clock judged the clock out of reach and relaxed every path. Its estimate of
the layout takes no clock tree latency, because port delays count from the registers' mean clock arrival: with
the estimated tree, the partition's north outputs alone set a period of 1,269 ps, and the sums of the decode and
of the merge were built as ripple chains. The layout flow
then takes the netlist through these stages, and keeps a database after each of them. A stage starts from the
database that the stage before it saved, so a change restarts the flow at the stage that it touches.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Make target
     - Steps
   * - floorplan
     - ``floorplan-engine``
     - outline, pins, macros, taps, power grid, scan swap
   * - placement
     - ``place-engine``
     - first global placement with scan stitching, timing-driven global placement, repair, detailed placement
   * - clock tree
     - ``cts-engine``
     - tree, macro clock gates, setup and hold repair at both corners, detailed placement
   * - global route
     - ``grt-engine``
     - global route, repair on global-route parasitics
   * - detailed route
     - ``route-engine``
     - detailed route, extraction
   * - ECO
     - ``eco-engine``
     - setup and hold repair on extracted wires, routed and extracted again
   * - final
     - ``final-engine``
     - fill cells, final extraction and drop analysis, GDS
   * - views
     - ``views-engine``
     - abstract, netlist, parasitics and a timing view at each corner

Setup is repaired at SS and hold at SS and FF. Every stage reads both corners, with the macros' one view in
each. The flow runs on 8 threads with its seeds fixed, so two runs of one netlist give the same layout. From the
RTL to the views it takes about two and a half minutes.

.. list-table:: Placed partition, slow corner, estimated wires, ideal clock
   :header-rows: 1

   * - Mode
     - Worst setup slack (ps)
     - Total negative slack (ps)
     - Worst slack at a macro pin (ps)
   * - ``func``
     - 48.7
     - 0
     - 114.4, ``u_a`` read data into the walker
   * - ``mbist``
     - 48.7
     - 0
     - 114.4, ``u_a`` read data into the walker
   * - ``shift``
     - 7,064
     - 0
     - 8,864

Clock tree
~~~~~~~~~~

The tree is built from the ``clk`` pin on the east edge with ``BUFx12_ASAP7_75t_L`` alone. Its wires are
estimated on M5, which has about a third of the resistance that the platform assumes for clock wires, and are
routed on M4 to M6. The 30 register clock gates (``ICGx1``), of the flit buffer, the extent queue and the
groups of Power and clock gating, are balanced with the rest of the tree.

Each macro clock pin is driven by the clock gate of its port in the macro wrapper (Power and clock gating). The
ten gates are taken off the clock net before the tree is built, because the tree builder would otherwise give
the macros a tree of their own, clocked apart from the registers. After the tree each gate is placed beside its
macro pin and fed from the net that feeds the nearest leaf buffer, so that the macro is clocked like a leaf of
the register tree. Each macro clock pin is 25 fF, so the gates are sized up to ``ICGx4_ASAP7_75t_L``. Hung on a
leaf directly, as in the first layouts, the two pins of a macro took that leaf's slew at the registers to 85 ps at
TT, over the 60 ps that sign-off allows.

.. list-table:: Clock tree, working build of commit 43e9a0a
   :header-rows: 1

   * - Quantity
     - Value
   * - buffers
     - 322 from the tree builder, 264 of them leaves, and the 10 macro clock gates
   * - levels from the pin to a register
     - up to 7
   * - latency at SS, as built on estimated wires
     - 227.9 ps at the earliest register to 305.9 ps at a macro clock pin, mean 253.9 ps

Timing repair and hold
~~~~~~~~~~~~~~~~~~~~~~

Once the tree stands, the flow's constraints are read again, so that the port budgets count from the tree's mean
arrival. Setup and hold are then repaired at both corners with a hold margin of 8 ps, and again on the
parasitics of the global route. A scan hop, where one flop's QN drives the next flop's SI directly, is shorter
than the 10 ps of hold uncertainty and the FF hold time, so the chains are stitched again on the tree's leaf
clusters before the repair (Power and clock gating, Scan chains after the clock tree), and most hold repair
then falls on functional data pins, the flit buffer's entries behind the input ports among them. The flow
reads hold within 1 ps of sign-off, so the margin covers the loss from global to detailed routing, about 2 ps,
with room to spare. A margin of 15 ps took 836 more hold buffers and 0.7 points of utilization.

Every path into or out of a macro pin must keep 60 ps of setup slack. For the repairs alone, the macros' clock
gates carry a generated clock of their own (``clk_macros``), and setup between it and ``clk`` is charged
95 ps of uncertainty, the 35 ps of the specification and 60 ps more. The gates' enables are charged the same
95 ps at the gates' clock pins. The mode constraints, and so the reports
and sign-off, time the macros on ``clk``.

.. list-table:: Repair by stage, flow's own timing of ``func``
   :header-rows: 1

   * - Stage
     - Wires
     - Setup, SS (ps)
     - Hold, SS (ps)
     - Hold, FF (ps)
     - Hold buffers added
     - Cells
   * - clock tree
     - estimated
     - 36.9
     - 23.5
     - 8.2
     - 3,234
     - 32,918
   * - global route
     - global routes
     - 28.7
     - 28.3
     - 9.1
     - 900
     - 33,818
   * - detailed route
     - extracted
     - 45.1
     - 27.3
     - 7.6
     - 0
     - 33,818

Routing
~~~~~~~

Signals are routed on M2 to M6 and clocks on M4 to M6. The global router holds back a quarter of the tracks on
every layer for the detailed router. Global routing ends with no gcell edge short of tracks, and 8 edges, on M3
to M6, use part of that reserve. Placement targets a density of 0.56. At 0.62 the extent pool's link-state
multiplexers in the western strip packed to 65% and asked for 113% of what the detailed router fills with ease.
Detailed routing closes with no violation.

ECO
~~~

The last violations are mended by an ECO stage on the routed database. It reads the flow's constraints with the
tree built, the macros' clock of the repairs and the parasitics of the detailed route. It repairs setup to a
margin of 20 ps and hold to 6 ps on extracted wires, and then routes and extracts again, undoing any round that
loses. The flow reads hold within 1 ps of sign-off and setup about 20 ps worse than sign-off, and the margins
keep that much in hand. On the netlist of 2026-12-22 the stage added 481 hold buffers and took hold at FF from
9.3 ps to 14.7 ps, at a margin of 12 ps. On the netlist of commit 7042202 the detailed route keeps 7.3 ps of hold and
23.2 ps of setup on the flow's reading, and the final database 7.3 ps and 23.1 ps.

Routed partition
~~~~~~~~~~~~~~~~

The figures of the routed partition are sign-off's, on the final DEF and GDS of the closure run on commit
7042202, unless a row says otherwise. They rest on the macros' typical-only view and are estimates where a path
touches a macro.

.. list-table:: Routed partition
   :header-rows: 1

   * - Quantity
     - Value
   * - cells, without taps and fill
     - 33,651
   * - cell area, without taps and fill
     - 5,437 um², 1.23 times the synthesized 4,423 um²
   * - utilization with the macros, without taps (flow)
     - 52.9%
   * - utilization with the macros and taps
     - 53.4%
   * - SLVT share
     - 2.3% of the cells (774), and 8.3% LVT (2,796)
   * - wire, signal nets
     - 260 mm, 380,000 vias
   * - detailed routing violations
     - 0
   * - power on the workload, TT
     - 35.7 mW, 28.2 mW of it in the macros
   * - static drop, VDD and VSS
     - 0.76% and 0.70%, against the partition's 1%

The core was sized at freeze for the cells to grow to 1.3 times their synthesized area, which would give 54%
without the taps. With the netlist of commit 7042202 the cells grew to 1.23 times, and with the taps the routed
partition stands at 53.4%, under its 54%.

.. list-table:: Worst slack of the routed partition (ps), closure run on commit 7042202
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Setup, TT
     - Setup, FF
     - Hold, SS
     - Hold, TT
     - Hold, FF
   * - ``func``
     - 32.3
     - 119.5
     - 143.3
     - 11.6
     - 11.8
     - 7.3
   * - ``mbist``
     - 32.3
     - 119.5
     - 143.3
     - 11.6
     - 11.8
     - 7.3
   * - ``shift``
     - 4,776
     - 4,840
     - 4,875
     - 11.6
     - 11.8
     - 7.3

The worst setup path runs from decode's pending total (``u_decode.pending_total``) to its remaining length
register (``u_decode.length_left``). The worst hold path at FF is a scan hop between two entries of the flit
buffer. On the flow's extraction of the same commit, every path into a macro pin keeps at least 128.3 ps at SS
(E0's read data to A's write data) and every path out of one at least 95.2 ps (A's read data to the walker's
``x_next_ready``), against the 60 ps that they must.

Cells by unit
~~~~~~~~~~~~~

The requirements planned 26,000 cells for each partition and 15,000 for the top's own logic. The synthesis of
the partition gives 28,002 cells, 8% over the plan, and the synthesis of the top gives 19,834, 32% over. The
outline was derived from the 26,945 cells of the netlist at freeze (see Partition floorplan). The present
netlist has 104 flops more, the 128 added to the pool and the 24 taken from the merge after freeze.

The figures by unit come from the synthesis of each unit alone. Each unit is synthesized as the top by the
project's synthesis script at the 1,250 ps clock, with the parameters that its enclosing module passes
(``LANES`` = 4 for ``rte_decode`` and ``rte_extent_queue``). These runs read constraints with the clock, its
uncertainty, the input driver and the output load of the level, and no port delays. Each level is synthesized
once more under its flow constraints with all of its units as black boxes, which gives the logic of the level's
own module. Flops are counted in the flat netlists by name, since each register keeps the instance path of its
unit, and each unit alone has the same count. The figures by unit come from the netlist of release 1.0, whose
partition has 28,087 cells, and the present synthesis gives 28,002 after the port budgets changed the
constraints that it reads.

.. list-table:: Partition, synthesis of each unit alone
   :header-rows: 1

   * - Unit
     - Module
     - Cells
     - Flops
     - Share of the cells
   * - ``u_pool``
     - ``rte_extent_pool``
     - 7,632
     - 1,664
     - 26.6%
   * - ``u_walker``
     - ``rte_walker``
     - 4,597
     - 524
     - 16.0%
   * - ``u_decode``
     - ``rte_decode``
     - 4,088
     - 819
     - 14.2%
   * - ``u_merge``, with its acknowledgment queue (389 cells, 201 flops)
     - ``rte_ack_merge``
     - 2,904
     - 720
     - 10.1%
   * - ``u_flit_buffer``
     - ``rte_flit_buffer``
     - 2,609
     - 1,544
     - 9.1%
   * - ``u_queue``
     - ``rte_extent_queue``
     - 2,285
     - 1,046
     - 8.0%
   * - ``u_contexts``
     - ``rte_context_table``
     - 1,973
     - 576
     - 6.9%
   * - ``u_writer``
     - ``rte_table_writer``
     - 1,251
     - 119
     - 4.4%
   * - ``u_e0``, ``u_e1``, ``u_c``, ``u_a``, ``u_b``
     - ``rte_sram_128x64`` (146 cells), ``rte_sram_64x64`` (144 cells)
     - 726
     - 0
     - 2.5%
   * - ``u_collar``
     - ``rte_bist_collar``
     - 611
     - 33
     - 2.1%
   * - the partition's own logic
     - ``rte_engine``
     - 48
     - 3
     - 0.2%
   * - sum of the units
     -
     - 28,724
     - 7,048
     - 100%
   * - flat netlist
     -
     - 28,087
     - 7,048
     -
   * - plan
     -
     - 26,000
     -
     -

.. list-table:: Top, synthesis of each unit alone
   :header-rows: 1

   * - Unit
     - Module
     - Cells
     - Flops
     - Share of the cells
   * - ``u_egress``
     - ``rte_egress``
     - 12,558
     - 3,966
     - 61.8%
   * - ``u_ingress``
     - ``rte_ingress``
     - 6,013
     - 1,775
     - 29.6%
   * - ``u_config``
     - ``rte_config``
     - 1,443
     - 455
     - 7.1%
   * - ``u_mbist``
     - ``rte_mbist``
     - 292
     - 73
     - 1.4%
   * - the top's own logic
     - ``rte_top``
     - 20
     - 0
     - 0.1%
   * - sum of the units
     -
     - 20,326
     - 6,269
     - 100%
   * - flat netlist
     -
     - 19,834
     - 6,269
     -
   * - plan
     -
     - 15,000
     -
     -

The units alone come to 637 cells (2.3%) more than the flat partition and 492 (2.5%) more than the flat top.
Synthesis maps the logic on both sides of a unit's edge together in the flat netlist, and a unit alone also
buffers and ties its ports, which accounts for 434 of the partition's 637. The flops agree exactly.

The top is mostly queues. A finer split cannot be taken from runs of the queues alone, because the egress's
queues, output stages and arbiters alone come to 23% more cells than the egress alone. The flat netlist of the
top is split instead. Each gate joins the unit whose registers its output reaches through logic, or, where it
reaches several, the unit whose registers drive it. The 673 gates that both reach and come from several units
stay shared. Taking the driving unit first gives the egress groups within 0.5% and moves about 570 cells to the
ingress's skid queues, most of them from the rest of the ingress. By unit, the split gives the egress, the
ingress, the configuration unit and the BIST controller 12,277, 5,813, 1,336 and 257 cells, 2% to 12% fewer
than each has alone.

.. list-table:: Top, flat netlist split by unit
   :header-rows: 1

   * - Group
     - Cells
     - Flops
     - Share of the cells
   * - egress receive queues, four for descriptors and five for completions and responses, four entries each
     - 8,165
     - 3,336
     - 41.2%
   * - egress output stages, the output register and two-entry queue of both output ports
     - 3,446
     - 586
     - 17.4%
   * - ingress skid queues, two entries for flits and two for acknowledgments
     - 3,219
     - 1,140
     - 16.2%
   * - configuration packet queue, four entries
     - 562
     - 268
     - 2.8%
   * - rest of the ingress (head registers, message tracking, steering, credits, reset pipeline)
     - 2,476
     - 635
     - 12.5%
   * - arbiters, configuration registers, BIST controller and the top's own logic
     - 1,293
     - 304
     - 6.5%
   * - shared by several units
     - 673
     - 0
     - 3.4%
   * - flat netlist
     - 19,834
     - 6,269
     - 100%

The queues take 15,392 cells (78%) and 5,330 of the 6,269 flops. The nine receive queues of the egress alone
take 8,165 cells, more than the 4,834 by which the top exceeds its plan.

The layout adds cells that synthesis does not see. In the final database of the top's layout flow of release
1.0 (commit 9f7a5a7) the top had 28,773 cells without taps and fill, and the broadcast to both columns (see
Crossing buses) took 1,888 of them; the table below is from that database. On commit 7042202 the whole sign-off
of ``rte_top`` counts 28,471 cells, of which 1,128 are column drivers and 760 repeaters and receivers; on commit
4b5df7c, whose layout flow times the partitions by their budget views, it counts 28,926.

.. list-table:: Top, final database of the layout flow of release 1.0, taps and fill left out
   :header-rows: 1

   * - Cells
     - Count
   * - cells of the synthesized netlist
     - 19,782 of 19,834
   * - column drivers of ``flit_*`` and ``ack_*``
     - 1,128
   * - repeaters and receivers of the south row's ``desc_*`` and ``cpl_*``
     - 760
   * - hold buffers
     - 2,883
   * - other repair buffers, for slew, load, wire length and timing
     - 3,040
   * - port buffers, the 40 of the top's scan chains included
     - 963
   * - clock tree and the partitions' clock trunk
     - 217
   * - total
     - 28,773

The routed partition has 33,651 cells without taps and fill in the whole sign-off of ``rte_engine`` in the
closure run on commit 7042202. Of these, 26,917 are cells of the synthesized netlist, 721 gates that the timing
repair remapped, 3,083 hold buffers, 1,890 other repair buffers with the scan enable tree among them, 829 port
buffers and 211 clock buffers, by the names in the partition's final database.

Hand-off views
~~~~~~~~~~~~~~

``make views-engine`` writes the views of the routed partition to ``build/flow/rte_engine/views/``, from which the
top flow takes them.

.. list-table:: Views
   :header-rows: 1

   * - File
     - Contents
   * - ``rte_engine.lef``
     - abstract, every layer that the partition uses blocked over the die, supply pins on M6
   * - ``rte_engine_ss.lib``, ``rte_engine_tt.lib``, ``rte_engine_ff.lib``
     - timing view at SS, TT and FF, libraries ``rte_engine_ss``, ``rte_engine_tt`` and ``rte_engine_ff``
   * - ``rte_engine.gds``
     - layout, the macros' cells empty
   * - ``rte_engine.v``
     - routed netlist without taps and fill
   * - ``rte_engine.spef``
     - extracted parasitics of the routed partition
   * - ``rte_engine.sdc``
     - the flow's constraints without the port drivers, from which the timing views are written

Each timing view is written in a session that loads its own corner alone, since with several corners loaded every
view takes the slow corner's clock to output. The constraints leave out the port drivers, which the top's own
cells stand for, since a driver on ``clk`` would add its delay to every arc of the view.

The top balances its clock trunk to the partition's insertion delay. The table gives the mean arrival at the
registers, which the port budgets count from, and the earliest and latest arrival at a register or macro clock
pin, all from the ``clk`` pin of the partition with derates. The latest arrival is at the clock pin of macro A.

.. list-table:: Insertion delay from the ``clk`` pin (ps)
   :header-rows: 1

   * - Corner
     - Mean
     - Earliest
     - Latest
   * - SS
     - 175.3
     - 153.3
     - 212.9
   * - TT
     - 130.4
     - 111.3
     - 159.2
   * - FF
     - 105.5
     - 87.4
     - 129.3

Checks
~~~~~~

CI synthesizes the partition, runs the flow through placement, and fails on any of these:

* a query of the flow's or a mode's constraints that matches nothing,
* an endpoint that the flow's or a mode's constraints leave unconstrained,
* a macro that is not fixed, turned out of the R0 family, outside the core, over another macro or a row, or off
  the M4 track grid,
* a supply pin that is not on VDD or VSS, or a part of either grid that is cut off from the supply pins,
* a scan chain that does not run from ``scan_in[i]`` to ``scan_out[i]``, a chain over 400 flops or more than 10%
  from the others, a flop outside the chains, or an SE pin that ``scan_en`` does not reach through buffers and
  inverters.

The placed netlist, with ``scan_en`` held low and the scan outputs taken off, is then proved equal to the RTL.

The final stage runs the chain and macro checks again on the routed database.
``make check-macro-slack-engine`` fails where a path into or out of a macro pin keeps less than 60 ps of setup
slack at SS on the final parasitics in ``func`` or ``mbist``, and ``make check-layout-engine-final`` holds the final
DEF to the floorplan and scan targets that CI checks on the placed one. Sign-off judges the rest of the routed
partition.
