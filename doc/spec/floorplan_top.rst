Top floorplan
-------------

The die of ``rte_top`` is a rectangle with its north-east corner cut away for the PCIe controller. Two rows of
two partitions fill it between a south strip, which takes the south pins and the ingress, and a north region,
which takes the egress, the configuration unit, the memory BIST controller and the north pins. A 12 um spine
runs north to south between the two columns of partitions, and a channel runs east to west between the two
rows. The sizes below follow from the partition's placed outline of 109.458 x 131.22 um, and the flow derives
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
     - two partitions and the 12 um spine, in whole sites of 0.054 um
     - 230.958
   * - south strip
     - 25 um (see below), on the 0.192 um grid common to M4 and M6, so that the partitions' east pins sit on
       tracks
     - 24.960
   * - channel
     - at most 12 um, with the north row on the same 0.192 um grid
     - 11.820
   * - notch floor
     - top of the north row, 299.220 um, rounded up to a whole row of 0.27 um
     - 299.430
   * - die height
     - 1.5 times the notch floor, rounded up to a whole row
     - 449.280
   * - notch
     - a quarter of the width in whole sites by the rest of the height
     - 57.726 x 149.850

The notch takes 0.250 of the width and 0.334 of the height. The die covers 95,115 um², of which the four
partitions take 57,452 um². The core is the die less one row at the south and north edges, so that the rails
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
     - (0, 0) to (230.958, 24.960)
     - ``u_ingress``, the south pins, the column drivers
   * - spine
     - (109.458, 24.960) to (121.494, 299.220)
     - credits, BIST bus, scan, reset, the clock trunk, and repeaters only
   * - channel
     - (0, 156.180) to (230.958, 168.000)
     - the repeaters of the south row's outputs
   * - north region
     - (0, 299.220) to (173.232, 449.280)
     - ``u_egress``, ``u_config``, ``u_mbist``, the receivers, the north pins

The north region is as large as the notch makes it, 25,995 um², and its logic takes about 2,850 um² of it.

Partitions
~~~~~~~~~~

The four instances of ``rte_engine`` are found by their master and placed by name. Each partition faces the
spine with the edge that is east in R0, so that its credits, BIST bus, scan, reset and clock pins open onto
the spine and its north-edge outputs lie on the stretch nearest the spine. The east column stands flush with the
east edge of the die, less the shift that puts its mirrored M5 pins on the top's M5 tracks.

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
     - (121.494, 24.960)
   * - ``u_engine2``
     - north-west
     - R0
     - (0, 168.000)
   * - ``u_engine3``
     - north-east
     - MY
     - (121.494, 168.000)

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
from repair, since any repeater on a climb could stand only in the spine.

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
     - 388
     - ``BUFx6f``
     - channel, over the pin that drives them
   * - receivers of the same
     - 388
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

Every pin lies on the die edge on a track of its layer.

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
     - x 115.50 and 116.46
   * - south
     - M5
     - ``cts_*``, ``ack_*``
     - 564
     - x outside the spine's 12 um
   * - north
     - M5
     - ``desc_*``, ``cpl_*``
     - 196
     - x 0 to 173.2, west of the notch
   * - west
     - M4, M6
     - ``scan_in[39:0]``, ``scan_out[39:0]`` of the south row, and the top's chains that run in the south strip
     - 92
     - y 0.5 to 24.5
   * - west
     - M4, M6
     - ``scan_in[79:40]``, ``scan_out[79:40]`` of the north row, ``scan_en``, ``test_mode``
     - 82
     - y 156.7 to 167.5
   * - west
     - M4, M6
     - the top's chains that run in the north region
     - 28
     - y 299.7 to 448.8

The top's scan pins follow the region of their chains, which the stitch decides after a first global placement.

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
     - 1.6
     - 10.0
     - VSS 2.27, VDD 7.27, then every 10
   * - M9
     - vertical
     - whole die
     - 1.6
     - 10.0
     - VSS 2.0, VDD 7.0, then every 10

A pair of M7 straps takes 1.6 um of every 10.8 um, which leaves 85% of the M7 tracks. The buses that climb
over the south row take 1,094 of its 3,600 M7 tracks and those over the north row 433 of 2,700. The M6 to M7
vias are cut at a pitch of 0.078 um and the M8 to M9 vias at 0.114 um, to keep within the kit's spacing
rules. The technology LEF gives M8 and M9 no resistance, so the grid step sets 0.01 kOhm per um for both, as
the sign-off analysis does.

The assumed bumps form an array of 40 um pitch for each net, each bump on an M9 strap of its own net:
VDD at x = 27 + 40i, y = 20 + 40j and VSS at x = 42 + 40i, y = 40 + 40j (um), for every point inside the die
outline. That gives 58 VDD and 51 VSS bumps, and the nearest bumps of the two nets lie 25 um apart. A chip that
feeds the block otherwise must check the drop again.

Clock entry
~~~~~~~~~~~

``clk`` enters on M5 at the foot of the spine, at x = 115.50 um. The trunk is to run up the spine, with taps to
the partitions' clock pins, which face the spine 21.8 um above each partition's south edge (y = 46.8 and
189.8 um), to the south strip at its foot and to the north region at its head, 300 um up. The trunk is to be
balanced to the partitions' insertion delay from their timing views. ``rst_n`` enters beside ``clk`` and feeds
the reset pipeline of the ingress.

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
partitions timed by the Liberty of their placed abstract. They are estimates.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - cells of the top, taps left out
     - 26,344 (4,350 um²)
   * - worst setup slack of the functional paths
     - 96.7 ps, ``u_ingress.reset_second_n`` to ``u_config.scratch[2]``
   * - worst setup slack of all paths of the flow's constraints
     - -21.4 ps, ``scan_en`` to the partitions
   * - total negative slack
     - -42.1 ps
   * - worst hold slack
     - 32.0 ps
   * - slew, capacitance and fanout misses
     - 0
   * - global route overflow
     - 2 tracks, the tightest gcell at 104%
   * - nets across the spine, at the middle of each row
     - 269 and 220

The functional worst path carries the top's reset from its second register in the south strip to the
configuration unit, 300 um up the spine, in one cycle. The next ones run from the south row's ``cpl_valid``
through the bypass of the empty receive queue into the completion merge.

The negative paths pass straight through the top between a port and a partition pin, with no register of the
top: ``scan_en``, ``test_mode`` and the partitions' scan chains. The top's constraints give such a port 625 ps,
the partition's give its pin 625 ps too, and the partition's view charges up to 450 ps from ``scan_en`` and
``test_mode`` and up to 580 ps to ``scan_out``, so the 120 to 300 um of the top's wire between them has no time of
its own. ``scan_en`` and ``test_mode`` are constant in ``func`` and ``mbist``, and ``shift`` runs at 10 ns, but
the scan outputs are timed in ``func`` too.
