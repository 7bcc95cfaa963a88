Top floorplan
-------------

The die of ``rte_top`` is a rectangle with its north-east corner cut away for the PCIe controller. Two rows of
two partitions fill it between a south strip, which takes the south pins and the ingress, and a north region,
which takes the egress, the configuration unit, the memory BIST controller and the north pins. A 12 um spine
runs north to south between the two columns of partitions, and a channel runs east to west between the two
rows. The sizes below follow from the routed partition's outline of 105.03 x 126.09 um, and the flow derives
them again from the partition's LEF on every run.

Die and regions
~~~~~~~~~~~~~~~

The notch is drawn into the die outline, so the die is a polygon of six vertices and no wire of the block
enters the notch. Its floor lies on the top edge of ``u_engine3``, and it takes a third of the height, so the
die height is 1.5 times the height of the two rows with the strip and the channel below them.

.. list-table:: Outline
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value (um)
   * - die width
     - two partitions and the 12 um spine, rounded down to whole sites of 0.054 um
     - 222.048
   * - south strip
     - 25 um (see below), on the 0.192 um grid common to M4 and M6, so that the partitions' east pins sit on
       tracks
     - 24.960
   * - channel
     - at most 12 um, with the north row on the same 0.192 um grid
     - 11.958
   * - notch floor
     - top of the north row, 289.098 um, rounded up to a whole row of 0.27 um
     - 289.170
   * - die height
     - 1.5 times the notch floor, rounded up to a whole row
     - 433.890
   * - notch
     - a quarter of the width in whole sites by the rest of the height
     - 55.512 x 144.720

The notch takes 0.250 of the width and 0.334 of the height. The die covers 88,310 um², of which the four
partitions take 52,973 um². The core is the die less one row at the south and north edges, so that the rails
there stay inside the die.

The south strip carries every bit of the flit and acknowledgment broadcast from the west column to the east
one, about 720 nets across its middle on M2, M4 and M6, besides the ingress itself. At 15 um, the first
figure, the global route of the placed top overflowed by 19,143 tracks in the strip, at 20 um by 1,383, and at
25 um by none. The strip is therefore 25 um tall. The channel keeps the 12 um limit, since no bus crosses it
(see Crossing buses).

.. list-table:: Regions (lower-left and upper-right corners)
   :header-rows: 1

   * - Region
     - Corners (um)
     - Holds
   * - south strip
     - (0, 0) to (222.048, 24.960)
     - ``u_ingress``, the south pins, the column drivers, six spare groups
   * - spine
     - (105.030, 24.960) to (117.018, 289.098)
     - credits, BIST bus, scan, reset, the clock trunk, repeaters and six spare groups
   * - channel
     - (0, 151.050) to (222.048, 163.008)
     - the repeaters of the south row's outputs and six spare groups
   * - north region
     - (0, 289.098) to (166.536, 433.890)
     - ``u_egress``, ``u_config`` with the revision cells, ``u_mbist``, the receivers, the north pins, 20 spare
       groups

The north region is as large as the notch makes it, 24,113 um², and its logic takes about 2,800 um² of it.

Partitions
~~~~~~~~~~

The four instances of ``rte_engine`` are found by their master and placed by name. Each partition faces the
spine with the edge that is east in R0, so that its credits, BIST bus, scan, reset and clock pins open onto
the spine and its north-edge outputs lie on the stretch nearest the spine. The east column stands flush with the
east edge of the die, less the shift that puts its mirrored M5 pins on the top's M5 tracks. The die width is
rounded down to whole sites, so that this shift leaves the spine within its 12 um (11.964 um).

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
     - Lower-left corner (um)
   * - ``u_engine0``
     - south-west
     - R0
     - (0, 24.960)
   * - ``u_engine1``
     - south-east
     - MY
     - (116.994, 24.960)
   * - ``u_engine2``
     - north-west
     - R0
     - (0, 163.008)
   * - ``u_engine3``
     - north-east
     - MY
     - (116.994, 163.008)

The partitions sit on the top's pin tracks, 0.048 um across and 0.192 um up, rather than on the row grid, since
no row of the top runs under them. Rows are cut 1 um around each partition, and the top's own cells stand only
in the four regions.

Crossing buses
~~~~~~~~~~~~~~

The partitions leave M7 to the top, and M7 runs north to south, so the north row's flit and acknowledgment
inputs climb from the south strip over the south row, and the south row's descriptor and completion outputs
climb over the north row into the north region. East to west the top can cross only in the south strip, the
channel and the north region.

A bit of the broadcast that reaches all four partitions on one net climbs over one south partition and then
crosses the channel to the other column, which the router prefers for every pin near the spine. That overfilled
the channel by 1,503 tracks beside the spine. Each such bit therefore gets one driver in the south strip under
each column, and each driver's branch climbs straight over its own south partition. Each output of the south
row gets a repeater in the channel under its climb and a receiver at the foot of the north region over it. These
cells are placed at the feet of their climbs after global placement, and they and the climbing nets are kept
from repair, since any repeater on a climb could stand only in the spine. A south-row output that the top does
not read (the two low tag bits of each descriptor and completion, which the top replaces) gets neither.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Cell
     - Place
   * - column drivers of ``flit_*`` and ``ack_*``
     - 1,128
     - ``BUFx6f``, or ``BUFx12f`` for partition pins over 6 fF
     - top rows of the south strip, under the pins they drive
   * - repeaters of the south row's ``desc_*`` and ``cpl_*``
     - 380
     - ``BUFx6f``
     - channel, over the pin that drives them
   * - receivers of the same
     - 380
     - ``BUFx6f``
     - foot of the north region, over their repeater

Placement
~~~~~~~~~

The units are fenced in their regions during global placement: ``u_ingress`` in the south strip and the other
three units in the north region. Registers are assigned by their names. Gates, which flat synthesis leaves
without their module's name, join the region that most of their neighbours and ports hold, over nets of at most
32 pins. Port buffers are added before the fences so that they join them too, and they are kept from later
steps. A fence closes its rows to every other cell, so the fences are removed once global placement is done,
and repair buffers and the legalizer may then use every row. A soft placement blockage keeps global placement
out of the spine.

Global placement is timing-driven and routability-driven at a target density of 0.60, on M2 to M7 with a
quarter of every layer's capacity kept back for detailed routing.

Pins
~~~~

Every pin lies on the die edge on a track of its layer, where release 1.6 has it. From release 2.0 the layout
flow takes each pin's layer, position and size from the abstract of release 1.6's LEF, the one that the top's LEF
is compared against, so that the chip's floorplan takes the new base unchanged. The stretches below are those of
that abstract.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Count
     - Stretch (um)
   * - south
     - M5
     - ``clk``, ``rst_n``, at the foot of the spine
     - 2
     - x 111.04 and 112.04
   * - south
     - M5
     - ``cts_*``, ``ack_*``
     - 564
     - x outside the spine's 12 um
   * - north
     - M5
     - ``desc_*``, ``cpl_*``
     - 196
     - x 0 to 166.5, west of the notch
   * - west
     - M4, M6
     - ``scan_in[39:0]``, ``scan_out[39:0]`` of the south row, and the top's chains that run in the south strip
     - 92
     - y 0.5 to 24.5
   * - west
     - M4, M6
     - ``scan_in[79:40]``, ``scan_out[79:40]`` of the north row, ``scan_en``, ``test_mode``
     - 82
     - y 151.6 to 162.5
   * - west
     - M4, M6
     - the top's chains that run in the north region
     - 28
     - y 289.6 to 433.4

In release 1.6 the top's scan pins followed the region of their chains, which the stitch decides after a first
global placement; the stitch of release 2.0 gives its chains the same regions, 14 in the north region and 6 in
the south strip, so each chain's pins stand on the west edge of its region.

Power grid
~~~~~~~~~~

The supply is fed from bumps on M9. Each partition leaves its supply on M6 straps at a 5.4 um pitch, and the
top's M7 straps cross them over every partition and join them through V6 arrays. M6 and M8 both run east to
west, so the M7 straps also carry the top's own M6 straps up to the mesh. M8 and M9 carry only the supply.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Where
     - Width (um)
     - Pitch of a VSS and VDD pair (um)
     - Centres (um)
   * - M1, M2
     - horizontal
     - rails of the top's rows
     - 0.018
     - 0.54
     - row edges
   * - M5
     - vertical
     - top's regions
     - 0.12
     - 5.4
     -
   * - M6
     - horizontal
     - top's regions
     - 0.288
     - 5.4
     -
   * - M7
     - vertical
     - whole die
     - 0.544
     - 10.8
     - VSS 2.0, VDD 2.96, then every 10.8
   * - M8
     - horizontal
     - whole die
     - 2.0
     - 8.0
     - VSS 2.27, VDD 6.27, then every 8
   * - M9
     - vertical
     - whole die
     - 2.0
     - 8.0
     - VSS 2.0, VDD 6.0, then every 8

A pair of M7 straps takes 1.6 um of every 10.8 um, which leaves 85% of the M7 tracks. The buses that climb
over the south row take 1,071 of its 3,470 M7 tracks and those over the north row 434 of 2,602. The M6 to M7
vias are cut at a pitch of 0.078 um and the M8 to M9 vias at 0.114 um, to keep within the kit's spacing
rules. The technology LEF gives M8 and M9 no resistance, so the grid step sets 0.01 kOhm per um for both, as
the sign-off analysis does.

The M8 and M9 straps are 2.0 um wide, the most that the technology allows, with 2.0 um between the two nets.
Most of the drop lies in the partitions, each of which draws about 36 mW, and the worst point is the middle of
``u_engine3``, which the notch leaves without bumps to its north and east. With 1.6 um straps at a 10 um pitch
the drop there was 2.08% of the supply, with 2.0 um straps 1.96%, and at the 8 um pitch it is 1.81% in the
closure runs on commits 7042202 and 4b5df7c, against the top's 2%.

The assumed bumps form an array of 40 um pitch for each net, each bump a 16 um pad on an M9 strap of its own
net: VDD at x = 30 + 40i, y = 20 + 40j and VSS at x = 42 + 40i, y = 40 + 40j (um), for every point whose pad
lies inside the die outline and clear of the notch. That gives 51 VDD and 44 VSS bumps, and the nearest bumps
of the two nets lie about 23 um apart. The
sign-off drop analysis feeds each strap at five points under its pad, 4 um apart, and the list of points is
written by ``flow/rte_top/bumps.tcl`` from the partition's LEF. A chip that feeds the block otherwise must check
the drop again.

Clock tree
~~~~~~~~~~

``clk`` enters on M5 at the foot of the spine, at x = 111.04 um. The top's 6,264 registers get the tree
builder's tree from the pin, of ``BUFx12`` in LVT, with the clock wires estimated on M5, which has a third of the
resistance that the platform assumes for clock wires. The tree has 205 buffers in up to seven levels, since
the north region's registers lie 290 to 430 um from the pin, and the builder gave it 6.3 ps of skew.

The four partition clock pins are held off the clock net while that tree is built, and then get a trunk of the
top's own up the middle of the spine. It starts with a ``BUFx12`` at the foot of the spine, fed from the pin
beside the tree's root, and has one ``BUFx12`` at the height of each row's clock pins, which face each other
across the spine 21.8 um above the row's south edge (y = 46.8 and 184.8 um). That buffer drives both pins of its
row and the next stretch of the trunk. The partitions' clock therefore depends on no branch of the register
tree, and repairs of that tree leave it alone.

The trunk is balanced so that each partition's registers see the clock when the top's registers do, at the slow
corner with placement estimates. Each row's pins are aimed at the mean arrival at the top's registers less the
partition's insertion delay, which is read from the partition's timing view as the midpoint of its shortest and
longest clock tree path at a clock slew of 10 ps. A row that comes later than its aim adds a ``BUFx4`` in front
of the register tree's root, and a row that comes early gets ``BUFx4`` delay buffers at its tap. With the
current views the south row took four delay buffers, the north row two and the root one.

.. list-table:: Clock arrival after routing (ps), final database of release 1.0 (commit 9f7a5a7)
   :header-rows: 1

   * - Corner
     - Insertion delay of the partition's view
     - Mean at the top's registers
     - South row's pins, their registers
     - North row's pins, their registers
   * - SS
     - 184.9
     - 353.3
     - 185.6, 370.6
     - 181.5, 366.5
   * - FF
     - 109.9
     - 213.4
     - 104.8, 214.7
     - 111.6, 221.5

The balance is made on placement estimates, where the partitions' registers came 7 to 9 ps after the top's
mean at SS. Once routed, the register tree is 8 ps faster and the trunk is not, so the partitions' registers
see the clock 13 to 17 ps after the top's mean at SS and 1 to 8 ps after it at FF. Flat timing across both
levels (see Flat timing) checks the result. The tree builder left on its own was seen to balance the partition
pins to their insertion delay too, 9 ps ahead of the top's registers at SS. The own trunk is kept for the reasons
above.

Timing and hold repair
~~~~~~~~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival, so the flow reads its constraints again once the tree stands
and before any repair. Setup and hold are repaired against the slow and the fast corner together, each with the
cell libraries and the partition's view of that corner, with a hold margin of 15 ps. The flow's constraints leave
``scan_en`` and ``test_mode`` free, so that shift paths and the scan enable tree get repaired at the functional
clock too.

Repair follows the tree, then global routing, then the routed and extracted database, where a scripted stage
mends the last misses with margins of 15 ps on setup and 12 ps on hold, which cover the difference between the
flow's extraction and sign-off's. It reroutes and extracts again after each round and undoes a round that loses.
The column drivers, repeaters and receivers of the crossing buses and the trunk's buffers are kept from every
repair.

Repair also buffers nets that run over the partitions against crosstalk, which no limit of the block asks for.
At global routing it put 8,110 buffers into 7,043 nets, and the south strip overflowed beside the spine, so
that buffering is turned off from global routing on.

Most hold buffers serve the south inputs, whose shortest input delay of 0 counts from the mean arrival, and the
scan inputs of registers that stand next to the flop before them in their chain.

Routing
~~~~~~~

Signals route on M2 to M7 and the clock on M4 to M7, with a quarter of every layer's capacity kept back at
global routing. The partitions take no top wire below M7, so the top crosses them on M7 alone. Detailed routing
runs with 6 threads and a fixed seed, and its database is extracted with the platform's rules for the reports
and the repair stage.

Fill and GDS
~~~~~~~~~~~~

Filler cells fill every row after the repair stage. The final report gives M8 and M9 the resistance of the
extraction rules (0.0084 and 0.0089 kOhm per um), without which its drop analysis stops. The GDS is written
from the final DEF with the cells' layouts and the routed partition's GDS merged into each of its four
placements. The fakeregfile macros inside the partition have no layout and are allowed to stay empty.

Scan
~~~~

The partition flow's scan swap replaces each of the top's 6,264 flops by the scan flop of the same drive and
threshold after the floorplan. After the first global placement the top's 20 chains are shared out over the
regions for the least spread of lengths, and each region's flops are cut into equal runs along a snake through
bands of 2.16 um. Each chain enters and leaves through a port buffer. The partitions' chains run from the top's
pins straight to the partitions.

.. list-table::
   :header-rows: 1

   * - Region
     - Chains
     - Ports
     - Flops in a chain
   * - north region
     - 14
     - ``scan_in[93:80]``, ``scan_out[93:80]``
     - 321
   * - south strip
     - 6
     - ``scan_in[99:94]``, ``scan_out[99:94]``
     - 295

Placed top
~~~~~~~~~~

These figures are those of the placed top at the slow corner, with estimated wires and an ideal clock, and the
partitions timed by the Liberty of their routed views.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - cells of the top, taps left out
     - 25,465 (4,220 um²)
   * - worst setup slack of the functional paths
     - 134.8 ps
   * - worst setup slack of all paths of the flow's constraints
     - 35.0 ps
   * - worst hold slack
     - 27.0 ps
   * - slew, capacitance and fanout misses
     - 0

The paths that pass straight through the top between a port and a partition pin, with no register of the top
(``scan_en``, ``test_mode`` and the partitions' scan chains), have the least time. The top's constraints give
such a port 625 ps. The partition's constraints give its ``scan_en`` and ``test_mode`` pins 625 ps too, its
``scan_in`` pins 925 ps and its ``scan_out`` pins 1,000 ps, so the top's wire between a port and a pin has only what the partition's view
leaves of the period. ``scan_en`` and
``test_mode`` are constant in ``func`` and ``mbist``, and ``shift`` runs at 10 ns, so these paths bind only
under the flow's constraints. There they missed by 17.6 ps at global routing (``scan_en`` to ``u_engine0``)
and by up to 27 ps after routing with an earlier view of the partition (``test_mode`` to ``u_engine1``).

Routed top
~~~~~~~~~~

The flow saves a database after the clock tree, global routing, detailed routing, the repair stage and the final
report, and a change restarts it at the stage that it touches. New views of the partition, told apart by their
content, restart it from the floorplan. The flow times the partitions by their budget views, the partition's
timing views with every boundary table moved to the port's budget (Bowenite-RTE integration notes, Port budgets
of rte_engine), so that the top closes its own part of each interface to the budget. These are the figures of
the final database of the layout flow on commit 4b5df7c, with the routed partition's views (105.03 x 126.09 um)
and the flow's own extraction; its timing is on the budget views.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - cells of the top, taps and fill left out
     - 28,926 (4,652 um²), 7.9% SLVT (2,271) and 8.0% LVT (2,320)
   * - worst setup slack at SS, ``func``, ``mbist`` and the flow's constraints
     - 43.7 ps
   * - worst hold slack, SS and FF
     - 28.1 and 12.1 ps
   * - global route overflow
     - 7 tracks on 7 gcell edges, each with free tracks beside it
   * - detailed route violations
     - 0

The worst setup path runs from a partition's chain output through the spine to the top's ``scan_out`` pin,
where the budget leaves the spine 375 ps: the partition's output delay of 1,000 ps less the top's own 625 ps
at its pin. The hold figures
keep the repair stage's margin of 12 ps at FF.

Sign-off times the same layout with its own extraction and the partition's real views, each mode and corner in
a session of its own. The table gives the whole sign-off of the closure run on commit 4b5df7c, whose layout the
flow figures above describe too.

.. list-table:: Sign-off figures of the routed top, closure run on commit 4b5df7c
   :header-rows: 1

   * - Quantity
     - Value
   * - worst setup slack, SS, and hold slack, FF
     - 71.0 and 13.4 ps
   * - clock latency, SS, and skew
     - 377.0 and 10.0 ps
   * - skew of the port registers (SS), clock slew at the registers (TT)
     - 5.5 and 26.9 ps
   * - power at the workload, of which the four partitions
     - 153.5 and 142.8 mW
   * - static drop, VDD and VSS
     - 1.81% and 1.60%

Flat timing
~~~~~~~~~~~

The top is signed off with the partition timed by its Liberty views, which leaves out the paths inside the
partitions and the way the top's clock meets theirs. ``flow/flat_timing.tcl`` times both levels as one design
instead, in each mode at SS and FF. It reads the final netlist of each level and links the top, then reads the
top's parasitics and the partition's parasitics once for each placement (``read_spef -path``), each at its own
corner, from the extraction of each level's sign-off run. The top's constraints of the mode apply, and each
partition's own BIST select register is held as the partition's constraints hold it, since a constant does not
pass through the register that copies the top's select. The script stops with an error when a file can't be
read, the netlist does not link, a cell has no library or a loaded net has no parasitics. It reports the worst
setup and hold slack of each mode and corner, the failing endpoints and where they lie, and the worst slack of
the paths that cross a partition's edge. ``make flat-timing`` runs it with OpenSTA.

.. list-table:: Flat timing of the routed levels, worst slack (ps), closure run on commit 4b5df7c
   :header-rows: 1

   * - Mode
     - Setup, SS
     - Hold, FF
     - Hold, FF, across partition edges
   * - ``func``
     - 32.3
     - 7.3
     - 39.6
   * - ``mbist``
     - 32.3
     - 7.3
     - 39.6
   * - ``shift``
     - 6,812.2
     - 7.3
     - 39.6

Every path meets setup and hold in every mode at both corners. The worst setup and hold paths lie inside the
partitions and keep the same slack as the partition's own sign-off, 32.3 ps and 7.3 ps (see the run record Flat
timing across both levels).
