Implementation
--------------

The partition ``rte_engine`` is laid out once and placed four times at the top, twice in R0 and twice mirrored
about the Y axis. Its floorplan is drawn in R0, with the data crossing from south to north and the spine to the
east. The sizes below are those of the netlist synthesized on 2026-12-22. The outline follows the netlist until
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
     - 4,780 um²
   * - macro area, three 8.36 x 33.6 um and two 8.36 x 28.0 um
     - 1,311 um²
   * - core area, (1.3 x 4,780 + 1,311) / 0.54
     - 13,936 um²
   * - core, 1.2 times as tall as wide, in whole sites (0.054 um) and rows (0.27 um)
     - 107.784 x 129.330 um
   * - die, with a margin of 1.08 um (4 rows, 20 sites) on each side for the pins and the grid's edge
     - 109.944 x 131.490 um

The netlist has 30,400 cells of 0.157 um² on average, where the plan assumed 26,000 of 0.13 um², so the core is
31% larger than the planned 94 x 113 um. After the scan swap the cells take 1.11 times the synthesized area, and
after placement 1.16 times, which leaves 0.14 of the factor for the clock tree and hold repair. The placed
partition is at 49.0% with its macros.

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
     - 45.350
     - 18.144
   * - E1
     - ``fakeregfile_128x64``
     - MY
     - 45.350
     - 51.744
   * - A
     - ``fakeregfile_64x64``
     - MY
     - 45.350
     - 85.344
   * - C
     - ``fakeregfile_128x64``
     - R0
     - 36.990
     - 34.944
   * - B
     - ``fakeregfile_64x64``
     - R0
     - 36.990
     - 68.544

The macros are found by master and by the level of their instance path (``u_e0``, ``u_e1``, ``u_a``, ``u_c``,
``u_b``). Their lower edges lie on multiples of 0.048 um, so that every M4 pin sits on an M4 track. Placement rows
are removed for 3.0 um east and west of each macro and 1.1 um north and south. The pin edge of a 128-word macro
carries 210 signal pins in 33.6 um, one on every third M4 track, and each of them must turn down to the cells
beside it. The 3.0 um keep-out leaves 83 M3 tracks for that. The columns abut, so no cell stands between them.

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
     - x 2.1 to 34.0, under the merge
     - 0.65
   * - south
     - M5
     - ``flit_valid``, ``flit_data``
     - x 37.0 to 107.9, under the decode lanes
     - 0.14
   * - north
     - M5
     - ``cpl_valid``, ``cpl_data``, ``desc_valid``, ``desc_data``
     - x 69.9 to 107.9, the last 40 um before the corner at the spine
     - 0.20
   * - east
     - M4
     - ``desc_credit``, ``cpl_credit``, ``busy``, ``idle``, ``bist_*``, ``clk``, ``rst_n``, ``test_mode``,
       ``scan_en``, ``flit_credit``, ``ack_credit``, with the pairs ``scan_in[i]``, ``scan_out[i]`` spread among
       them
     - y 2.1 to 129.4
     - 1.7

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

.. list-table:: Chains of the placed partition
   :header-rows: 1

   * - Quantity
     - Value
   * - flops
     - 7,342
   * - chains
     - 20
   * - flops in a chain
     - 367 to 368 (at most 400, within 10% of each other)
   * - inversion from ``scan_in`` to ``scan_out``
     - one per flop, since the scan flop has only QN, so a chain of odd length inverts
   * - ``scan_en``
     - a tree of 337 buffers in 10 levels, at most 42 loads a net

The flow constraints leave ``scan_en`` and ``test_mode`` free, so the repair steps build the scan enable tree and
time the shift paths at the functional clock.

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
     - 1,250
     - ``scan_en`` 0, ``test_mode`` 0, the level's BIST select 0
     - see below
   * - ``mbist``
     - 1,250
     - ``scan_en`` 0, ``test_mode`` 0, the level's BIST select 1
     - see below
   * - ``shift``
     - 10,000
     - ``scan_en`` 1, ``test_mode`` 1
     - 2,500 on every port
   * - ``flow``
     - 1,250
     - nothing
     - as ``func``

Times are in ps and loads in fF. Setup uncertainty is 35 ps and hold uncertainty 10 ps. Cells and nets are
derated by 5% early and late, and the macros, which have a typical view only, by 10% on their cell delays. Every
input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF. Port delays count from the mean clock
arrival at the registers, with 0 as the least delay.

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
path that crosses the partition edge has one register-to-pin part and one pin-to-register part. Each side gets
half of the 1,250 ps period, and each side's constraints charge the 35 ps of setup uncertainty, so the two parts
keep 35 ps more margin than one path needs. The partition's part is at most the width of the partition from a
pin to its register, about 110 um. The top's part is the longer one. A flit for the north pair climbs on M7 from
the south strip over a south partition and the channel, about 160 um, and a credit or BIST signal runs up to
250 um along the spine. At about 60 ps per 100 um of buffered wire that is 100 to 150 ps, which with the clock to
output of the launching register and the skew between the two clock trees fits in 625 ps. Every port of the
partition therefore gets 625 ps of input and output delay in ``func`` and ``mbist``, and 2,500 ps in ``shift``.

Flow
~~~~

Synthesis reads the RTL, the slow-corner libraries of the three thresholds and the macros' typical view, and
keeps every register under its RTL name and polarity. It builds for a free period that gains nothing below
1,250 ps, since a build at the given clock judged the clock out of reach and relaxed every path. The layout flow
then takes the netlist through floorplan, macro placement, taps, power grid, scan swap, a first global placement
with scan stitching, timing-driven global placement, repair and detailed placement, and keeps a database after
each stage. The flow runs on 8 threads with its seeds fixed, so two runs of one netlist give the same layout.

.. list-table:: Placed partition, slow corner, estimated wires, ideal clock
   :header-rows: 1

   * - Mode
     - Worst setup slack (ps)
     - Total negative slack (ps)
     - Worst slack at a macro pin (ps)
   * - ``func``
     - 21.6
     - 0
     - 89.7, ``u_a`` read data into the walker
   * - ``mbist``
     - 21.6
     - 0
     - 89.7, ``u_a`` read data into the walker
   * - ``shift``
     - 7,064
     - 0
     - 8,840

These figures rest on the macros' typical-only view and are estimates. Every path into or out of a macro pin
keeps the 60 ps that it must. The worst path of the partition runs from the flit buffer's read index through the
decode lanes' code selection and the first two levels of the gap prefix sum.

Checks
~~~~~~

CI synthesizes the partition, runs the flow through placement, and fails on any of these:

* a query of the flow's or a mode's constraints that matches nothing,
* an endpoint that the flow's or a mode's constraints leave unconstrained,
* a macro that is not fixed, turned out of the R0 family, outside the core, over another macro or a row, or off
  the M4 track grid,
* a supply pin that is not on VDD or VSS, or a part of either grid that is cut off from the supply pins,
* a scan chain that does not run from ``scan_in[i]`` to ``scan_out[i]``, a chain over 400 flops or more than 10%
  from the others, a flop outside the chains, or an SE pin that ``scan_en`` does not reach through buffers.

The placed netlist, with ``scan_en`` held low and the scan outputs taken off, is then proved equal to the RTL.
