Power and clock gating
----------------------

Power is judged on the sign-off workload (the testbench's ``workload`` run) in ``func`` at TT. In release 1.4 the
partition drew 35.8 mW and the top 153.9 mW, four partitions included. The macros' timing view charges each
``rclk`` and ``wclk`` pin 1.345 pJ on every rising and every falling edge, whatever the enables, which is
4.3 mW a macro at 800 MHz and 21.5 mW of the partition. A further 6.0 mW is the stated macro power that
sign-off adds for each 128x64 (1.4 mW) and 64x64 (0.9 mW) macro, and no design change moves it. The registers on
free-running clocks and the clock tree take most of the rest. With the changes below, release 1.5 draws
18.7 mW in the partition and 80.1 mW at the top. The breakdown by kind, unit and cell class, and the saving of
each change, are kept in the run records (Power breakdown).

The macros' share rests on the kit's timing view of the macros, which charges the clock pins on every edge and
holds no other model of their power, so the saving of the gated macro clocks is measured on that view and is an
estimate like every figure that rests on it.

Gated macro clocks
~~~~~~~~~~~~~~~~~~

Each macro port has a clock gate of its own in the macro wrapper. The read gate is enabled by the wrapper's
``ren`` and the write gate by its ``wen``, which are the enables after the BIST multiplexer and the
``test_mode`` blocking, so in ``func`` and ``mbist`` the gate passes an edge exactly in the cycles in which the
macro would sample its enable high. The gates' test enable is ``test_mode``.

.. list-table:: Macro clock gates by mode
   :header-rows: 1

   * - Mode
     - Gate enable
     - Macro clock
   * - ``func``
     - the owning unit's read or write enable
     - edges only in the cycles of a read or write
   * - ``mbist``
     - the collar's ``bist_read`` or ``bist_write``
     - edges only in the cycles of a BIST operation
   * - ``shift``
     - forced open by ``test_mode``, while ``test_mode`` holds both macro enables low
     - free running, and the macro neither reads nor writes

The gate is a latch-based ICG cell, so its output does not glitch on a change of the enable within a cycle.
Reset does not act on the gates. The enables are low while the units are in reset, and no state of the macros
depends on clock edges without an enable. Around a change of the BIST select the gates stay closed, because
the controller holds ``bist_read`` and ``bist_write`` low for two cycles on each side of it and the functional
enables are low while a start waits for idle engines.

The macro's view launches read data on the rising edge of ``rclk`` only. The project's model holds the read data
while ``ren`` is low and the clock runs. With the gate, a functional cycle without a read has no edge at the
macro, so the read data holds until the next read, as the model gives it, whatever the macro does on an edge
with ``ren`` low. The walker's next-fragment update and the acknowledgment read-modify-write read and write the macros in the same
cycles as before, because each gate opens in exactly the cycles of its port's enable, and their forwarding paths
take the data from registers, not from a held read.

The gates are placed beside the macro's clock pins and hang on the register tree at the net that feeds the
nearest leaf buffer, so that the macro pins are clocked with the registers that launch into and capture from
them. The gate's enable is timed against the gate's clock pin, which is about one gate delay ahead of the macro
pin. Its setup keeps the same 60 ps as the SRAM pins, in ``func`` and ``mbist``, in the project's SRAM slack
check.

Register clock gating
~~~~~~~~~~~~~~~~~~~~~

A group of registers that loads on one enable has a clock gate of its own, enabled by exactly that load
condition, so its function is unchanged. In release 1.4 the flit buffer, the extent queue and the merge's
acknowledgment queue were gated, 11 gates and 2,752 of the partition's 7,048 flops, and nothing at the top.
Release 1.5 gates the groups below. Registers that sample a port of either level, or drive one, keep the
free-running clock, because the port skew limits bind them, with one exception: the top's flit head register,
whose gate holds the spine broadcast still.

.. list-table:: Gated register groups of release 1.5
   :header-rows: 1

   * - Level
     - Unit
     - Registers
     - Flops
     - Enable
   * - partition
     - ``rte_context_table``
     - generation of each context
     - 512
     - an open
   * - partition
     - ``rte_extent_pool``
     - pair flags, links, link states (three gates)
     - 1,664
     - a take, write, retire, cancel or reset
   * - partition
     - ``rte_decode``
     - stage 1, stage 2, running end, header, message, finish and error registers (seven gates)
     - 809
     - the stage's or register's load
   * - partition
     - ``rte_walker``
     - new-transfer register, piece address and remaining length (two gates)
     - 160
     - a start, or the next piece of an extent
   * - partition
     - ``rte_ack_merge``
     - initialise and take registers, and each entry of its queue (six gates)
     - 304
     - the register's load, or a push into the entry
   * - top
     - ``rte_ingress``
     - flit head register
     - 512
     - a flit entering it
   * - top
     - ``rte_egress``, ``rte_config``
     - each entry of the descriptor and completion receive queues, the output skids and the request queue
       (44 gates)
     - 3,908
     - a write into the entry

In synthesis, 6,201 of the partition's 7,048 flops and 4,420 of the top's 6,269 stand behind a clock gate. The
enable duty of each group on the workload, and the saving that it gives, are kept in the run records (Power
breakdown).

Scan chains after the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's chains are stitched again once the tree stands. Each chain keeps its flops, and its hops are
ordered by the leaf buffer of the register tree that clocks each flop, so that a shift path between two flops of
one leaf sees only that leaf's skew and needs no hold buffer. Chains keep at most 400 flops, balanced within 10%.

Spine broadcast
~~~~~~~~~~~~~~~

The top's flit head register, which drives the 512-bit broadcast up the spine to all four partitions, loads only
when a flit enters it. While no flit is valid the broadcast holds still.
