Bowenite-RTE specification
==========================

Bowenite-RTE is the rendezvous translation engine of a 400G HPC NIC. For zero-copy MPI the receiver answers a
request-to-send with a clear-to-send, which carries a compressed list of the receive buffer's physical extents.
The block expands that list, issues one network write descriptor for each piece of at most 4 KiB, counts the
acknowledgments that come back against each extent, and reports each finished transfer to the host queue
manager. The NIC holds one block per port.

The block is built in ASAP7 for one 900 MHz clock (800 MHz up to release 1.6). Its top level, ``rte_top``, holds the port logic, the
configuration registers, the memory BIST controller and four placements of one hardened partition,
``rte_engine``. What is seen at the ports is defined in the interface document (Bowenite-RTE interface); this
document is the plan that implements it.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Signal layers
     - Supply layers
   * - top
     - ``rte_top``
     - 1
     - 15,000
     - M1 to M7
     - M1, M2, M5, M6, M7 straps over the partitions, M8, M9
   * - partition
     - ``rte_engine``
     - ``u_engine0`` to ``u_engine3``
     - 26,000 each
     - M1 to M6
     - M1, M2, M5, M6

The engine is instantiated without parameter overrides and does not know its number. It sees tags with
``tag[1:0]`` cleared; the top puts the engine number into the tag of every descriptor and completion that leaves
an engine.

Clock, reset and modes
----------------------

There is one clock, ``clk``, at 1.111 ns, with no other domain. Setup uncertainty is 35 ps and hold uncertainty
10 ps, with 5% on-chip variation. Setup is met at SS 0.63 V 100 C, hold at SS and FF.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``clk`` period
     - ``scan_en``
     - ``test_mode``
     - BIST select
     - Timed
   * - ``func``
     - 1.111 ns
     - 0
     - 0
     - 0
     - functional paths and scan capture
   * - ``mbist``
     - 1.111 ns
     - 0
     - 0
     - 1
     - controller, collars and macro pins
   * - ``shift``
     - 10 ns
     - 1
     - 1
     - free
     - scan chains

The BIST select is a register in the top's controller (``rte_mbist``) with a registered copy in each
partition's collar. The ``func`` and ``mbist`` modes hold each level's own select register by case analysis. The
``shift`` mode leaves the select registers free, so that the scan path through each of them keeps its hold check;
``test_mode`` already holds every macro's enables low there. Because case analysis leaves the change of the
select itself untimed, the controller keeps ``bist_read`` and ``bist_write`` low for two cycles on each side of a
change, and the functional enables are low then because a start waits for idle engines.

``test_mode`` forces every clock gate open and holds the write and read enables of every macro low, so that
shifting never writes an SRAM. ``test_mode`` and ``scan_en`` change only while ``clk`` is stopped, or at least
one shift period ahead of the next edge, because ``test_mode`` reaches the test enable of every clock gate,
the macros' among them.

Reset
~~~~~

``rst_n`` is synchronous and active low. ASAP7's scan flops have no asynchronous reset, so the whole design uses a
synchronous reset, and only control state is reset. Data registers, memories and the 64 generation registers of
each engine are not.

The reset reaches the logic through a short pipeline. The four handshake registers at the pins (``cts_ready``,
``ack_ready``, ``desc_valid``, ``cpl_valid``) sample ``rst_n`` directly and clear at the first edge that sees it
low. The top's logic is reset from a second register, and each engine registers that copy once more ahead of its
own buffer tree, so the engines' logic is reset three edges after the pin.

The minimum length follows from that depth and from the longest loop that reset must empty. The credit counters
at the top and in each engine must both be held while any credit is in flight between them, which is two
registers each way, and the BIST bus has two registers between the controller and the collars. Three edges of
reset depth plus two for the credit loop and two for the BIST bus make seven cycles. The specification sets the
minimum at 16 cycles, which leaves margin for the reset buffer trees.

After the release, ``cts_ready`` and ``ack_ready`` rise only once every stage behind them has left reset. The
ingress counts the engines' reset depth from the release before it raises them, so no flit reaches a stage that
is still in reset.

Top to engine interface
-----------------------

Every interface between the top and an engine leaves a register at the sending side and is captured by a register
at the receiving side one cycle later, and carries valid and data one way and a credit the other. Toward an
engine the sender is the top's south pin register and the receiver the engine's input register. Toward the top the
sender is the engine's output register, and the receiver is either an entry of the top's receive queue or, when
that queue is empty, the north pin register, reached through the bypass and the arbiter. A credit is a one-cycle pulse that returns one entry of
the receiving queue. The sender starts with the receiver's depth in credits and sends only while it has one.

.. list-table:: ``rte_engine`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock, and the top's registered reset
   * - ``flit_valid``, ``flit_data``, ``flit_credit``
     - in, in, out
     - 1, 512, 1
     - flits of clear-to-send messages for this engine, and no other kind; 3 credits
   * - ``ack_valid``, ``ack_data``, ``ack_credit``
     - in, in, out
     - 1, 48, 1
     - acknowledgments for this engine; 4 credits
   * - ``desc_valid``, ``desc_data``, ``desc_credit``
     - out, out, in
     - 1, 128, 1
     - descriptors with ``tag[1:0]`` zero; 4 credits
   * - ``cpl_valid``, ``cpl_data``, ``cpl_credit``
     - out, out, in
     - 1, 64, 1
     - completions with ``tag[1:0]`` zero; 4 credits
   * - ``idle``
     - out
     - 1
     - every queue and pipeline stage of the engine is empty
   * - ``busy``
     - out
     - 1
     - some context is open
   * - ``bist_*``
     - in
     - 19
     - the BIST bus below
   * - ``bist_fail``
     - out
     - 5
     - sticky fail flag of each macro, E0, E1, C, A, B
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - the engine's scan chains

BIST bus
~~~~~~~~

The controller drives the bus from registers, and the collar registers it again before it reaches the macro
wrappers. Every field is sampled in each cycle; an operation is one cycle with ``bist_write`` or ``bist_read`` set.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``bist_select``
     - 1
     - the wrappers take the macros' pins from the collar
   * - ``bist_write``
     - 1
     - write the background at ``bist_addr``
   * - ``bist_read``
     - 1
     - read at ``bist_addr`` and compare with the expected background
   * - ``bist_addr``
     - 7
     - word address; the 64-word macros take part only while ``bist_addr[6]`` is 0
   * - ``bist_pattern``
     - 1
     - background: 0 solid (all zeros), 1 checkerboard (0x5555... at even addresses, 0xAAAA... at odd ones)
   * - ``bist_write_invert``
     - 2
     - invert the background for the written data, bit 0 for bits 31:0, bit 1 for bits 63:32
   * - ``bist_expect_invert``
     - 2
     - the same for the expected read data
   * - ``bist_mask``
     - 2
     - write mask by half, bit 0 for bits 31:0, applied to every macro that takes part; 2'b11 writes the whole
       word
   * - ``bist_c_only``
     - 1
     - the operation applies to C alone; the other macros neither write nor compare
   * - ``bist_clear``
     - 1
     - clear the fail flags

The read data of a macro comes one cycle after its read address, and the collar compares it in the cycle after
that, so a fail flag is set at most four cycles after the controller drives the read. The controller samples
``bist_fail`` through a register of its own, no earlier than eight cycles after its last read.

Clock gates, memories and wrappers
----------------------------------

Clock gates are ASAP7 ICG cells behind the wrapper ``rte_clock_gate``, whose test enable is ``test_mode``. Each
macro sits behind a wrapper, ``rte_sram_128x64`` or ``rte_sram_64x64``, which holds the multiplexer between the
functional pins and the collar's, and the enable blocking of ``test_mode``. A macro reads one cycle after the
address edge. When a read and a write meet on one word in one cycle, the read data is undefined; the simulation
model returns the old word inverted, so that logic which relies on it fails its tests. The RTL bypasses instead.

.. include:: spec/engine.rst

.. include:: spec/top.rst

.. include:: spec/implementation.rst

.. include:: spec/speed_grade.rst

.. include:: spec/floorplan_top.rst

.. include:: spec/spares.rst

.. include:: spec/power.rst

.. include:: spec/models.rst

RTL freeze
----------

The RTL is frozen from the commit that added this section. Later RTL changes need a reason from a report, a
review finding or a failing test. The outline is fixed with it.

Two changes were made after freeze, both for findings of the second plan review (Design review, S5 and S6). The
memory BIST controller refuses a start while a context is open instead of waiting for every engine to go idle,
and a start queued behind flits that wait for an engine no longer closes ``ack_ready`` before it reaches the
configuration unit. The acknowledgment merge keeps retirement in flags of the extent pool, so that C and B take
at most one operation a cycle and one engine issues one descriptor a cycle. The outline did not change. The
routed partition kept its frozen die, with 128 flops more in the pool and 24 fewer in the merge, at 53.1%
utilization in release 1.0. In the closure run on commit 7042202, after the port budgets, it stands at 53.4%
with the taps by the layout check and by sign-off, and at 52.9% without them by the layout flow's summary.

Release 1.5 changed the RTL again for the power targets of the specification (Power and clock gating): a clock
gate on each macro port, clock gates on the register groups that load on one enable, the flit head register's
load, and revision 0x03. Each enable is the load condition that it replaces, so the function at the ports is
unchanged, and the outline did not change.

.. list-table:: Frozen outline
   :header-rows: 1

   * - Level
     - Outline (um)
     - Figures
   * - ``rte_engine``
     - die 105.03 x 126.09, core 102.87 x 123.93
     - routed utilization 53.0% at freeze, 53.1% after the second review's changes and 53.4% with the taps in the
       closure run on commit 7042202, against 54%
   * - ``rte_top``
     - die polygon (0, 0), (0, 433.89), (166.536, 433.89), (166.536, 289.17), (222.048, 289.17), (222.048, 0)
     - bounding box 222.048 x 433.89 (96,344 um2), notch 55.512 x 144.72, die 88,311 um2
   * - channels
     - spine 11.964 between the columns, channel 11.958 between the rows
     - both within the 12 um target

The partition is larger than the plan's 94 x 113 um because the netlist has about 27,000 cells of 0.16 um2 on
average, against 26,000 of 0.13. The top's south strip is 25 um rather than 15, because the broadcast of every
flit and acknowledgment bit to both columns crosses the die there (see Top floorplan).

The outline was derived at freeze from the synthesized partition: its cell area times 1.3 (scan, clock tree and
repair) plus the macros, divided by the 54% utilization, gave the core at an aspect of 1.2, rounded up to whole
sites and rows, with 1.08 um between core and die. The top's polygon follows from the partition's size, the
spine, the 25 um south strip and the channel (see Top floorplan). Since freeze, both floorplan scripts hold these
figures as constants. The partition's script takes the core and die above whatever the netlist, and the top's
script fails when the partition's abstract differs from 105.03 x 126.09 um or when its derivation no longer gives
the frozen polygon, so a later RTL change cannot move either outline.
