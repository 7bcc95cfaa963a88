Protocol models
---------------

The acknowledgment protocol and the acknowledgment merge are model-checked with two Murphi models,
``formal/rte_messages.m`` for the messages of one engine and ``formal/rte_merge.m`` for the merge pipeline.
``make model`` runs them with the model checker rumur (Debian package ``rumur``) and is not part of CI. For each run
it writes the model with the run's constants, the generated checker and its log into ``build/model/``, compiles the
checker with ``-O2 -mcx16`` for two threads, and runs it with a limit of 300 s and 4 GiB. A run that must pass fails
on an error, a deadlock, a cover that was never reached, or a missing result. The design choices that the models
settle are constants. For each of them a run with the other value must fail with its own error, so a model that
stops finding the fault fails as well.

Message model
~~~~~~~~~~~~~

The message model is one engine seen at the level of messages. Decode takes headers, puts the open of each accepted
header into its one-entry open slot, writes extents into pairs of the pool and, at the end of a message that reports
a length mismatch or a truncation, puts a finish into its one-entry finish slot. The walker issues the descriptors of
all open transfers in any interleaving. The network holds the acknowledgments in flight, delivers them in any order
and can deliver one of them twice. The merge applies one operation at a time: the open, the finish, the initialise
operation of a pair, or an acknowledgment with the checks and causes of the interface. A reset can come at any time.
It cuts every transfer, sets every flag of the pool and keeps the generations, the memories and the acknowledgments
in flight.

The pool keeps the three flags of each pair, its link and its link state. A retiring acknowledgment leaves C as it is
and sets its extent's flag, and B's count of extents not retired falls by the count of the link state when the second
flag of a pair is set. A failed write sets the remote error in B only through a reservation, as in the merge.

.. list-table:: Sizes of the message model
   :header-rows: 1

   * - Item
     - Model
     - Engine
   * - contexts
     - 2
     - 64
   * - extent pairs
     - 2, or 3 with reserved successors
     - 128
   * - extents in a message
     - 1, 2 or 5, or 1, 2 or 7 with 3 pairs (1, 2 or 5 with truncation)
     - 1 to 512
   * - extent length
     - 2 or 3 units
     - 1 to 65,535 bytes
   * - largest descriptor
     - 2 units
     - 4,096 bytes
   * - generation
     - modulo 2
     - modulo 256
   * - acknowledgments in flight
     - 2, and one copy
     - any
   * - failed writes
     - 1 in ``messages-status``, otherwise none
     - any
   * - clear-to-send messages
     - 3, or 2 in the runs with a copy, with 3 pairs or with a status
     - any
   * - resets
     - 1
     - any

A message of five extents is the shortest in which the pool runs out while the walker waits at the last written
pair and two pairs are then reused before the walker follows its link (case S1 of the design review). An extent of
3 units is issued as two descriptors of different lengths, which is what a repeated acknowledgment needs to
underflow. By default decode links a pair to the next one when it writes that next pair, as case S1 describes.
The constant ``RESERVE_SUCCESSOR`` selects the scheme of the Engine section, in which decode reserves the successor
when it writes a pair. That scheme needs three pairs in the model. With ``TRUNCATION`` decode can end a message with
a zero-length code as its first code, after an even extent (``LINK_TRUNCATED_EVEN``) or after a full pair, where it
cancels the reserved successor. With ``MISMATCH`` a message that is not truncated can report a length mismatch.

.. list-table:: Checks of the message model
   :header-rows: 1

   * - Property
     - Check
   * - a transfer completes only after the walker has issued its last descriptor
     - assertion at the completion
   * - a transfer completes with the status of its message (truncation, length mismatch, remote error)
     - assertion at the completion
   * - an extent retires only after each of its descriptors has been acknowledged
     - assertion at the retirement
   * - every transfer that no reset cuts ends with exactly one completion
     - deadlock check, and the completion frees the context
   * - extents are issued in index order, from pairs of their own transfer
     - assertion when the walker loads an extent
   * - an acknowledgment of a cut transfer or of an earlier open of its tag is never applied
     - assertion on every applied acknowledgment
   * - an acknowledgment of the open transfer that is not a copy is never rejected
     - assertion on every acknowledgment
   * - the count of extents not retired never falls below 0
     - assertion at every decrement
   * - a pair in use belongs to an open transfer
     - invariant
   * - a copy that arrives after its extent has retired is rejected
     - assertion on every applied acknowledgment

The environment delivers every acknowledgment before the second later open of its tag (the generation modulus), and
delivers a copy only after the extent it names has retired. The runs ``messages-age`` and ``messages-early-copy``
drop these limits.

The walker ends a transfer at a cancelled successor in the step that shows it the cancel, at the edge of the
extent before it or at the cancel while the walker waits for the pair. In the engine this takes one or two cycles,
and the completion of the transfer needs the acknowledgment of a descriptor that was issued before it, so the model
does not let the completion come first.

The deadlock check finds every hang. Every rule but the final idle step moves the model toward the end of its
bounded input, so the state graph has no other cycle, and a state from which no transfer can end has no successor.
The reset may also come at power-up, where it changes nothing but its own count, so every state that is reached
without a reset is also reached with the reset spent, where no reset can hide a hang.

Covers show that each case is reached: ``CONTEXT_FREE`` and ``STALE_GENERATION`` for stale acknowledgments,
``NOT_IN_TRANSFER`` for a copy of a retired extent, for a copy whose slot holds a later extent and for a copy whose
pair waits for its initialise operation, a copy after its transfer ended, a message longer than the pool, the walker
waiting for the pair being written, a retired pair kept for the walker and freed when the walker leaves it, a pair
freed by its last acknowledgment, ``TAG_BUSY`` and a reset that cuts a transfer. With truncation they show a
cancelled reservation, a terminator as the first code, the walker ending at a cancelled successor and a transfer
completed by its finish, and with a status the completions with a length mismatch and with a remote error.

The model leaves out configuration packets and the memory BIST, the header errors other than ``TAG_BUSY``, the
total length (a mismatch is chosen at the header), acknowledgments of length 0, addresses, offsets and cookies, the
flit buffer, all queues, credits and back-pressure, and all timing. ``COUNT_UNDERFLOW`` is reached only by a copy
that arrives early. A finish without mismatch or truncation is dropped at the end of its message and is not kept.

Merge pipeline model
~~~~~~~~~~~~~~~~~~~~

The merge model follows the merge cycle by cycle with the tables C and B, the context valid bits, the flags and link
states of the pool, decode's open and finish slots, the initialise slot and the head of the acknowledgment queue.
The macros read one cycle after the address edge, and a read of the word written at the same edge returns undefined
data, on whose use the checker stops. Between two edges an acknowledgment with any context, pair, half, generation,
length and status can enter the empty head. At an edge decode can accept a header, send the finish of its message,
or the table writer can take its next step: a pair written with its initialise operation, with the successor reserved
when more pairs follow, or a terminator, which cancels the reservation. The walker is not modelled and leaves each
pair as soon as it is written, which frees pairs the earliest.

.. list-table:: Merge pipeline, counted from the edge that admits an operation (edge 0)
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - admission
     - a finish that reads B, else the acknowledgment at the head, chosen from registers. C and B are read at edge
       0, and the pair's flags and link state are sampled with the retirement that the modify stage makes at that
       edge.
   * - 1
     - modify
     - read data, replaced by the last write to C or to B when the pair or the context matches, checks, new count
       and entry, write of C, of B and of the flag at edge 1

An initialise operation writes C in any cycle in which the modify stage holds no acknowledgment that leaves bytes,
and an open writes B in any cycle in which it holds neither a finish nor a reserved acknowledgment. The registers of
the last write to C and to B capture every write, whatever its source.

A reference applies each operation whole at the edge that orders it: an initialise operation or an open at the edge
that writes it, a finish or an acknowledgment at its admission edge after the writes of that edge. It keeps a count
per extent and a count of extents not retired per transfer, as a full read-modify-write of C and B would. The
pipeline must give the reference's cause, pair retirement and completion when the operation leaves the modify stage.
While no operation is in flight, C must hold the extents that the reference holds, and B the reference's entry,
where an extent that has retired beside a partner that has not is still counted.

.. list-table:: Checks of the merge model
   :header-rows: 1

   * - Property
     - Check
   * - every operation has the cause, pair retirement and completion of the reference
     - assertions in the modify stage
   * - no operation is lost or applied twice
     - invariant on the tables against the reference
   * - no read data that met a write is used
     - the checker stops on undefined data
   * - the count of extents not retired never falls below 0
     - assertion in the modify stage
   * - no initialise operation waits more than 2 cycles and no open more than 3, and no acknowledgment waits more
       than 1 cycle while both of decode's slots are empty
     - assertions on the waiting counts
   * - a dropped finish reports neither a mismatch nor a truncation and does not complete its transfer
     - assertion at the drop
   * - a finish is taken only while its transfer is open, and no transfer completes before its finish has left
       decode's slot
     - assertions in the reference
   * - no acknowledgment of an extent of the transfer that decode has open is rejected ``CONTEXT_FREE``
     - assertion in the modify stage

Covers show a word forwarded from an acknowledgment and from an initialise operation, a context entry forwarded, a
retirement of the admission edge sampled, a lone extent retired, a failed write applied, a transfer completed by an
acknowledgment, a copy rejected while its pair waits for its initialise operation, an acknowledgment held for an
initialise operation, admission held for a waiting open and a finish sent with the next header.
With truncation and a mismatch they show a cancelled reservation, a terminator as the first code, a transfer
completed by its finish and an acknowledgment held for a finish.

No acknowledgment or finish reads B at the edge at which an open is written, because acknowledgments of the open's
context and every finish wait while the open is in decode's slot. The capture of opens in the register of the last
write to B is therefore never used, and the model cannot show that it matters.

.. list-table:: Sizes of the merge model
   :header-rows: 1

   * - Item
     - Model
     - Engine
   * - contexts
     - 2
     - 64
   * - extent pairs
     - 2
     - 128
   * - generation
     - modulo 2
     - modulo 256
   * - extents in a message
     - 1 or 3
     - 1 to 512
   * - bytes of an extent, of an acknowledgment
     - 2, and 1 or 2
     - 1 to 65,535, and 1 to 4,096
   * - headers
     - 2
     - any
   * - acknowledgments
     - 3, or 2 in ``merge-finish`` and 4 in ``merge-no-open-hold``
     - any
      * - failed writes
     - 1, or none in ``merge-finish``, ``merge-no-open-hold`` and the finish runs
     - any
   * - cycles an open waits before it holds admission (``OPEN_WAIT``)
     - 2
     - 16


A terminator and a length mismatch are offered only in ``merge-finish`` and in the runs that fail on a finish. The
model leaves out acknowledgments of length 0, extent indices (the owner stands for both), the queue entries behind
the head, the completion queue with its back-pressure and the walker's start.

Results
~~~~~~~

The runs below were made with ``make model`` on two threads, which took 11 minutes 40 seconds with compilation.
The time is the checker's own and the memory its peak resident size, measured in a separate run of the same
checker.

.. list-table:: Runs that must pass
   :header-rows: 1

   * - Run
     - Settings
     - States
     - Rules fired
     - Time
     - Memory
   * - ``messages``
     - as in the file
     - 2,507,931
     - 8,417,731
     - 30 s
     - 150 MB
   * - ``messages-copy``
     - ``MESSAGES=2 COPIES=1``
     - 2,855,440
     - 10,835,332
     - 38 s
     - 167 MB
   * - ``messages-reserve``
     - ``RESERVE_SUCCESSOR=true PAIRS=3 MAX_COUNT=7 MESSAGES=2``
     - 1,282,551
     - 4,353,484
     - 26 s
     - 87 MB
   * - ``messages-truncation``
     - ``RESERVE_SUCCESSOR=true PAIRS=3 MAX_COUNT=5 MESSAGES=2 TRUNCATION=true``
     - 6,232,928
     - 20,202,757
     - 109 s
     - 398 MB
   * - ``messages-status``
     - ``MESSAGES=2 MISMATCH=true FAILED_WRITES=1``
     - 4,456,353
     - 13,841,338
     - 57 s
     - 273 MB
   * - ``merge``
     - as in the file
     - 3,564,976
     - 10,534,073
     - 61 s
     - 268 MB
   * - ``merge-finish``
     - ``TRUNCATION=true MISMATCH=true FAILED_WRITES=0 ACKNOWLEDGMENTS=2``
     - 3,071,347
     - 10,314,082
     - 58 s
     - 197 MB

.. list-table:: Runs that must fail
   :header-rows: 1

   * - Run
     - Settings
     - Error
   * - ``messages-weak-release``
     - ``FREE_NEEDS_LEFT=false`` (pair freed when both extents retire)
     - extents issued out of order
   * - ``messages-reserve-weak-release``
     - ``FREE_NEEDS_LEFT=false`` with reserved successors and 3 pairs
     - extents issued out of order
   * - ``messages-no-left-at-end``
     - ``LEFT_AT_END=false`` (no left flag for the pair in which the transfer ends)
     - a pair in use belongs to no open transfer
   * - ``messages-no-left-at-cancel``
     - ``LEFT_AT_CANCEL=false`` with truncation (no left flag for a cancelled successor)
     - a pair in use belongs to no open transfer
   * - ``messages-no-odd-flag``
     - ``ODD_FLAG_AT_WRITE=false`` (no odd flag for an unused odd half)
     - deadlock
   * - ``messages-no-retire-flag``
     - ``RETIRE_FLAG=false`` (a retiring acknowledgment sets no flag)
     - a pair in use belongs to no open transfer
   * - ``messages-lone-decrement``
     - ``LONE_DECREMENT=2``
     - count of extents below 0
   * - ``messages-no-count-wait``
     - ``WALKER_WAITS_FOR_COUNT=false``
     - acknowledgment of the open transfer rejected
   * - ``messages-open-overtaken``
     - ``OPEN_CONTEXT_HOLD=false`` (acknowledgments pass the open of their context)
     - acknowledgment of the open transfer rejected
   * - ``messages-failed-unreserved``
     - ``RESERVE_FAILED=false`` with a failed write
     - completion status differs from the message
   * - ``messages-drop-finishes``
     - ``DROP_ALL_FINISHES=true`` with a mismatch
     - completion status differs from the message
   * - ``messages-no-finish-hold``
     - ``FINISH_HOLD=false`` with a mismatch (acknowledgments pass a waiting finish)
     - completion status differs from the message
   * - ``messages-age``
     - ``AGE_LIMIT=false``
     - stale acknowledgment applied
   * - ``messages-early-copy``
     - ``MESSAGES=2 COPIES=1 EARLY_COPY=true``
     - deadlock
   * - ``messages-reserve-two-pairs``
     - ``RESERVE_SUCCESSOR=true`` with 2 pairs
     - deadlock
   * - ``merge-no-forwarding``
     - ``FORWARDING=false``
     - undefined read data used
   * - ``merge-no-initialisation-forwarding``
     - ``FORWARD_INITIALISE=false`` (initialise operations not captured for forwarding)
     - undefined read data used
   * - ``merge-registered-write``
     - ``WRITE_REGISTERED=true`` (the last-write register drives the write ports)
     - undefined read data used
   * - ``merge-no-retire-flag``
     - ``RETIRE_FLAG=false``
     - tables differ from the reference
   * - ``merge-unsampled-retirement``
     - ``SAMPLE_RETIREMENT=false`` (flags sampled without the retirement of the admission edge)
     - outcome differs from the reference
   * - ``merge-pending-held``
     - ``PENDING_NOT_HELD=false`` (a pair whose initialise operation waits counts as held)
     - outcome differs from the reference
   * - ``merge-no-odd-flag``
     - ``ODD_FLAG_AT_WRITE=false``
     - pair retirement differs from the reference
   * - ``merge-lone-decrement``
     - ``LONE_DECREMENT=2``
     - count of extents below 0
   * - ``merge-failed-unreserved``
     - ``RESERVE_FAILED=false``
     - tables differ from the reference
   * - ``merge-open-priority``
     - ``OPEN_PRIORITY=true`` (an open takes B from a reserved acknowledgment)
     - tables differ from the reference
   * - ``merge-decode-open``
     - ``OPEN_SLOT_FREE=false`` (a context counts as open from its valid bit)
     - outcome differs from the reference
   * - ``merge-no-open-hold``
     - ``OPEN_HOLD=false`` with 4 acknowledgments
     - open starved
   * - ``merge-no-initialisation-hold``
     - ``INIT_HOLD=false``
     - initialise operation starved
   * - ``merge-initialisation-priority``
     - ``INIT_PRIORITY=true`` (acknowledgments held while an initialise operation waits)
     - acknowledgment starved
   * - ``merge-drop-finishes``
     - ``DROP_ALL_FINISHES=true`` with a mismatch
     - dropped finish changes the transfer
   * - ``merge-no-finish-hold``
     - ``FINISH_HOLD=false`` with a mismatch
     - transfer completed before its finish
   * - ``merge-finish-before-open``
     - ``FINISH_AFTER_OPEN=false`` with a mismatch
     - finish taken while its transfer is not open

The message model leaves the choice between decode's valid bit and the open written into B to the merge model. At the
level of messages no acknowledgment of a context is applied while its open waits, so the two bits cannot differ when
an acknowledgment is applied.

Decisions
~~~~~~~~~

The models fixed the following points, which the RTL must keep.

1. A half of C holds the owner context, the extent index and a live bit beside its count. An acknowledgment that
   retires its extent leaves C unchanged, and the retirement is the extent's flag in the pool. An acknowledgment of
   a retired extent is therefore ``NOT_IN_TRANSFER`` through that flag, and reset sets every flag, so neither reset
   nor a release has to clear C.
2. The open takes no admission cycle and is written into B from decode's one-entry slot, and decode takes no header
   while the slot is full. While the open waits, the merge holds at admission every acknowledgment of that context,
   and it counts the context as free for an acknowledgment that was admitted before the open reached the slot.
   Until the open is written, an acknowledgment of the old use is rejected ``CONTEXT_FREE``.
3. No acknowledgment may reach the merge before the initialise operation of its pair has been written. The model
   enforces this by the walker, which issues from a pair only after its initialise operation. A bound serves as
   well, if the initialise operation waits fewer cycles than the shortest path from the walker's descriptor register
   through the top and back to the merge's admission, and that wait is at most two cycles. A pair whose initialise
   operation still waits in the slot is not held, because C keeps the counts and live bits of its last use until
   the operation is written.
4. The pool keeps three flags per pair: the walker has left it, its even extent has retired and its odd extent has
   retired. The pair is free when all three are set. The odd flag is also set when a pair with an unused odd half is
   written, both extent flags are set when a reservation is cancelled, and the left flag is also set when a
   transfer ends at a cancelled successor. Whichever of the merge and the walker acts last frees the pair. With
   reserved successors the pool must hold at least three pairs.
5. The walker follows a link only after decode has written the pair that it names. The link is a flop and keeps its
   value until decode writes it again.
6. An initialise operation writes both halves of C, an absent odd half with count 0 and its live bit clear, so that
   forwarding from it supplies a whole word. The pair retires with its one extent through the odd flag, and B's count
   falls by the count of the link state, 1 for ``LINK_LAST_EVEN`` and ``LINK_TRUNCATED_EVEN`` and 2 otherwise.
7. The merge writes C and B at the end of the modify cycle, straight from the modify logic. An acknowledgment writes
   C only when bytes remain in its extent, and writes B only when B's port was reserved at admission because the
   other extent's flag was set or the write failed. An open is written into B from decode's slot. The registers of
   the last write to C and to B capture every write, initialise operations and opens included, and are the only
   source of forwarding. A register between the modify logic and the write port would need a second source, for
   the acknowledgment two cycles behind.
8. C's write port goes to an acknowledgment that leaves bytes in its extent, and otherwise to the initialise
   operation. A lost port holds admission once, so the initialise operation waits at most two cycles. An open that
      has waited ``OPEN_WAIT`` cycles holds admission while it still cannot be written, so it is written by cycle
   ``OPEN_WAIT`` + 2 in the slot. The engine waits 16 cycles and the model 2, because the model's few
   acknowledgments never hold the port longer.
9. An acknowledgment is rejected as stale as long as fewer than 256 later opens of its tag precede its arrival.
10. A copy of an acknowledgment is rejected only once its extent has retired. A copy that arrives earlier is applied
    like the original, so the transmit side must send exactly one acknowledgment for each descriptor.
11. A finish without a length mismatch or a truncation is dropped at once. A finish with either is admitted ahead
    of acknowledgments once no open waits in decode's slot, and no acknowledgment is admitted while it waits, so the
    acknowledgment that completes the transfer finds the finish in B.

Bench cases
~~~~~~~~~~~

The failing runs below give bench cases. The runs that the interface permits are checked with the outcome below.
The cases marked as outside the interface show a stimulus that the transmit side must not produce.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - From
     - Stimulus
     - Expected
   * - ``messages-weak-release``, ``messages-reserve-weak-release``
     - On one engine a transfer of one extent whose acknowledgment is held, then a transfer of 300 extents whose
       acknowledgments are held until decode stops for lack of a pair. The acknowledgments of the last written pair
       are returned first, then the held one of the first transfer, then the rest.
     - Every extent of the long transfer is issued once, in index order with contiguous offsets, and both transfers
       complete once with ``OK``.
   * - ``messages-no-left-at-end``
     - 200 transfers of one extent each on one engine, each acknowledged before the next header, then a transfer of
       512 extents.
     - All 201 transfers complete with ``OK``.
   * - ``messages-no-count-wait``
     - A transfer of 512 extents decoded on one engine while a second transfer on that engine receives one
       acknowledgment a cycle, and every descriptor of the long transfer is acknowledged at the earliest cycle.
     - No error completion, both transfers complete with ``OK``.
   * - ``merge-decode-open``, ``merge-no-forwarding``
     - A transfer's first descriptor leaves, a reset follows, and the tag is opened again with the same extents.
       The acknowledgment of the old descriptor is offered from 0 to 12 cycles after the new header, one delay in
       each round.
     - The old acknowledgment is rejected ``CONTEXT_FREE`` or ``STALE_GENERATION`` and the new transfer completes
       once with ``OK``.
   * - ``messages-age``
     - An acknowledgment is held across a reset while its tag is opened and completed 255 more times, then returned
       while the 255th later transfer is open with an extent of the same index.
     - Rejected ``STALE_GENERATION``. With 256 later opens the interface gives no guarantee.
   * - ``messages-early-copy``
     - Outside the interface. An extent of 6,000 bytes is issued as 4,096 and 1,904 bytes, and the acknowledgment of
       the 1,904-byte descriptor arrives twice before the other.
     - The 4,096-byte acknowledgment is rejected ``COUNT_UNDERFLOW`` and the transfer never completes. With an
       extent of 8,192 bytes the transfer completes before its first descriptor is acknowledged.
   * - ``merge-initialisation-priority``
     - A transfer of 512 extents decoded on one engine while 120 held acknowledgments of another transfer on that
       engine are returned one a cycle.
     - The engine takes on average at least one acknowledgment every two cycles, and the other transfer's
       completion leaves before the long transfer's last descriptor.
   * - ``merge-registered-write``, ``merge-no-forwarding``
     - Two transfers on one engine with extents of 16 descriptors in different pairs, acknowledged alternately one a
       cycle, and then both halves of one pair acknowledged back to back.
     - Every acknowledgment is applied, each transfer completes once with ``OK``.
