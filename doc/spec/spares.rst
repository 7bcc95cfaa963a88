Spare and revision cells
------------------------

Both levels carry spare cells in their base layers, so that a fault found after the base masks are made can be
mended by a change of the metal and via layers alone. The block identifier's low byte comes from revision cells
that such a change can set.

Spare groups
~~~~~~~~~~~~

A group holds the cells that late fixes most often need. A missing term of an enable or a select takes a NAND,
NOR, AOI or OAI gate, and a wrong polarity an inverter. A long or slow net takes a buffer, of one of two drives.
A missing pipeline stage or state bit takes a flop, of the design's own scan flavour (``SDFHx1``). A parity or
compare fix takes the XOR gate, and a two-input multiplexer the AOI22 gate with two inverters, one for the select
and one for the output. A tie-high cell gives a change a constant 1. All cells are RVT, the flavour of most of
the logic, since a metal-only change cannot alter a cell's threshold voltage. Groups of the top's channel and
spine, where no register of the top stands and no leaf net of its clock tree runs, hold buffers in place of
flops.

.. list-table:: Contents of a group
   :header-rows: 1

   * - Cell
     - ``rte_engine``
     - ``rte_top``, south strip and north region
     - ``rte_top``, channel and spine
   * - ``SDFHx1`` scan flop
     - 2
     - 2
     - 0
   * - ``NAND2x1``, ``NOR2x1``, ``INVx2``
     - 3, 3, 4
     - 2 each
     - 2 each
   * - ``BUFx2``, ``BUFx4f``
     - 2 each
     - 1 each
     - 2 each
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``XOR2x2``, ``TIEHIx1``
     - 2, 2, 1, 1, 1
     - 1 each
     - 1 each
   * - ``TIELOx1``, one leading each row
     - 1
     - 2
     - 2
   * - cells, rows
     - 24 in 1 row
     - 17 in 2 rows
     - 17 in 2 rows

Every input of a row's cells is held low by the tie-low cell that leads the row, and every output is open. This
includes each spare flop's clock, data, scan data and scan enable pins. ASAP7's scan flops have no reset pin and
only an inverted output (``QN``), so a spare flop has no reset to tie. A stage that resets to 0, as the design's
own registers do, takes a ``NAND2`` of the data and the inverted reset on ``D`` and gives the bit on ``QN``. The
inverted reset takes one inverter of the group for all its flops, so a group makes a stage of two bits. A change that uses a spare flop connects its clock pin to a leaf net of the
register tree near the group, one that no clock gate drives. It never takes the output of a clock gate, the
macros' clock or the partitions' trunk at the top, whose arrival differs from the registers' by over 100 ps. It
leaves the flop out of the scan chains, with its scan pins on the tie, so the flop is not scan-tested, and the
change's record lists it.

.. list-table:: Groups and their grid
   :header-rows: 1

   * - Level
     - Groups
     - Grid
   * - ``rte_engine``
     - 16
     - 4 x 4 over the core, 25.7 um apart east to west and 31.0 um south to north
   * - ``rte_top``
     - 38
     - south strip and channel six each, 37 um apart, at mid-height; spine three between the south strip and the
       channel and three between the channel and the north region, 42 um apart; north region 5 x 4, 33.3 um
       apart east to west and 36.2 um south to north. The channel and spine take 12 groups of buffers and gates,
       the south strip and north region 26 groups with flops.

A group's cells are placed side by side, in one row in the partition and in two consecutive rows at the top, in
the free window nearest the grid point that a search within 20 um finds. In the partition the grid points of the second column fall on the macro column, so
those four groups stand beside it, the middle two west of it and the outer two at its south and north ends. The groups are placed once the rows, taps and power grid stand and before
global placement, at fixed sites. Cells and tie nets are kept from every repair, so that placement, repair,
buffering, the clock tree and fill leave them where they are. Spare flops are left out of the scan chains and out
of the cells by unit, and spare cells count in utilization.

.. list-table:: Spare cells at the floorplan, after the scan swap, from the floorplan logs of release 1.5
   :header-rows: 1

   * - Level
     - Cells
     - Area (um²)
     - Share of the cell area at the floorplan
     - Farthest point of a row from a group
   * - ``rte_engine``
     - 496
     - 62.8
     - 1.32% of 4,758 um²
     - 20.1 um
   * - ``rte_top``
     - 646
     - 71.6
     - 1.69% of 4,238 um²
     - 25.0 um

In the partition the spares come to 1.2% of the routed cell area. In releases 1.3 and 1.4 they were 0.8%, since
groups of four flops left the routed partition above 54% of its frozen core (run record Spare cells in the
partition). Release 1.5 stitches the scan chains after the clock tree, which takes the hold buffers that drive a
scan input from 912 to 87, and gates most registers, so the routed partition stands at 52.2% and each group keeps
four flops in one row again. At the top they come to about 1.5%.

A spare cell is named ``spare_GROUP_CELL_N``, such as ``spare_g12_nand2_3`` in the partition or ``spare_n21_sdff_1``
at the top, the tie cell of row *R* ``spare_GROUP_tie_R`` and its net ``spare_GROUP_low_R``. The partition's groups are ``gRC`` by row and column
from the south-west. The top's are ``s0C`` in the south strip and ``c0C`` in the channel from the west, ``lR0``
and ``uR0`` in the spine below and above the channel from the south, and ``nRC`` in the north region.

Revision cells
~~~~~~~~~~~~~~

``ID`` reads ``0x525445`` in its upper 24 bits and the revision in its low byte. The revision comes from
``rte_revision`` in the configuration unit, which holds a pair of tie cells for each bit, ``TIEHIx1`` and
``TIELOx1`` (``u_config.u_revision.g_bit[K].u_high`` and ``.u_low``). The read multiplexer takes bit *K* from
the tie of its value, and the other tie of the pair has its output open. Both cells and their nets are kept from
synthesis through layout. After global placement the 16 cells are fixed side by side in one row of the north
region, beside the configuration unit's registers, with the two ties of each bit next to each other. A
metal-only change sets bit *K* to the other value by moving the loads of its net to the other tie's output. Release
1.3 had revision 0x01 and release 1.4 set 0x02 by such a change. Release 1.5 changes every layer, so its
revision, 0x03, is set in the package and the base's revision cells. Release 1.6 sets 0x04 on the base of
release 1.5 by a metal-only change, which moves the loads of bits 0 and 1 to their tie-low cells and those of
bit 2 to its tie-high cell.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change starts from the base release's routed database of its level and a change list, a text file
of one edit a line. ``cut INST/PIN`` takes a pin off its net, ``connect INST/PIN NET`` puts a free pin on a net,
or on the net of another pin where the second name is a pin, ``loads NET OTHER`` moves every load of a net to
another net, and ``net NAME`` makes a new net. The stage reads and checks the whole list before it edits
anything, and it refuses every edit that would add, remove, resize, move or swap a cell. It clears the
protection of the cells and nets that it edits and sets it again afterwards. It then destroys the wires of every
touched net, routes them again over the base's other wires, which the router may nudge, and checks the routing
and the wiring. Last it compares every cell, its master, place, orientation and status, with the base and fails
on any difference. Extraction, the reports of every mode and the GDS follow as for the base.

The change is also made in the RTL, as a patch that the build applies to a copy of the sources. Equivalence
compares the changed netlist with the synthesis of the patched copy, and the sign-off of the changed level holds
a frozen table whose start is the base's routed DEF, with the base layers, the pin shapes and the outline kept.

Release 1.6
~~~~~~~~~~~

Release 1.6 changes the metal and via layers of ``rte_top`` alone, on the routed top of release 1.5, and keeps
``rte_engine`` as released in 1.5. Its change list, RTL patch and register map stand in ``eco/release_1_6``.
Besides the revision, the change adds ``DONE``, bit 20 of ``MBIST_RESULT`` (interface, Registers), from spare
group ``n03``, which stands among the configuration unit's registers.

.. list-table:: Cells and nets of the change
   :header-rows: 1

   * - Cell
     - Inputs
     - Output
   * - ``spare_n03_inv_0``
     - the reset, on the output of ``load_slew21873``, the buffer that drives the result register's reset terms
     - ``eco_done_reset_n``, the inverted reset
   * - ``spare_n03_sdff_0``
     - clock ``clknet_leaf_25_clk``, data ``eco_done_d``, scan pins on the group's tie
     - ``eco_done`` on ``QN``, the bit
   * - ``spare_n03_inv_1``
     - ``eco_done``
     - ``eco_done_n``
   * - ``spare_n03_nand2_0``
     - ``eco_done_n``, and the inverted load-or-reset of the result register (output of ``_20475_``)
     - ``eco_done_next_or``, the bit or the load
   * - ``spare_n03_nand2_1``
     - ``eco_done_next_or``, ``eco_done_reset_n``
     - ``eco_done_d``
   * - ``spare_n03_oai21_0``
     - ``A1`` the select of bit 19's result term (output of ``_20005_``, low only when a read of ``MBIST_RESULT``
       is answered), ``A2`` ``eco_done_n``, ``B`` the inverted read value of bit 20 (output of ``_20075_``)
     - ``eco_response_20``, the data pin of ``u_config.response[20]``, in place of the inverter ``_20076_``

The flop holds the complement of the bit, and ``QN`` gives ``(DONE | load) & ~reset`` after each edge, a
synchronous reset to 0 as the design's own registers have. The load is the result register's load, so ``DONE``
is set exactly when the flags are taken. Its clock is the leaf net of the register tree that clocks the finish
register ``u_config.mbist_finished``. No clock gate drives that net, and the flop's arrival lies within 5 ps of
the registers that launch into it and capture from it. The flop is not scan-tested, since its scan pins stay on
the tie. The chains keep their length and balance. The RTL patch adds the register
``u_config.mbist_result_done`` to ``rte_config`` and moves ``REVISION`` to 0x04, and the register map names the
spare flop after the register in the netlist that the equivalence check compares with the synthesis of the
patched RTL.

