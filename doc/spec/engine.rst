Engine
------

An engine owns 64 transfer contexts and five macros. Flits of clear-to-send messages enter a three-flit buffer and
are decoded into extents, which are written in pairs into the extent table (E0 and E1). The walker reads the
extents back and issues one descriptor a cycle. Acknowledgments enter a four-entry queue and the acknowledgment
merge subtracts them from the byte count of their extent (C). The pool records each extent that retires, and B
counts the extents of each transfer that have not retired.
Each transfer ends with exactly one completion. The engine has no parameter override in the top, so all four
copies are built alike.

.. list-table:: Units
   :header-rows: 1

   * - Module
     - Instance
     - Function
   * - ``rte_flit_buffer``
     - ``u_flit_buffer``
     - three flit entries, written straight from the port, one credit for each entry freed
   * - ``rte_decode``
     - ``u_decode``
     - header checks, context open, ``DECODE_LANES`` codes a cycle in three stages, finish and error operations
   * - ``rte_extent_queue``
     - ``u_queue``
     - decoded-extent queue of 16 entries in rows of one pass, two entries a cycle out
   * - ``rte_table_writer``
     - ``u_writer``
     - pair allocation and links, E0 and E1 writes, initialise operations, first pair of a transfer to the walker
   * - ``rte_extent_pool``
     - ``u_pool``
     - flags, link and link state of the 128 pairs
   * - ``rte_context_table``
     - ``u_contexts``
     - valid bit and generation of the 64 contexts
   * - ``rte_walker``
     - ``u_walker``
     - walk state, round robin over transfers, splitting, descriptor register and its credits
   * - ``rte_ack_merge``
     - ``u_merge``
     - acknowledgment queue (``rte_ack_queue``), read-modify-write of C and B, completion queue and port
   * - ``rte_bist_collar``
     - ``u_collar``
     - BIST bus register, background and compare, fail flags
   * - ``rte_sram_128x64``, ``rte_sram_64x64``
     - ``u_e0``, ``u_e1``, ``u_c``, ``u_a``, ``u_b``
     - macro wrappers with the BIST multiplexer and the ``test_mode`` block

``DECODE_LANES`` (legal 4 to 8) is the only parameter. A header flit takes ceil(11 / lanes) passes and a later
flit ceil(16 / lanes), so 8 lanes need two cycles a flit and 4 lanes three or four. It is set to 4, which brings
the synthesized partition nearest the planned 26,000 cells: the first synthesis gave 30,807 cells at 8 lanes and
28,206 at 4 (7,342 and 6,944 flops). The sustained decode rate stays above what the table's two write ports
take, and the latency run gives the same figures at 4 lanes as at 8.

The engine registers ``rst_n`` once more before its reset tree. Only control state is reset, which includes the
context valid bits and the flags and links of the extent pool. Flit and acknowledgment entries, stage data,
generations and memories are not.

Every assertion of the engine is disabled while its reset is not exactly 0 (``disable iff (rst !== 1'b0)``). In a
four-state simulation the reset register is unknown until the top's reset reaches it, so the assertions stay off
until reset has acted and are active from the first cycle after it, as in the top.

Credits
~~~~~~~

The engine starts with ``DESC_CREDITS`` and ``CPL_CREDITS`` for its outputs. A credit pulse from the top counts
straight into the credit counter, which is the register that captures it. The loop from the engine's output
register through the top's receiving register and credit register back to this counter is then at most four
edges, so four credits keep one descriptor a cycle.

Flits and acknowledgments are written by the port into the free entry that the buffer points at, so the entries
are the input registers. ``flit_valid`` and ``ack_valid`` are registered and mark the entry written at the same
edge as valid. The buffer frees an entry when decode is done with it, the queue when the merge admits the
acknowledgment, and each sends one ``flit_credit`` or ``ack_credit`` pulse from a register.

Memories
~~~~~~~~

Each port of a macro has one owner in ``func``. Reads return data in the cycle after the address edge. No unit
relies on a read of a word that is written at the same edge. The merge and the walker bypass their own writes to
C, B and A, and the walker takes the table writer's write data where its E0 read meets the write of a pair.

.. list-table:: Macros
   :header-rows: 1

   * - Macro
     - Wrapper instance
     - Cell
     - Words
     - Contents
     - Write port
     - Read port
   * - E0
     - ``u_e0``
     - ``fakeregfile_128x64``
     - pair
     - even extent of the pair
     - table writer
     - walker
   * - E1
     - ``u_e1``
     - ``fakeregfile_128x64``
     - pair
     - odd extent of the pair
     - table writer
     - walker
   * - C
     - ``u_c``
     - ``fakeregfile_128x64``
     - pair
     - byte counts of both extents, written by half
     - merge
     - merge
   * - A
     - ``u_a``
     - ``fakeregfile_64x64``
     - context
     - walk context
     - walker
     - walker
   * - B
     - ``u_b``
     - ``fakeregfile_64x64``
     - context
     - acknowledgment context
     - merge
     - merge

The macro inside each wrapper is ``u_macro``. The numbering of ``bist_fail`` is E0, E1, C, A, B from bit 0.

.. list-table:: Extent word (E0, E1)
   :header-rows: 1

   * - Bits
     - Field
   * - 47:0
     - address of the extent
   * - 63:48
     - length, 1 to 65,535

In a pair that holds one extent the odd half of E1 is written with whatever follows in the queue. Its byte count
in C is not live and the walker never issues it.

.. list-table:: Byte count half (C), even extent in bits 31:0 and odd extent in bits 63:32
   :header-rows: 1

   * - Bits of the half
     - Field
   * - 15:0
     - bytes not yet acknowledged
   * - 21:16
     - owner context
   * - 30:22
     - extent index in the message
   * - 31
     - live: the half holds an extent, set by the initialise operation

An acknowledgment that retires its extent leaves C unchanged. The retirement is recorded in the extent pool (see
Contexts and pairs), so a half keeps its live bit and its last count until the pair is initialised again.

.. list-table:: Walk context (A)
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - pair of the next extent to issue
   * - 13:7
     - link of that pair, kept for an odd index only
   * - 22:14
     - index of the next extent to issue
   * - 47:23
     - offset of that extent in the transfer
   * - 55:48
     - generation
   * - 56
     - the extent fits one descriptor
   * - 57
     - bit 56 is known
   * - 63:58
     - zero

.. list-table:: Acknowledgment context (B)
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - generation of the open transfer
   * - 17:8
     - extents not yet retired, set to the header's count at open and decreased when a pair retires and at a
       finish after a zero-length code
   * - 49:18
     - cookie
   * - 50
     - length mismatch
   * - 51
     - remote error
   * - 52
     - zero
   * - 53
     - truncated by a zero-length code
   * - 63:54
     - zero

Contexts and pairs
~~~~~~~~~~~~~~~~~~

The 64 context valid bits are reset. The 64 generations are flops without reset, so neither reset nor the memory
BIST changes them and their power-up value is arbitrary. A four-state simulation that carries traffic must
therefore start them from a random two-state value, as the simulator's random start state does. Decode sets a valid
bit and increments the generation at the header of every message it accepts, and the merge clears the valid bit
in the cycle it queues the transfer's completion.

Decode's open slot and finish slot hold one operation each. D1 takes no header while the open slot is full, and
D2 stalls at the end of a message while the finish slot is full. The open operation is written into B straight
from its slot, at the earliest in the cycle after the valid bit is set, and until then B holds the generation of
the previous open. While the open waits, the merge holds at admission every acknowledgment of that context, and it
counts the context as free for one that was admitted before the open reached the slot. An acknowledgment of an
earlier use of the tag is then answered ``CONTEXT_FREE`` or ``STALE_GENERATION``, and never passes the generation
check. This matters most after a reset, because C still holds the live byte counts of the transfers that the reset
cut, and a pair that another transfer has just taken keeps them until its initialise operation is written. The
context table's assertion checks that every applied acknowledgment names an open context at its current
generation, and the engine's assertion checks that no header is taken while an open waits.

The 256 extent slots form 128 pairs (slot 2k in E0, slot 2k+1 in E1). The extents of a transfer fill pairs in
order, extents 2m and 2m+1 in one pair, and the pairs of a transfer are chained by a 7-bit link. The table writer
reserves the successor of a pair when it writes the pair, so the link is known before the walker can reach it,
even when the rest of the message has not been decoded yet. The walker therefore never reads a link of another
transfer.

.. list-table:: Link state of a pair
   :header-rows: 1

   * - State
     - Meaning
   * - ``LINK_UNWRITTEN``
     - taken from the free map, not yet written (a reservation)
   * - ``LINK_NEXT``
     - written, both halves used, the link names the reserved successor
   * - ``LINK_LAST_EVEN``, ``LINK_LAST_ODD``
     - written, the transfer's last extent is in this half
   * - ``LINK_TRUNCATED_EVEN``
     - written, a zero-length code followed the even extent, so the transfer ends there
   * - ``LINK_CANCELLED``
     - a reservation cancelled by a zero-length code, holds no extent

The pool keeps three flags for each pair: the walker has left it, its even extent has retired, and its odd
extent has retired. A pair is free when all three are set, and the free map is their AND rather than a register of
its own. The flags take 384 flops. Reset sets every flag, and a take clears them. The first pair of a transfer is
taken and written at one edge, so if its odd half is unused its take sets the odd flag at once. After the take
each flag is set exactly once, which the pool's assertions check.

.. list-table:: Events that set the flags of a pair
   :header-rows: 1

   * - Flag
     - Set by
   * - walker left
     - the walker following the pair's link, the transfer ending in the pair, or the transfer ending at the pair
       as a cancelled successor, whether the walker finds the cancel at the extent edge or in the wait register
   * - even extent retired
     - an applied acknowledgment that retires the even extent, or the cancel of the reservation
   * - odd extent retired
     - an applied acknowledgment that retires the odd extent, the cancel of the reservation, or the write of the
       pair with ``LINK_LAST_EVEN`` or ``LINK_TRUNCATED_EVEN``

A pair therefore returns to the free map only when both its extents have retired and the walker has left it, in
either order. This rule keeps a pair, and its link, until the walker has followed the link. Without it a pool that
is full while the walker waits at the last written pair P of a long transfer could free P and an older pair Q in
one burst, reuse both and rewrite the link of P before the walker reads it. The engine's assertion checks that
every pair is free whenever no context is open and the engine is idle.

The table writer needs one free pair for each pair it writes that is not the transfer's last, and a second one for
the first pair of a transfer. It waits while they are missing, and decode stalls behind it once the queue is full.
A message of up to 512 extents streams through the 128 pairs as the receiver acknowledges earlier extents.

Decode
~~~~~~

The top forwards clear-to-send messages only, so decode takes every flit at a message start as a clear-to-send
header and does not look at its kind. Decode works on the head flit of the buffer, one pass of ``DECODE_LANES``
codes a cycle. Lane i takes code ``p * DECODE_LANES + i`` of the flit in pass p, counted from slot 5 in a header
flit, so the codes of a pass always start at lane 0. The cycle that takes a header flit's first pass also checks
the header.

.. list-table:: Decode pipeline, counted from the edge that writes the flit into the buffer (edge 1)
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 1
     - D1
     - header checks, context open, lane codes, zero-length search, first two levels of the prefix over gaps and
       lengths
   * - 2
     - D2
     - third prefix level, the offset of each lane from the running end, the advance of the running end, the sum of
       lengths of the pass
   * - 3
     - D3
     - running end plus each lane offset, one row into the decoded-extent queue, finish operation at the end of a
       message
   * - 4
     - table writer
     - two extents from the queue into E0 and E1, initialise operation, the first pair of a transfer straight into
       the walker

The address of extent k is the end of extent k-1 plus ``gap * 4096``. Within a pass this is ``R + 4096 * G(k) +
L(k)``, where R is the running end before the pass, G(k) the sum of gaps up to and including lane k and L(k) the
sum of lengths before lane k. D1 and D2 form these sums on at most 19 bits, and D3 adds the 32-bit lane offset to R.
The only 48-bit add in the loop is R plus the advance of the pass. The advance and the length sum are taken at
the last lane that holds an extent, so lanes past the end of the message or past a zero-length code change
nothing.

The header is checked in this order: a count of 0 (``NO_EXTENTS``), a count above 512 (``TOO_MANY_EXTENTS``), an
open context (``TAG_BUSY``). A rejected header puts an error completion with the cookie into the error slot, and
decode discards the rest of the message by the flit count that follows from the header's count (65 flits for a
count of 1023). An accepted header opens the context, sends an open operation to the merge, and sends the
context, generation and count to the table writer.

A zero-length code truncates the transfer. It travels on as a terminator token, the codes after it are dropped,
and decode discards the rest of the message's flits. The finish operation carries the number of codes from the
terminator on, which the merge subtracts from the extents not retired. A transfer is open even when its first code
has length 0, so its generation advances. At the end of a message that was not truncated, the finish operation
reports whether the lengths add up to the header's total length.

The decoded-extent queue holds 16 entries as rows of one pass. A row is written only when it is free, so a pass
needs no crossbar, and the table writer reads two entries a cycle from any position.

.. list-table:: Table writer, at the two tokens at the head of the queue
   :header-rows: 1

   * - Head
     - Action
     - Link state written
   * - two extents, the second not the transfer's last
     - write the pair, reserve its successor
     - ``LINK_NEXT``
   * - two extents, the second the transfer's last
     - write the pair
     - ``LINK_LAST_ODD``
   * - the transfer's last extent
     - write the pair with the odd half unused
     - ``LINK_LAST_EVEN``
   * - an extent and a terminator
     - write the pair with the odd half unused
     - ``LINK_TRUNCATED_EVEN``
   * - a terminator after a full pair
     - cancel the reserved successor
     - ``LINK_CANCELLED``
   * - a terminator as the first code
     - nothing to write
     -
   * - one extent that is not the last
     - wait for its partner
     -

Each pair write sends one initialise operation to the merge and needs its slot free. It writes both halves of C
with the extent lengths, the context, the indices and the live bits.

Walker
~~~~~~

The walker holds the walk state of the transfer it issues in flops: context, generation, pair, link of the pair,
extent index, offset in the transfer, the address and remaining bytes of the piece, and a flag that the current
piece is the last of its extent. Each descriptor has length ``min(4096, remaining)``. All choices for the next
cycle come from these flops, and the extent read data only feeds the descriptor register, the next state and A's
write data. That next-fragment update closes in one cycle.

In each cycle the walker reads E0 and E1 for the state of the next cycle: the extent it will issue and the one
after it. With an even index both are in one pair. With an odd index the next one is in the even half of the
linked pair, which the walker reads only after that pair has been written. The following extent is read along so
that the flag for its first piece is known a cycle ahead, and the walker can advance by one extent every cycle.

Whether the linked pair has been written is looked up in the pool and registered with the walk state. A pair that
the table writer writes in the cycle of the look-up counts as written, so a walker right behind the table writer
keeps one descriptor a cycle. This is the normal case at the start of a transfer, where the walker needs the second
pair two cycles after the first. The E0 read of that pair falls on its write edge and returns no valid word, so
the flag of its even extent is taken from the table writer's write data and registered along. A descriptor never
takes its extent from a read at the edge that wrote the pair, which the walker's assertions check.

A new transfer's first pair arrives from the table writer with its first extent, so the first descriptor needs no
read of E0. With the walker idle, the first descriptor is registered at the second edge after the table writer
takes the pair.

The walker starts a cycle later, through the new transfer register, when the first pair has a successor and an
acknowledgment waits at the head of the merge's queue, which the queue's registers tell. That acknowledgment may
take C's write port in the next cycle, so the pair's initialise operation may wait a cycle and the table writer may
write the successor a cycle late. A walker that started at once would need the successor a cycle before it is
written. With the later start it finds every pair written in time, even while acknowledgments take every second
write cycle of C and the table writer writes one pair every two cycles. When the initialise operation waits two
cycles (see Acknowledgment merge), the transfer waits for its successor in the wait register.

Transfers with extents left to issue are served round robin. The walker switches only at an extent edge, and at
every extent edge when another transfer is ready. To switch without a bubble it chooses the next transfer two
cycles ahead.

.. list-table:: A switch at edge s from transfer X to transfer Y
   :header-rows: 1

   * - Cycle
     - Walker
   * - s-2
     - A is read at Y
   * - s-1
     - X issues its extent's last piece and writes its walk state to A. Y's walk state arrives, from the bypass if A
       was written at Y in cycle s-2. E0 and E1 are read for Y, and A at the transfer after Y.
   * - s
     - Y issues from the read data

The walk state last written to A is held for one cycle and replaces A's read data when the candidate's context
matches. With two transfers that alternate on single-page extents, the candidate read at edge s-1 is the transfer
written at the same edge, and the bypass supplies it. One descriptor leaves each cycle and none repeats. The
walker's assertions check that no descriptor repeats either of the two before it.

A transfer whose next pair has not been written goes into a wait register. Only the transfer that the table
writer is working on can wait, so one register is enough. It becomes ready again a cycle after its pair is
written, or ends when the pair is cancelled. Its first cycle after that is a load cycle without a descriptor,
because the size of its next extent was not known when it left.

.. list-table:: Walker at the last piece of an extent
   :header-rows: 1

   * - Condition
     - Outcome
   * - the extent is the transfer's last, or the next pair is cancelled
     - the transfer ends and the walker leaves its pairs
   * - next extent readable and a new or ready transfer waiting
     - state written to A, the transfer joins the ready list, the other one is switched in
   * - next extent readable and no other transfer
     - the walker advances to it
   * - next pair not written
     - state written to A, the transfer waits

New transfers go ahead of the ready list. The descriptor register is the output register and loads only while
the walker holds a credit. ``first`` is set for offset 0 and ``last`` for the last piece of the transfer's last
extent, never for a truncated transfer.

Acknowledgment merge
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Merge pipeline, counted from the edge that writes the acknowledgment into the queue (edge 1)
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 1
     - admission
     - a finish that must read B, else the acknowledgment at the queue head, with C read at the pair, B read at
       the context, and the pair's extent flags and link state sampled from the pool
   * - 2
     - modify
     - forwarding, checks, new byte count and extent count, write-backs, retirement in the pool, completion decided
   * - 3
     - completion queue
     - four entries, sharing the port with decode's error slot, whose register loads at edge 4

Admission takes at most one acknowledgment a cycle. Opens and most finishes take no admission cycle, so a stream of
short transfers does not slow the acknowledgments. The acknowledgment at the queue head is held in any cycle in
which

* a finish that must read B waits in decode's slot,
* an open of its context waits in decode's slot,
* an open has waited 16 cycles and cannot be written in this one,
* the initialise slot lost C's write port in the previous cycle, unless admission was held for the same reason in
  that cycle, or
* the completion queue has no room left after the operation in the modify stage.

Each condition comes from registers, so the hold does not reach the read pins of C and B, whose read enables and
addresses follow the queue head.

An open needs no read. It is written into B straight from decode's slot, in any cycle in which the modify stage
holds neither a finish nor an acknowledgment for which B's write port is reserved. The hold of an open that has
waited 16 cycles frees the port in the next cycle, so every open is written by its 18th cycle in the slot,
whatever the acknowledgments reserve. A finish of a message with neither a truncation nor a length mismatch
changes nothing that the merge reads later, because the count of the transfer reaches 0 only when every extent of
the header's count has retired, which needs every extent decoded. The merge takes such a finish from decode's slot
at once and drops it. A finish with a mismatch or a truncation is admitted ahead of acknowledgments, reads and
writes B, and can complete the transfer. It waits while an open is in decode's slot and for room in the completion
queue, and while it waits no acknowledgment is admitted, so the acknowledgment that completes the transfer finds
the finish in B.

The modify stage goes from read data to write data in one cycle. One register holds the word, the pair and a valid
bit of the write to C in the previous cycle, from an acknowledgment or an initialise operation, and another holds
the write to B, from an acknowledgment, a finish or an open. Each replaces the read data when its valid bit is set
and the pair or the context matches, so acknowledgments to one word or one context in consecutive cycles see each
other's result, and an acknowledgment read at the edge of an initialise operation or an open sees the new word. A
read one cycle later finds the word in the macro, so forwarding is one stage deep.

C's write port takes the write of an acknowledgment that leaves bytes in its extent, and otherwise the initialise
slot. That acknowledgment writes the whole pair word, the other half taken from the read data after forwarding, so
the functional write mask of C is all ones. An acknowledgment that retires its extent writes nothing to C. Whether
it retires is the compare of the count with the length alone, made beside the underflow compare and ahead of the
other checks. That compare selects C's write address and data, and only the write enable waits for the checks.
Note that a rejected acknowledgment whose length differs from the count still takes the port from the initialise
slot. With the admission hold above the slot loses the port at most twice in a row, so no initialise operation
waits more than two cycles, which the merge's assertions check. The table writer can load the next operation in
the cycle in which the slot is written, so the slot's ready signal follows the same compare, and through it C's
read data reaches the table writer's E0 and E1 write enables and the walker's start.

The pair's extent flags and link state are sampled at admission, together with a retirement that the modify stage
makes at that edge. A pair taken or written at that edge cannot yet hold an extent that an applied acknowledgment
names. A pair counts as held when its link state is neither ``LINK_UNWRITTEN`` nor ``LINK_CANCELLED`` and no
initialise operation for it waits in the slot. The last condition is needed because C keeps the counts and live
bits of a pair's earlier use until its initialise operation is written. A free pair has both extent flags set, so
the free bit is not sampled.

An acknowledgment is checked in the order of the interface: context free (valid bit clear, or the open still in
decode's slot), stale generation, not in transfer (the pair not held, the half not live, its extent's flag set, or
its owner or index differing), length 0, and a length above the bytes remaining. A rejected acknowledgment writes
nothing and queues an error completion with ``ack_data[47:16]``. An applied one that retires its extent sets the
extent's flag in the pool. When the sampled flag of the other extent is set as well, the pair has retired, and B's
count of extents not retired falls by 1 if the sampled link state is ``LINK_LAST_EVEN`` or
``LINK_TRUNCATED_EVEN`` and by 2 otherwise. A status other than 0 sets the remote error flag.

B's write port is reserved at admission for an acknowledgment whose other extent has its flag set or whose status
is not 0. Every reserved acknowledgment that is applied writes B, even when its extent does not retire or its
transfer completes, and no other acknowledgment writes B, so the write enable holds no term of the retirement. The
merge's assertions check that only a reserved acknowledgment changes B and that no count falls below 0.

A transfer completes when its count of extents not retired reaches 0, at the retirement of its last pair or at a
finish that subtracts the codes from a terminator on. The completion carries the cookie with the status of the
length mismatch and remote error flags, or is the error completion ``ZERO_LENGTH_EXTENT`` for a truncated
transfer. The context's valid bit clears in the same cycle. No check reads the word that the completing operation
writes to B before the next open of the context rewrites it. Admission reserves room in the completion queue for
the operation in flight.

.. list-table:: Port operations of C and B, and those of a full read-modify-write of both for every acknowledgment
   :header-rows: 1

   * - Port
     - Unit
     - Operations
     - Full read-modify-write
   * - C read
     - acknowledgment
     - 1
     - 1
   * - C write
     - acknowledgment
     - 1 if applied and bytes remain in the extent
     - 1 if applied
   * - C write
     - pair
     - 1, the initialise operation
     - 1, the initialise operation
   * - B read
     - acknowledgment
     - 1
     - 1
   * - B read
     - transfer
     - 1 if the finish reports a truncation or a mismatch
     - 1, the finish
   * - B write
     - acknowledgment
     - 1 if applied and reserved
     - 1 if applied
   * - B write
     - transfer
     - 1, the open, and 1 more for a finish that reports a truncation or a mismatch
     - 2, the open and the finish
   * - admission cycle
     - acknowledgment
     - 1
     - 1
   * - admission cycle
     - transfer
     - 1 for a finish that reports a truncation or a mismatch, otherwise 0
     - 2, the open and the finish

With one descriptor for each extent and *n* extents a transfer, a read-modify-write of C and B for every
acknowledgment takes 1.5 C writes a descriptor and 1 + 2/*n* B writes and admission cycles, which limits the engine
to two descriptors in three cycles. Now C takes 0.5 writes a descriptor, B one read and ceil(*n*/2)/*n* writes by
acknowledgments (0.6 at *n* = 5, 0.5 for an even *n*), and admission one cycle, so none of them holds the walker
below one descriptor a cycle. The later acknowledgment of each pair reserves B's write port, whatever the order of
the two, and opens use 1/*n* of the cycles, at most 0.8 of the cycles together for 4 or more extents. The walker
serves its transfers in turn, so the acknowledgments of the odd extents of several transfers can arrive back to
back, each with B reserved, and an open waits out such a run for a free cycle. It holds admission only after 16
cycles, because a wait shorter than the runs costs an admission cycle for each open. The acknowledgments would
then back up, all 64 contexts fill with transfers waiting for them, the walker serve more transfers in turn and
the runs grow, and with four-extent transfers the engine would stay well below one descriptor a cycle.

Other workloads reserve more, because a reservation follows the flag of the other extent and not the retirement.
With *d* descriptors an extent every acknowledgment of the later extent of a pair reserves B, and an extent alone
in its pair or a failed write reserves on every acknowledgment. The hold of a waiting open then bounds its wait, at
the cost of an admission cycle. An extent of *d* descriptors also adds a C write for each acknowledgment that
leaves bytes, (*d* - 1)/*d* a descriptor, and each one that takes the port from a waiting initialise operation
costs an admission cycle. A rejected acknowledgment still takes its admission cycle.

Errors
~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Found by
     - Completion
   * - count 0, count above 512, context open
     - decode, at the header
     - error, cookie, the message's flits discarded
   * - zero-length code
     - decode, in its pass
     - ``ZERO_LENGTH_EXTENT`` after the extents before it retire, at once for the first code
   * - lengths differ from the total length
     - decode, at the last pass
     - transfer completion with ``LENGTH_MISMATCH``
   * - failed write reported by an acknowledgment
     - merge
     - transfer completion with ``REMOTE_ERROR``
   * - acknowledgment not applied
     - merge
     - error, ``ack_data[47:16]``

Latency
~~~~~~~

.. list-table:: Latency without other traffic, counted as in the interface from the edge at the engine's port
   :header-rows: 1

   * - Path
     - Stages
     - Cycles
     - Budget
   * - header flit to first descriptor
     - buffer entry, D1, D2, D3, table writer, walker (descriptor register)
     - 5
     - 8
   * - acknowledgment to completion
     - queue entry, admission, modify, completion queue (port register)
     - 3
     - 7

A transfer of more than one pair that starts while an acknowledgment waits at the head of the merge's queue starts a
cycle later (see Walker), so its first descriptor takes 6 cycles.

BIST collar and wrappers
~~~~~~~~~~~~~~~~~~~~~~~~

The collar registers every field of the BIST bus. Its registered select switches all five wrappers, and its
registered operation drives their BIST pins in the next cycle. Write data is the background for the address (all
zeros, or 0x5555 at even and 0xAAAA at odd addresses), inverted by half as ``bist_write_invert`` says, and
``bist_mask`` gives the write mask by half. With ``bist_c_only`` only C writes and compares, and the 64-word
macros take part only while ``bist_addr[6]`` is 0. The read data arrives in the cycle after the collar drives the
address and is compared in that cycle, and a mismatch sets the macro's sticky flag at the next edge, three
cycles after the controller drove the read. ``bist_clear`` clears the flags.

The wrappers select the functional or the BIST pins by the registered select, and ``test_mode`` holds both enables
of every macro low.

Idle and busy
~~~~~~~~~~~~~

``idle`` is registered and is 1 when the flit buffer, decode, the decoded-extent queue, the table writer, the
walker, the acknowledgment queue, the merge stages and slots and the completion queue are empty and no descriptor
or completion is in the port registers. ``busy`` is registered and is 1 while any context is open.

Macro models
~~~~~~~~~~~~

``rtl/macro`` holds behavioural models of ``fakeregfile_128x64`` and ``fakeregfile_64x64`` with the pins of the
kit's LEF. They write by bit mask, register read data (held while ``ren_in`` is 0), return the old word inverted
for a read of the word written at the same edge, and are not reset.

A model sticks bit 0 of every word written into it at 1 when the plusarg ``+sram_fault=`` names its instance path.
With a bench top ``rte_tb`` that holds the block as ``dut``, the path of macro m of engine k is
``rte_tb.dut.u_engine<k>.<wrapper>.u_macro``, for example ``+sram_fault=rte_tb.dut.u_engine2.u_c.u_macro``, which
makes bit 12 of ``MBIST_RESULT`` read 1 after a test.

Registers
~~~~~~~~~

Every flop becomes a scan flop in one of 20 chains of at most 400, so the engine must stay below about 7,600. The
count below comes from synthesis with 8 lanes, with registers kept by name as the flow keeps them, and is 7,446 in
all. The 4 lanes that the partition uses give 7,048.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Largest parts
   * - extent pool
     - 1,664
     - link, three flags and link state of 128 pairs
   * - flit buffer
     - 1,544
     - three entries of 512 bits
   * - decode
     - 1,224
     - D1 and D2 lane registers
   * - decoded-extent queue
     - 1,039
     - 16 extents of 64 bits
   * - merge
     - 720
     - acknowledgment and completion queues, forwarding words
   * - context table
     - 576
     - 64 generations and valid bits
   * - walker
     - 524
     - walk state, new transfer, descriptor register
   * - table writer, collar, reset
     - 155
     -
