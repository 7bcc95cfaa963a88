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

The message model is one engine seen at the level of messages. Decode takes headers, opens contexts and writes
extents into pairs of the pool. The walker issues the descriptors of all open transfers in any interleaving. The
network holds the acknowledgments in flight, delivers them in any order and can deliver one of them twice. The merge
applies one operation at a time, either the initialisation of a pair, which for the first pair of a transfer also
opens the context in B, or an acknowledgment with the checks and causes of the interface. A reset can come at any
time. It cuts every transfer and keeps the generations, the memories and the acknowledgments in flight.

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
     - 1, 2 or 5, or 1, 2 or 7 with 3 pairs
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
   * - clear-to-send messages
     - 3, or 2 in the runs with a copy or with 3 pairs
     - any
   * - resets
     - 1
     - any

A message of five extents is the shortest in which the pool runs out while the walker waits at the last written
pair and two pairs are then reused before the walker follows its link (case S1 of the design review). An extent of
3 units is issued as two descriptors of different lengths, which is what a repeated acknowledgment needs to
underflow. By default decode links a pair to the next one when it writes that next pair, as case S1 describes.
The constant ``RESERVE_SUCCESSOR`` selects the scheme of the Engine section, in which decode reserves the successor
when it writes a pair. That scheme needs three pairs in the model.

.. list-table:: Checks of the message model
   :header-rows: 1

   * - Property
     - Check
   * - a transfer completes only after the walker has issued its last descriptor
     - assertion at the completion
   * - an extent retires only after each of its descriptors has been acknowledged
     - assertion at the retirement
   * - every transfer that no reset cuts ends with exactly one completion
     - deadlock check, and the completion frees the context
   * - extents are issued in index order, from pairs of their own transfer
     - assertion when the walker loads an extent
   * - an acknowledgment of a cut transfer or of an earlier open of its tag is never applied
     - assertion on every applied acknowledgment
   * - a pair in use belongs to an open transfer
     - invariant
   * - a copy that arrives after its extent has retired is rejected
     - assertion on every applied acknowledgment

The environment delivers every acknowledgment before the second later open of its tag (the generation modulus), and
delivers a copy only after the extent it names has retired. The runs ``messages-age`` and ``messages-early-copy``
drop these limits.

The deadlock check finds every hang. Every rule but the final idle step moves the model toward the end of its
bounded input, so the state graph has no other cycle, and a state from which no transfer can end has no successor.
The reset may also come at power-up, where it changes nothing but its own count, so every state that is reached
without a reset is also reached with the reset spent, where no reset can hide a hang.

Covers show that each case is reached: ``CONTEXT_FREE`` and ``STALE_GENERATION`` for stale acknowledgments,
``NOT_IN_TRANSFER`` for a copy of a retired extent and for a copy whose slot holds a later extent, a copy after its
transfer ended, a message longer than the pool, the walker waiting for the pair being written, a retired pair kept
for the walker and freed when the walker leaves it, ``TAG_BUSY`` and a reset that cuts a transfer.

The model leaves out configuration packets and the memory BIST, the header errors other than ``TAG_BUSY``,
zero-length codes with the finish operation and cancelled reservations, the total length, failed writes,
acknowledgments of length 0, addresses, offsets and cookies, the flit buffer, all queues, credits and
back-pressure, and all timing. ``COUNT_UNDERFLOW`` is reached only by a copy that arrives early.

Merge pipeline model
~~~~~~~~~~~~~~~~~~~~

The merge model follows the pipeline cycle by cycle with the tables C and B and the open bits. The macros read one
cycle after the address edge, and a read of the word written at the same edge returns undefined data, on whose use
the checker stops. In every cycle one acknowledgment and one initialisation can arrive, with any context, pair,
half and generation.

.. list-table:: Merge pipeline, counted from the edge that grants an operation (edge 0)
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 1
     - read
     - C at the pair and B at the context are read at edge 1. An initialisation reads nothing, which is the cycle
       that the read stage loses to it.
   * - 2
     - modify
     - read data, replaced by the write stage's word or entry when the pair or the context matches, checks, new
       count and entry, write of C (masked to the half) and of B at edge 2. An initialisation writes both halves of
       C, and when it opens a transfer also B and the open bit.
   * - 3
     - write
     - holds the word and entry written at edge 2 as the only source of forwarding, and the completion

The grant at edge 0 takes the waiting initialisation or the waiting acknowledgment. When both wait they alternate,
so neither waits more than one cycle. A reference applies each operation whole at its grant and records its cause,
its pair release and its completion. The pipeline must give the same when the operation leaves the modify stage,
and C, B and the open bits must equal the reference's whenever the read and modify stages are empty.

.. list-table:: Checks of the merge model
   :header-rows: 1

   * - Property
     - Check
   * - every operation has the outcome, pair release and completion of the reference
     - assertions in the modify stage
   * - no operation is lost or applied twice
     - invariant on the tables against the reference
   * - no read data that met a write is used
     - the checker stops on undefined data
   * - no acknowledgment and no initialisation waits more than one cycle
     - assertions on the waiting counts

Covers show a word forwarded over a read that met its write, the other half of a word forwarded, an
initialisation forwarded to an acknowledgment, a context entry and an open forwarded, a pair released when its
partner retired in the cycle before, a transfer completed by back-to-back acknowledgments, and an acknowledgment
held for an initialisation.

The model has 2 contexts, 2 pairs, a generation modulo 2 and a count of 1 per extent, and a run offers 3
acknowledgments and 2 initialisations. It leaves out acknowledgment lengths other than 1, failed writes, the finish
operation, extent indices (the owner stands for both), the queue entries behind the waiting one, and the completion
queue with its back-pressure.

Results
~~~~~~~

The runs below were made with ``make model`` on two threads, which took 4 minutes 44 seconds with compilation. The
time is the checker's own and the memory its peak resident size, measured in a separate run of the same checker.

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
     - 4,513,526
     - 14,691,000
     - 42 s
     - 256 MB
   * - ``messages-copy``
     - ``MESSAGES=2 COPIES=1``
     - 4,984,173
     - 19,209,798
     - 48 s
     - 275 MB
   * - ``messages-reserve``
     - ``RESERVE_SUCCESSOR=true PAIRS=3 MAX_COUNT=7 MESSAGES=2``
     - 5,497,401
     - 17,737,701
     - 70 s
     - 340 MB
   * - ``merge``
     - as in the file
     - 1,615,369
     - 6,769,465
     - 31 s
     - 113 MB

.. list-table:: Runs that must fail
   :header-rows: 1

   * - Run
     - Settings
     - Error
   * - ``messages-weak-release``
     - ``FREE_RULE=1`` (pair freed when both extents retire)
     - extents issued out of order
   * - ``messages-reserve-weak-release``
     - ``FREE_RULE=1`` with reserved successors and 3 pairs
     - extents issued out of order
   * - ``messages-no-last-exception``
     - ``FREE_RULE=2`` (no release of the last pair while the walker points at it)
     - a pair in use belongs to no open transfer
   * - ``messages-reserve-two-pairs``
     - ``RESERVE_SUCCESSOR=true`` with 2 pairs
     - deadlock
   * - ``messages-no-count-wait``
     - ``WALKER_WAITS_FOR_COUNT=false``
     - deadlock
   * - ``messages-decode-open``
     - ``MERGE_OPEN_BIT=false`` (the merge takes decode's valid bit)
     - stale acknowledgment applied
   * - ``messages-age``
     - ``AGE_LIMIT=false``
     - stale acknowledgment applied
   * - ``messages-early-copy``
     - ``MESSAGES=2 COPIES=1 EARLY_COPY=true``
     - deadlock
   * - ``merge-no-forwarding``
     - ``FORWARDING=false``
     - undefined read data used
   * - ``merge-initialisation-priority``
     - ``INIT_PRIORITY=true``
     - acknowledgment starved
   * - ``merge-registered-write``
     - ``WRITE_REGISTERED=true`` (the write stage drives the write port)
     - undefined read data used

Decisions
~~~~~~~~~

The models fixed the following points, which the RTL must keep.

1. A half of C holds the owner context and the extent index beside its count, and a half whose count is 0 holds no
   extent. An acknowledgment of a retired extent is therefore ``NOT_IN_TRANSFER``, and neither reset nor a release
   has to clear C.
2. The merge treats a context as open only from the operation that writes its new generation into B. Until then an
   acknowledgment of the old use is rejected ``CONTEXT_FREE``. If the merge instead reads a valid bit that decode
   sets at the header, no acknowledgment may be admitted between the cycle in which the merge first sees the bit and
   the admission of the open operation.
3. No acknowledgment may reach the merge before the initialisation of its pair has been granted. The model enforces
   this by the walker, which issues from a pair only after its initialisation. A bound serves as well, if the
   initialisation waits fewer cycles than the shortest path from the walker's descriptor register through the top
   and back to the merge's admission.
4. A pair returns to the free map when both its extents have retired and the walker has left it, or when it holds
   the transfer's last extent. Whichever of the merge and the walker acts second releases it, so the pool keeps a
   flag per pair for each condition. With reserved successors the pool must hold at least three pairs.
5. The walker follows a link only after decode has written the pair that it names. The link is a flop and keeps its
   value until decode writes it again.
6. An initialisation writes both halves of C, the half of an absent odd extent with count 0, so that forwarding from
   it supplies a whole word and the pair retires with its one extent.
7. The merge writes C and B at the end of the modify cycle, straight from the modify logic. The write stage is a
   register of the word and entry just written and the only source of forwarding. A register between the modify
   logic and the write port would need a second source, for the acknowledgment two cycles behind.
8. The grant alternates between a waiting initialisation and a waiting acknowledgment, and an initialisation takes
   the read stage's slot, so each waits at most one cycle.
9. An acknowledgment is rejected as stale as long as fewer than 256 later opens of its tag precede its arrival.
10. A copy of an acknowledgment is rejected only once its extent has retired. A copy that arrives earlier is applied
    like the original, so the transmit side must send exactly one acknowledgment for each descriptor.

Bench cases
~~~~~~~~~~~

Each failing run gives a bench case. The runs that the interface permits are checked with the outcome below. The
cases marked as outside the interface show a stimulus that the transmit side must not produce.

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
   * - ``messages-no-last-exception``
     - 200 transfers of one extent each on one engine, each acknowledged before the next header, then a transfer of
       512 extents.
     - All 201 transfers complete with ``OK``.
   * - ``messages-no-count-wait``
     - A transfer of 512 extents decoded on one engine while a second transfer on that engine receives one
       acknowledgment a cycle, and every descriptor of the long transfer is acknowledged at the earliest cycle.
     - No error completion, both transfers complete with ``OK``.
   * - ``messages-decode-open``, ``merge-no-forwarding``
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
