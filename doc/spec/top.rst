Top
---

``rte_top`` holds four units of its own around the four engines. Flits and acknowledgments enter the ingress in
the south strip, are steered to one engine each, and leave the engines as descriptors and completions that the
egress in the north region merges onto the output ports. Configuration packets and flits of an unknown kind go
from the ingress to the configuration unit, whose responses join the completion merge. The memory BIST
controller shares the north region with the egress and the configuration unit.

.. list-table:: Units
   :header-rows: 1

   * - Module
     - Place
     - Contents
   * - ``rte_ingress``
     - south strip
     - reset pipeline, flit and acknowledgment head registers with their skid queues, message tracking,
       steering, credit counters, the stop for the memory BIST
   * - ``rte_egress``
     - north region
     - receive queues, descriptor and completion arbiters, output stages, error signals for the counters
   * - ``rte_config``
     - north region
     - packet queue, registers, responses and ``BAD_KIND`` errors, hand-off to the memory BIST
   * - ``rte_mbist``
     - north region
     - BIST select and bus registers, March C- sequencer, settling and result collection
   * - ``rte_top_fifo``, ``rte_top_queue``, ``rte_top_output``, ``rte_top_arbiter``
     - in the units above
     - queue with pointers, receive queue with bypass and credit, output register with its two-entry queue,
       round-robin arbiter

Every register that holds control state has a synchronous reset. Data registers and queue entries have none.
The RTL carries its assertions between ``ifndef SYNTHESIS`` guards.

Ingress
~~~~~~~

Each input port has a head register and a two-entry skid queue. An accepted flit is loaded straight into the head
register when the head is free and the skid queue is empty, and into the skid queue otherwise. The head is free
when it is empty or when its flit leaves in the current cycle. The head register drives the spine directly, so
the 512-bit path from the south strip to each engine's input register holds only wire and the repeaters that the layout adds. The flit's valid is
steered to one engine by the register ``flit_valid[k]``, which is set in the cycle in which the head is loaded
or, for a head that waits for a credit, in the cycle in which the credit arrives.

``cts_ready`` and ``ack_ready`` are registers. Each is set for the next cycle only if at most one skid entry is
in use after the current edge, so a flit that arrives in the next cycle always finds room. The second entry holds
the flit accepted at the edge at which the first one was filled, which a registered ready cannot refuse. Both are
also cleared by the stop for the memory BIST (see Memory BIST).

Message tracking runs as flits are accepted, before they are queued. A counter holds the number of continuation
flits still to come. At 0 the accepted flit is a header. A clear-to-send header with *n* extent codes sets the
counter to ``(n + 4) / 16`` for *n* above 11 and to 0 otherwise, which gives 64 for a count of 1023. Every
continuation flit goes to the engine of its header and decrements the counter. A header of any other kind is a
one-flit message for the configuration unit. Each queued entry carries its class (engine number, configuration
unit, start of the memory BIST) with the flit, so the head decides its target without decoding it again.

The engine sees the tag with ``tag[1:0]`` cleared. The ingress clears bits 17:16 of slot 0 of every clear-to-send
header and bits 1:0 of every acknowledgment as they are queued. Configuration packets and unknown kinds keep the
full slot 0, since their tag and data are returned in the completion.

Reset pipeline
^^^^^^^^^^^^^^

``rst_n`` passes two registers in the ingress. The second drives the top's logic as ``reset`` (active high), and
four copies at the same depth drive the engines' ``rst_n``, which each engine registers once more. ``cts_ready``,
``ack_ready``, ``desc_valid`` and ``cpl_valid`` take ``rst_n`` from the pin as a synchronous clear, and are also
held clear while ``reset`` is asserted.

.. list-table:: Release, edge 0 being the first edge that samples ``rst_n`` high
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - first reset register high
   * - 1
     - second register and the engine copies high
   * - 2
     - first edge of the top's logic out of reset, release counter 1; engine reset registers high
   * - 3
     - first edge of the engines' logic out of reset, release counter 2
   * - 4
     - ``cts_ready`` and ``ack_ready`` high
   * - 5
     - first transfer can be accepted
   * - 6
     - that flit or acknowledgment reaches an engine's input register

The release counter (``RESET_RELEASE_CYCLES``, 2) counts the engines' extra reset register and its buffer tree,
so no flit reaches an engine that is still in reset. Ready rises four edges after the release, within the eight
that the interface document allows. On entry, the handshake registers clear at the edge that first samples
``rst_n`` low, and the top's logic two edges later. The credit counters and the BIST bus registers are held in
reset for the whole of the 16-cycle minimum, so credits and operations in flight before the reset are lost
together with the state they belong to.

Credits
^^^^^^^

The ingress keeps one counter for each engine's flit buffer, one for each engine's acknowledgment queue, and one
for the configuration unit's packet queue. A counter starts at the receiver's depth, decrements when a valid is
sent, and increments when the receiver's credit pulse has passed the ingress's own input register. A head
register sends only if its counter is above zero after the current cycle, so the counter is read together with
the send and the credit of the same cycle. The egress returns one credit for each entry that its arbiter takes
from a receive queue, and the configuration unit keeps a counter for the egress's response queue in the same way.

.. list-table:: Credits and queue depths
   :header-rows: 1

   * - Channel
     - Receiver
     - Depth
     - Loop (cycles)
   * - flits to engine *k*
     - engine flit buffer
     - 3 (``FLIT_CREDITS``)
     - engine's loop plus 3 at the top
   * - acknowledgments to engine *k*
     - engine acknowledgment queue
     - 4 (``ACK_CREDITS``)
     - engine's loop plus 3 at the top
   * - descriptors from engine *k*
     - egress receive queue
     - 4 (``DESC_CREDITS``)
     - 3 at the top and engine
   * - completions from engine *k*
     - egress receive queue
     - 4 (``CPL_CREDITS``)
     - 3 at the top and engine
   * - packets to the configuration unit
     - packet queue
     - 4 (``REQUEST_CREDITS``)
     - 3
   * - responses and ``BAD_KIND`` errors
     - egress response queue
     - 4 (``RESPONSE_CREDITS``)
     - 3

A receive queue of the top is bypassed when empty, so a valid that arrives in cycle *t* can be taken in cycle
*t*. The credit register then pulses in *t* + 1, the sender's credit register holds it in *t* + 2, and a sender
that counts as the ingress does sends on it in *t* + 3. Three entries cover that loop at one transfer a cycle,
and the fourth allows one more register in the sender's counter. On the inbound channels the top's share of the
loop is the engine's credit register to its own input register (1), the counter to the head register (1), and
the spine to the engine's input register (1). The engine sizes its buffers for the rest.

Egress
~~~~~~

Each engine output feeds two receive queues of four entries, one for descriptors and one for completions. A fifth
queue of four entries takes the configuration unit's responses. A queue is bypassed while empty, so the engine's
output register reaches the north output register in one cycle through the queue and the arbiter. The engine
number is written into ``desc_data[94:93]`` and ``cpl_data[33:32]`` of every descriptor and completion of an
engine at the arbiter's multiplexer. Responses and ``BAD_KIND`` errors keep their full tag.

Arbiters
^^^^^^^^

The descriptor arbiter serves the four descriptor queues, and the completion arbiter the four completion queues
and the response queue. Both grant round robin, starting after the last grant. The order is held in a register
of *N* × *N* bits that tells, for each pair of requesters, which goes first, so a grant is a request gated by
the requests that go before it (two gate levels) and the order is reloaded from a constant selected by the
grant. An arbiter grants only while its output stage has room, and at most one entry a cycle.

Output stages
^^^^^^^^^^^^^

Each output port has an output register and a two-entry queue behind it. The register loads when ``ready`` is 1
or it holds nothing, so ``desc_ready`` and ``cpl_ready`` drive its load enable and nothing else but the queue's
pointers and count. It loads the queue's head, or the arbiter's entry when the queue is empty. The arbiter writes
whenever the queue holds fewer than two entries, a condition read from the count register, so ``ready`` never
reaches the arbiter. With ``ready`` held at 1 the queue stays empty and one entry leaves each cycle. A ready that
drops for one cycle puts one entry into the queue and costs the arbiter no cycle. Queue entries are written
whenever data arrives, so only the pointers depend on the late handshake signals.

The completion stage reports each completion of kind error that leaves with a cause from 0x10 to 0x14 or from
0x20 to 0x24 to the configuration unit as a registered pulse.

Configuration unit
~~~~~~~~~~~~~~~~~~

Packets wait in a queue of four entries and are executed one at a time in packet order, each when a response
credit is free. The response is a completion of kind configuration with the packet's response tag, or an error
of cause ``BAD_KIND`` with slot 0 as data when the kind is neither 2 nor 3. A write takes effect at the edge that
ends its execution, so a following read sees it. The error counters increment on the egress pulses, hold at
0xFFFF, and are cleared by a write, which wins over a count in the same cycle. Registers, addresses and status
follow the interface document (Bowenite-RTE interface, Configuration packets).

A write of 1 in bit 0 to ``MBIST_CONTROL`` is flagged as a start by the ingress as it is accepted. The
configuration unit executes it without a response, pulses ``mbist_start`` and executes nothing further until the
controller is done. It then sends the late response, stores the flags in ``MBIST_RESULT`` unless the test was
refused, and pulses ``resume`` to the ingress, which reopens the ports.

Memory BIST
~~~~~~~~~~~

The ingress decodes the start at the pin. ``cts_ready`` is already 0 in the cycle after the edge that accepts
the start packet, so no flit is accepted after it. Traffic accepted before it is forwarded and completed as usual,
and configuration packets ahead of it reach the configuration unit first and execute in order.

When ``ack_ready`` falls depends on what is ahead of the start. A start that is loaded straight into the head
register has nothing ahead of it, and ``ack_ready`` is 0 in the same cycle as ``cts_ready``. A start that goes
into the skid queue sets ``start_behind``. ``ack_ready`` then keeps following the acknowledgment skid queue alone
until the edge at which the head passes the start to the configuration unit (``request_valid`` with
``request_start``), which clears both ``start_behind`` and ``ack_ready``. The flits ahead can be engine flits
that wait for a flit credit, and an engine with a full extent pool returns one only after acknowledgments have
freed a pair. If the port closed at acceptance, neither the flits nor the start would move. Acknowledgments
accepted up to the fall of ``ack_ready`` are forwarded and applied as usual. A reset clears ``start_behind``
together with the stop and the queued start.

The controller then waits for the block to settle. The ingress (head and skid registers empty, every
acknowledgment and packet credit home), the configuration unit (no packet queued, every response credit home) and
the egress (every queue and output stage empty) must be quiet, and each engine must be settled. An engine is
settled when it is idle (``idle``, and every flit credit of that engine home), or when it is busy (``busy``) and
returns no flit credit. A busy engine can hold flits, decoded extents and a full pool that wait for
acknowledgments, which the stopped port holds back, so it may never become idle. Each status is seen through one
register. The condition must hold for ``MBIST_SETTLE_CYCLES`` (8) cycles in a row, and the count restarts whenever
it breaks. That is longer than the status path, which is an engine's output register, the top's input register
and the combined register (3), plus the two credit registers between the top and an engine. At the end of the
settling time the registered ``busy`` of every engine is checked. If any engine is busy, the test is refused with
status ``MBIST_REFUSED`` and data 0, and ``resume`` reopens the ports, so the held acknowledgments are taken and
the open transfers go on. Otherwise the test starts.

The start packet is the last flit accepted and has left the ingress before the controller sees it, so the flit
head and skid registers are empty while the controller settles. Acknowledgments accepted after the start are
covered by the quiet ingress. Three cases remain:

* An engine that is neither idle nor busy is waited for. Its work does not depend on acknowledgments: a header in
  decode before its context opens, a rejected message being discarded, a completion on its way to the egress, or
  a flit in the spine. It becomes idle or busy within a few cycles.
* A context that closes while the block settles restarts the count, because a fall of the registered ``busy``
  breaks the condition. The count then runs again with the engine idle, so the completion of the closed transfer
  is seen in the egress as at a start on an idle block. Only acknowledgments accepted up to the edge at which
  ``ack_ready`` falls can close a context. The merge closes it in the cycle after it takes the acknowledgment
  from its queue, and the fall reaches the controller one edge before the returned acknowledgment credit makes the
  ingress quiet. These acknowledgments therefore take effect before the verdict, and the test runs when they close
  every context.
* A busy engine whose remaining work does not wait for acknowledgments, such as descriptors still to be walked or
  a pair freed by an acknowledgment accepted before ``ack_ready`` fell, breaks the condition through the egress or
  through the flit credits that it returns. The verdict does not depend on it, since the engine stays busy until
  an acknowledgment accepted after the fall of ``ack_ready`` arrives.

The controller's assertions check that a verdict follows ``MBIST_SETTLE_CYCLES`` settled cycles, that a test
starts only on engines that are idle and free, and that a refusal follows a busy engine. The ingress's assertions
check that the flit port stays closed and no ``resume`` arrives while ``start_behind`` is set, and that
``ack_ready`` is 0 once the start has passed to the configuration unit.

The BIST bus is driven from registers of the controller, one cycle behind its state, and fans out to the four
collars, which register it again. The march is March C- (10N) on the solid background and again on the
checkerboard, followed by two mask elements on C alone. All 20 macros run at once over addresses 0 to 127, and
the collar leaves the 64-word macros out above 63.

.. list-table:: Elements (w and r write and read the background, inverted where marked 1)
   :header-rows: 1

   * - Element
     - Order
     - Operations
     - Background
     - Operations at N = 128
   * - 0 to 5
     - ⇕, ⇑, ⇑, ⇓, ⇓, ⇕
     - w0; r0 w1; r1 w0; r0 w1; r1 w0; r0
     - solid
     - 1,280
   * - 6 to 11
     - as 0 to 5
     - as 0 to 5
     - checkerboard
     - 1,280
   * - 12
     - ⇑
     - w with ``bist_write_invert`` 11 and ``bist_mask`` 01, then r expecting 01
     - checkerboard, C only
     - 256
   * - 13
     - ⇑
     - w with ``bist_write_invert`` 10 and ``bist_mask`` 10, then r expecting 11
     - checkerboard, C only
     - 256

Element 12 finds an upper half that is written without its mask bit, or a lower half that is not written.
Element 13 finds the same faults the other way round. The march takes 3,072 cycles, one operation a cycle.

.. list-table:: Start sequence, edge A being the edge that accepts the start packet
   :header-rows: 1

   * - Cycle after A
     - Event
   * - 0
     - ports stopped; the packet is in the head register and is executed by the configuration unit
   * - 1
     - ``mbist_start``
   * - 2
     - controller settling
   * - about 5
     - quiet seen, once the start packet's credit is home
   * - 15
     - ``bist_select`` rises and ``bist_clear`` pulses, no macro enable
   * - 16
     - no macro enable
   * - 17 to 3,088
     - 3,072 operations
   * - 3,089 and 3,090
     - select held, no macro enable
   * - 3,091
     - ``bist_select`` falls
   * - 3,092
     - no macro enable
   * - 3,097
     - ``bist_fail`` captured, nine cycles after the last read
   * - 3,098
     - ``done`` with the flags
   * - 3,099 to 3,101
     - response through the response queue to the output register; ``resume`` reopens the ports
   * - 3,102
     - the response is taken with ``cpl_ready`` at 1

A test that starts on an idle block therefore answers 3,102 cycles after its start packet, against the limit of
20,000. Traffic in flight adds the time it takes to drain. A refusal answers about 18 cycles after the start.
Every macro enable is low for two cycles on each side of a change of ``bist_select``, which the controller's
assertion checks, and the collar's copy keeps the same spacing. The flags are collected nine cycles after the last
read, against the four cycles within which a collar sets them. Flag ``5*k + m`` is ``bist_fail[m]`` of engine
*k*.

A reset during the test clears the select and the operation registers at the same edge. The write that may be
cut by it goes to a memory whose contents no operation relies on.

Latency
~~~~~~~

The top adds two register stages to each path: the head register in the south strip and the output register in
the north region. The engine's input and output registers are counted with the engine.

.. list-table::
   :header-rows: 1

   * - Path
     - Top
     - Engine (planned)
     - Total
     - Bound
   * - clear-to-send header to first descriptor
     - 2
     - 7
     - 9
     - 13
   * - acknowledgment to completion
     - 2
     - 5
     - 7
     - 12

A flit accepted at edge *E* is in the engine's input register at *E* + 1, and a descriptor held in an engine's
output register from edge *X* is at the output pins from *X* + 1 when ``desc_ready`` is 1 and no other engine
competes. Acknowledgments and completions take the same two stages.
