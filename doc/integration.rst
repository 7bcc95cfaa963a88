Integration notes
=================

Bowenite-RTE is delivered as one hard block, ``rte_top``, with four placements of the partition ``rte_engine``
inside it. The NIC holds one block for each port. This note lists what the chip must provide and what it may
rely on. The behaviour at the ports is defined in the interface document (Bowenite-RTE interface).

Outline and pins
----------------

The outline is a rectangle with its north-east corner removed for the PCIe controller, a quarter of the width by a
third of the height. The notch is part of the die outline in the LEF and GDS, so no wire of the block enters it.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - ``cts_*``, ``ack_*``
     - south, from the receive pipeline
   * - ``clk``, ``rst_n``
     - south, at the central spine
   * - ``desc_*``, ``cpl_*``
     - north, west of the notch
   * - ``scan_*``, ``test_mode``
     - west

The block routes signals on M1 to M7 and uses M8 and M9 for its supply mesh. Chip-level routing may cross the
block on M8 and M9 only where the supply mesh leaves tracks free; it is simplest kept off.

Clock and reset
---------------

``clk`` is the 800 MHz core clock. Port delays are budgeted from the mean clock arrival at the block's port
registers, so the chip's clock tree must deliver ``clk`` to the pin with the latency that the block's timing
view states. There is no other clock and no asynchronous input.

``rst_n`` is synchronous, active low, and must be held low for at least 16 cycles. It must come from a register
clocked by ``clk`` within the budget of 625 ps.

A reset cuts every message in flight. The receive pipeline must discard the rest of a clear-to-send message that
was cut by the reset, including a flit that it was offering when ``cts_ready`` fell, and must start with a header
after the reset. The block cannot recognise a continuation flit, because later flits carry only extent codes. The
transmit side may keep acknowledgments of transfers from before the reset; the block rejects them.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (max)
     - Output delay (max)
     - Note
   * - ``cts_*``
     - 500 ps
     - 500 ps
     - receive pipeline, south
   * - ``ack_*``
     - 550 ps
     - 550 ps
     - transmit side, south
   * - ``desc_*``
     - 650 ps
     - 650 ps
     - the packetizer lies past the notch
   * - ``cpl_*``
     - 600 ps
     - 600 ps
     - host queue manager
   * - ``rst_n``, ``scan_en``, ``test_mode``
     - 625 ps
     - none
     - in the functional and BIST modes
   * - every port in scan shift
     - 2,500 ps
     - 2,500 ps
     - 100 MHz shift clock

Every input is timed with a ``BUFx4_ASAP7_75t_R`` driver and every output with a 4 fF load. ``desc_ready`` and
``cpl_ready`` drive the load enable of the output registers directly, so they must arrive within their budgets
like data.

Test
----

Scan uses 100 chains, ``scan_in[20k+19:20k]`` and ``scan_out[20k+19:20k]`` for engine *k* and bits 99 to 80 for
the top, each at most 400 flops. Shift at 100 MHz with ``scan_en`` and ``test_mode`` at 1. The ASAP7 scan flop
has only an inverting output, so a chain inverts its data at every flop; the pattern generator must allow for it.

The memory BIST is started in band, by a configuration write, and answers on the completion port. The block
must be idle: a start while a transfer is open is refused. See the interface document, section Memory BIST.

Power
-----

The supply is fed from bumps on M9 over the block. Static IR drop is held to 2% at the top and 1% in each
partition, so that the two together stay within 3%. The figures assume a bump array on M9 whose pitch and
position are stated in the top floorplan section of the specification; a chip that feeds the block differently
must check the drop again.
