Engine faults found by the top-level testbench
==============================================

The top-level testbench found three faults in the engine RTL: a stale acknowledgment answered with the wrong
cause at the reopening of its tag, a walker that stalled after the first two descriptors of a new transfer, and
concurrent assertions that failed in four-state simulation before reset reached the engines. Each was fixed at its
cause, and the unit bench gained a case for each of the first two that fails on the old RTL.

Stale acknowledgment at a reopen
--------------------------------

In the reset run a stale acknowledgment of tag 0x55 was accepted seven cycles after a header reopened the tag, and
was answered ``NOT_IN_TRANSFER``:

::

   BENCH FAIL cycle 1153: completion 000122551a3c0f0d (kind 1 tag 55 status 22 data 1a3c0f0d) was not expected;
   owed with this data: kind 1 tag 55 status 20|21

Decode sets the context's valid bit at the header, while the open operation writes the new generation into B two
cycles later. An acknowledgment in the merge's modify stage in between saw an open context and B's old generation,
which was its own, so it passed the generation check. It was then stopped only by the byte counts in C. That check
is not enough after a reset. C still holds the live counts of the cut transfer, and a pair that another transfer
takes in that cycle shows them until its initialise operation is written, so the acknowledgment was applied. The
unit case ``stale_reopen`` builds exactly this: the first transfer on context 5 leaves its extents in C, a reset
follows, a transfer on context 9 writes the same pairs in the same order, and context 5 reopens in the cycle that
pair 2 is written. The old merge applied the stale acknowledgment of extent 6 without an error completion.

The merge now counts a context as free while its open waits in decode's slot, so such an acknowledgment is
answered ``CONTEXT_FREE`` in that cycle and ``STALE_GENERATION`` after it. A new assertion in the context table
checks that every applied acknowledgment names an open context at its current generation. Put back into the old
merge, it fails in ``stale_reopen``.

Walker stall at the start of a transfer
---------------------------------------

In the alternate run engines 0 and 2 took 36 cycles for their 32 descriptors:

::

   alternate: engine 0, stall 0, 32 descriptors from cycle 35 to 70, 27 of them while both transfers issued
   BENCH FAIL cycle 70: alternate: engine 0 took 36 cycles for its 32 descriptors

The walker registers whether the pair after the current one has been written, from the pool's link state. A
pair written in cycle t therefore counted as written only in cycle t+2. At the start of a transfer the table
writer writes the second pair in the cycle after the first, and the walker needs it in the next cycle, so it
found the pair unwritten, sent the transfer to the wait register and came back through a registered wake, a read
of A and a load cycle, 4 cycles without a descriptor. The look-up now also counts the pair that the table writer
writes in the same cycle. The walker's E0 read of that pair falls on its write edge, so the flag of its even
extent comes from the table writer's write data. An assertion checks that no descriptor takes its extent from a
read at the edge of its pair's write.

The same stall had a second cause. When an acknowledgment took C's write port in the cycle after the first pair,
its initialise operation waited, and the table writer wrote the second pair a cycle late. The walker now starts a
transfer with more than one pair through the new transfer register when the merge admits an acknowledgment as the
first pair is written. The first descriptor then takes 6 cycles in the engine instead of 5, within the budget of 8.
The unit case ``ack_start`` starts a transfer while the acknowledgments of the one before still arrive, and the
unit case ``alternate`` now allows no break in the run of 32. On the old RTL:

::

   BENCH FAIL cycle 591: ack_start: pause 15, 27 descriptors, 4 cycles lost after the second transfer started

Assertions before reset
-----------------------

The engine's assertions were disabled by ``disable iff (rst)``, and ``rst`` is unknown until the top's reset
reaches the engine's reset register. The four-state run of the X check failed 2,200 assertions at the first two
clock edges, 2,072 of them in the extent pool, although the bench passed. Every engine assertion is now disabled
while the reset is not exactly 0, as the top's already were. ``bash tools/xcheck.sh`` runs the bench's ``xcheck``
test in the four-state simulator and fails when the simulator fails or the run does not end with ``BENCH PASS``.
It failed, as it should, on a copy of the RTL without the reset of the walker's ``x_valid``:

::

   BENCH FAIL cycle 26: control output unknown: cts_ready 1 ack_ready 1 desc_valid x cpl_valid 0

Results
-------

The bench runs were built as sign-off builds them, in two states. The build took about 58 s, the 12 entries of the
design file 2.2 s together, and the 50 seeded runs 14 s. The unit bench took 28 s for both builds and 35 runs, the
X check 0.3 s and synthesis about 6 s.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - design file entries
     - 10 of 12 pass (alternate, reset fail)
     - 12 of 12 pass
   * - ``reset``, seeds 1 to 30
     - 3 pass, 68 stale acknowledgments answered ``NOT_IN_TRANSFER``
     - 29 pass, seed 27 fails (see below)
   * - ``random``, seeds 1 to 20
     - 20 pass
     - 20 pass
   * - alternate, cycles for 32 descriptors
     - 36 on engines 0 and 2
     - 32 on every engine
   * - X check
     - 2,200 assertions fail
     - passes
   * - unit bench, 8 and 4 lanes
     - 29 of 35 pass
     - 35 of 35 pass
   * - lint of ``rte_engine`` and ``rte_top``
     - clean
     - clean
   * - synthesis, cells and flops
     - 29,986 and 7,342
     - 30,140 and 7,342
   * - synthesis, cell area
     - 4,717.5 um²
     - 4,740.4 um²
   * - synthesis, estimate at 1,250 ps
     - met, worst path 149.7 ps
     - met, worst path 126.2 ps
   * - worst path into and out of a macro pin
     - 207.7 ps and 158.7 ps
     - 127.9 ps and 176.0 ps

The figures of the workload, latency and memory test runs did not change (1,000 descriptors a kilocycle, 7 and 5
cycles, 3,144 cycles). The macro pin slacks are from the synthesized netlist under the ``func`` constraints with
estimated wires. The path into C's write enable runs through the merge's pair forwarding and length compare, not
through the new context check. Before repair and with ideal clocks, the worst slack moved from -40.6 ps to
-59.6 ps, on the decode header path into the generation registers, whose logic did not change.

Open
----

Reset seed 27 fails on a stale acknowledgment of tag 0x81 that was accepted one cycle before the header that
reopened the tag. It waited in the engine's acknowledgment queue behind open and finish operations, reached the
merge after the open and was answered ``STALE_GENERATION``, where the bench allows only ``CONTEXT_FREE``. The
interface allows both, since an acknowledgment of a transfer that a reset cut off "is answered ``CONTEXT_FREE`` or
``STALE_GENERATION`` as long as fewer than 256 opens of that tag lie between", and it sets no order between the
two input ports. The old RTL shows the same answer in reset seed 28. The design was left as it is.

Reset seed 99, outside the set above, fails because no continuation flit is offered while ``desc_ready`` is held
at 0, so the bench waits 2,000 cycles for one. The port had stopped at a header, which the interface allows.
Seeds 31 to 100 of ``reset`` and 21 to 60 of ``random`` otherwise pass, apart from seeds 49 and 53 of ``reset``,
which fail like seed 27. The layout flow was not run on the new netlist.
