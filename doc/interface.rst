Bowenite-RTE interface
======================

Bowenite-RTE receives clear-to-send messages and configuration packets as 512-bit flits, issues 128-bit write
descriptors, takes 48-bit acknowledgments back and returns 64-bit completions. This document defines what is
seen at the ports of ``rte_top``. It is written so that a testbench can check the block from it alone.

Ports
-----

Every port is synchronous to the rising edge of ``clk``. Every input is registered at the pin and every output
comes from a register, except that ``desc_ready`` and ``cpl_ready`` drive the load enable of their output
registers directly.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 900 MHz (800 MHz in release 1.6 and earlier)
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``cts_valid``, ``cts_ready``, ``cts_data``
     - in, out, in
     - 1, 1, 512
     - clear-to-send and configuration flits from the receive pipeline
   * - ``ack_valid``, ``ack_ready``, ``ack_data``
     - in, out, in
     - 1, 1, 48
     - acknowledgments from the transmit side
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - out, in, out
     - 1, 1, 128
     - write descriptors to the transmit packetizer
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_data``
     - out, in, out
     - 1, 1, 64
     - completions to the host queue manager
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable and test mode, both 0 in operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 100, 100
     - scan chains, 20 for each engine and 20 for the top; the engines' chains (0 to 79) read 0 at
       ``scan_out`` while ``scan_en`` is 0

Handshake
~~~~~~~~~

A transfer takes place at a rising edge at which both ``valid`` and ``ready`` are 1. Once ``valid`` is 1 the
sender holds it and the data until the transfer. ``ready`` may change at any edge and may wait for ``valid``.
The block follows these rules on its outputs, except across a reset (see Reset).

The block never drops a flit or an acknowledgment that it has accepted, and it never issues a descriptor or a
completion twice. Neither output waits for its ``ready`` before raising ``valid``.

Messages on the clear-to-send port
----------------------------------

A flit holds 16 slots of 32 bits; slot *i* is ``cts_data[32*i+31:32*i]``. A message is one or more flits. The
first flit carries the header, whose slot 0 gives the kind.

.. list-table:: Header slot 0
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - kind: ``1`` clear-to-send, ``2`` configuration write, ``3`` configuration read
   * - 27:24
     - zero
   * - 23:16
     - transfer tag (clear-to-send) or response tag (configuration)
   * - 15:10
     - zero
   * - 9:0
     - extent count (clear-to-send) or register address in bits 7:0, bits 9:8 ignored (configuration)

Fields marked zero are ignored. A flit whose kind is not 1, 2 or 3 is taken as a one-flit message and answered
with an error completion of cause ``BAD_KIND``.

Clear-to-send
~~~~~~~~~~~~~

.. list-table:: Clear-to-send header
   :header-rows: 1

   * - Slot
     - Contents
   * - 0
     - kind, tag and extent count as above
   * - 1
     - total length of the transfer in bytes
   * - 2
     - completion cookie, returned in the transfer's completion
   * - 3
     - base address, bits 31:0
   * - 4
     - base address, bits 47:32 in bits 15:0; bits 31:16 zero
   * - 5 to 15
     - extent codes 0 to 10

Every later flit of the message carries 16 extent codes, code *k* of the message in slot ``(k - 11) mod 16`` of
flit ``1 + (k - 11) div 16``. A message of *n* extents therefore has ``1 + ceil(max(n - 11, 0) / 16)`` flits, and
slots past the last code are ignored. The flit count follows from the header alone, also when the message is
rejected, so a message of 512 extents takes 33 flits and one with a count of 1023 takes 65.

``tag[1:0]`` selects the engine and ``tag[7:2]`` the context in that engine. Each of the 256 tags is one
transfer context.

An extent code expands to one extent of physical memory:

.. list-table:: Extent code
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - length in bytes, 1 to 65,535
   * - 31:16
     - gap, a signed number of 4 KiB pages

The address of extent *k* is the end of extent *k - 1* plus ``gap * 4096``, and the end of extent *k* is its
address plus its length. The end of extent -1 is the base address. Addresses are 48 bits and wrap modulo
2\ :sup:`48`.

A clear-to-send is rejected, with an error completion and no descriptor, when its extent count is 0
(``NO_EXTENTS``), above 512 (``TOO_MANY_EXTENTS``), or when its tag's context is open (``TAG_BUSY``). Its flits are
taken from the port and discarded. Otherwise the message opens the context, which advances the tag's
generation (see Acknowledgments), and its extents are issued as descriptors.

A code of length 0 truncates the transfer: the extents before it are issued and acknowledged as usual, the code
and everything after it in the message are discarded, and when the extents before it have all retired the
transfer ends with an error completion of cause ``ZERO_LENGTH_EXTENT`` in place of its transfer completion. If the
first code has length 0, the context still opens, so the generation advances, and that completion follows at
once. A truncated transfer issues no descriptor with
``last`` set and is not checked against its total length.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A configuration packet is one flit. Slot 0 gives the kind, the response tag and the register address, and slot 1
the write data. Every packet gets exactly one configuration response, in the order of the packets, except that the
response to the write that starts the memory BIST comes when the test ends.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - read
     - 0x52544505
     - block identifier, 0x525445 in bits 31 to 8 and the revision in bits 7 to 0
   * - 0x01
     - ``SCRATCH``
     - read, write
     - 0
     - 32 bits with no effect
   * - 0x02
     - ``CTS_ERRORS``
     - read, write clears
     - 0
     - error completions of causes 0x10 to 0x14, 16 bits, holds at 0xFFFF
   * - 0x03
     - ``ACK_ERRORS``
     - read, write clears
     - 0
     - error completions of causes 0x20 to 0x24, 16 bits, holds at 0xFFFF
   * - 0x04
     - ``MBIST_CONTROL``
     - write
     - 0
     - writing 1 in bit 0 starts the memory BIST; a read returns 0 with status ``OK``
   * - 0x05
     - ``MBIST_RESULT``
     - read
     - 0
     - bit ``5*k + m`` is the fail flag of macro *m* of engine *k* from the last completed run, and bit 20 is
       ``DONE`` (from release 1.6); a refused start leaves both unchanged

``DONE`` reads 1 once a memory BIST run has completed since reset, and 0 from reset until then. It is set in
the cycle in which the result register takes a run's flags, so a refused start leaves it as it leaves the flags.
Software can therefore tell a pass of all 20 macros (flags 0, ``DONE`` 1) from a register that no run has written
since reset (both 0). Bits 31 to 21 of ``MBIST_RESULT`` read 0. Releases 1.5 and earlier have no ``DONE`` bit,
and bit 20 reads 0 there.

The revision in the low byte of ``ID`` is 0x05 in releases 2.0 and 2.1, which hold ``DONE`` as a register of
their RTL. It
was 0x01 in release 1.3, 0x02 in release 1.4, set by a change of the metal layers, 0x03 in release 1.5 and 0x04
in release 1.6, whose ``DONE`` was also a change of the metal layers alone. A later change of the metal layers can set it again (see the integration notes, Metal-only changes), so
software must compare bits 31 to 8 alone to find the block. A read returns the register in the response's data. A write to a register that can be written returns data 0
and status ``OK``. A read or write of any other address, and a write to ``ID``, ``MBIST_RESULT`` or ``MBIST_CONTROL``
with bit 0 clear, has no effect and returns status ``BAD_ADDRESS`` with data 0. Writes take effect in packet
order, so a read that follows a write to the same register returns the written value. The error counters count
the completions as they leave the completion port. A write that clears a counter in the same cycle as a count
leaves it at 0.

Macro numbers *m* are 0 for E0, 1 for E1, 2 for C, 3 for A and 4 for B (see the specification's Engine
section).

Descriptors
-----------

.. list-table:: Descriptor, ``desc_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 47:0
     - physical address
   * - 60:48
     - length in bytes, 1 to 4,096
   * - 92:61
     - offset of the first byte in the transfer, modulo 2\ :sup:`32`
   * - 100:93
     - tag
   * - 108:101
     - generation of the context
   * - 116:109
     - extent slot
   * - 125:117
     - extent index in the message, 0 to 511
   * - 126
     - first: the transfer's first descriptor
   * - 127
     - last: the last descriptor of the transfer's last extent

An extent of length *L* is issued as ``ceil(L / 4096)`` descriptors in address order. Descriptor *j* of the
extent has address ``A + 4096*j`` and length ``min(4096, L - 4096*j)``, where *A* is the extent's address.
A descriptor never crosses an extent edge. The offset is the sum of the lengths of the transfer's earlier
extents plus ``4096*j``.

The descriptors of one transfer leave in the order of their offsets. Descriptors of different transfers may
interleave; the engine switches transfers only at an extent edge, and the order between engines is free. The
extent slot (0 to 255) names where the engine keeps the extent; it is an opaque handle to the receiver, which
returns it in the acknowledgment together with the tag, generation and index.

Acknowledgments
---------------

.. list-table:: Acknowledgment, ``ack_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - tag
   * - 15:8
     - generation
   * - 23:16
     - extent slot
   * - 32:24
     - extent index
   * - 45:33
     - length in bytes
   * - 47:46
     - status: 0 written, other values a failed write

Each acknowledgment answers one descriptor, copies its tag, generation, slot and index, and gives its length.
The transmit side must send exactly one acknowledgment for each descriptor.
Acknowledgments may come in any order and at any time after their descriptors. An acknowledgment must not wait
for a later descriptor, because an engine issues the rest of a long transfer only as acknowledgments free its
extent slots (see Latency and rate). An acknowledgment is applied when
its context is open, its generation is the context's, its slot holds an extent of that transfer with its index,
its length is not 0, and its length does not exceed the bytes of the extent not yet acknowledged. Applying it
subtracts its length from that count. An extent whose count reaches zero has retired. A failed write still
counts its bytes, and marks the transfer so that its completion reports ``REMOTE_ERROR``.

An acknowledgment that is not applied changes nothing but ``ACK_ERRORS``, and is answered with its own error
completion, with the first matching cause of this list: ``CONTEXT_FREE``, ``STALE_GENERATION``,
``NOT_IN_TRANSFER``, ``BAD_ACK_LENGTH``, ``COUNT_UNDERFLOW``.

The generation stops acknowledgments of an earlier use of a tag. Each time a context opens, its generation
increases by one modulo 256. Neither reset nor the memory BIST changes it, and its value at power-up is
arbitrary, so the generation of an open is the one of the previous open of that tag plus one. An acknowledgment
of a transfer that a reset cut off, or of an earlier use of the tag, is answered ``CONTEXT_FREE`` or
``STALE_GENERATION`` as long as fewer than 256 later opens of the tag precede its arrival. A duplicate
acknowledgment breaks the rule above. It is answered ``COUNT_UNDERFLOW`` or ``NOT_IN_TRANSFER`` once it exceeds
what remains of its extent, or once the extent has retired, or ``CONTEXT_FREE`` once the earlier one has completed
the transfer. One that arrives earlier and fits the remaining count is applied, and the transfer then completes
early or never, until a reset.

Completions
-----------

.. list-table:: Completion, ``cpl_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - data: cookie, acknowledgment fields or register data
   * - 39:32
     - tag
   * - 47:40
     - status or cause
   * - 49:48
     - kind: 0 transfer, 1 error, 2 configuration response
   * - 63:50
     - zero

.. list-table:: Completions
   :header-rows: 1

   * - Kind
     - Status or cause
     - Data
     - Sent when
   * - transfer
     - ``OK`` 0x00, or the sum of ``LENGTH_MISMATCH`` 0x01 and ``REMOTE_ERROR`` 0x02
     - cookie
     - every extent of the transfer has retired
   * - error
     - ``NO_EXTENTS`` 0x10, ``TOO_MANY_EXTENTS`` 0x11, ``TAG_BUSY`` 0x13
     - cookie
     - the header is read
   * - error
     - ``ZERO_LENGTH_EXTENT`` 0x12
     - cookie
     - every extent before the zero-length code has retired
   * - error
     - ``BAD_KIND`` 0x14
     - slot 0 of the flit
     - the flit is read
   * - error
     - ``CONTEXT_FREE`` 0x21, ``STALE_GENERATION`` 0x20, ``NOT_IN_TRANSFER`` 0x22, ``BAD_ACK_LENGTH`` 0x24,
       ``COUNT_UNDERFLOW`` 0x23
     - ``ack_data[47:16]``
     - the acknowledgment is rejected
   * - configuration response
     - ``OK`` 0x00, ``BAD_ADDRESS`` 0x01, ``MBIST_FAILED`` 0x02, ``MBIST_REFUSED`` 0x03
     - register data, or the BIST flags
     - the packet is executed

``LENGTH_MISMATCH`` is set when the lengths of the transfer's extents do not add up to the header's total
length. The tag of an error completion is the tag of the message or acknowledgment that caused it. A transfer
gets exactly one completion, transfer or error, and its context is free from the cycle in which that completion
is queued, so a clear-to-send that reuses the tag after the completion has left the block is accepted.

The order of completions is free, except that configuration responses keep the order of their packets, and a
transfer's completion leaves after the error completions of the acknowledgments of that transfer accepted before
the one that completes it.

Latency and rate
----------------

Latency counts from the edge at which a port accepts a flit or an acknowledgment to the edge after which the output
port shows the descriptor or completion, with no other traffic and ``ready`` held at 1.

.. list-table::
   :header-rows: 1

   * - Path
     - Bound (cycles)
   * - clear-to-send header to the transfer's first descriptor
     - 13
   * - acknowledgment of a transfer's last extent to its completion
     - 12

The descriptor port issues one descriptor a cycle while ``desc_ready`` is 1 and any engine has one to issue.
Each engine issues at most one a cycle. One engine alone, with every extent taking one descriptor, transfers of 4
to 512 extents and each acknowledgment returned with status 0 a few cycles after its descriptor at one a cycle,
issues at least 980 descriptors in every 1,000 cycles from its 600th descriptor on. Failed writes can lower the
rate.

Each engine keeps 256 extent slots, taken in pairs (slots 2k and 2k+1) by consecutive extents of one transfer. A
slot is in use from the decode of its extent until the extent has retired and the pair's other extent has too,
or is unused. A pair's descriptors are issued once the engine knows whether the transfer goes on past it, which
for a long transfer is when its next pair has been taken. With no acknowledgment returned, an engine therefore
issues the descriptors of exactly 254 extents of a transfer of more than 256 extents, and then issues nothing until
acknowledgments retire both extents of a pair. That pair is taken for the transfer's next two extents, and the
descriptors of exactly two more extents follow. A transfer of at most 256 extents that finds every slot free
issues all of its extents without acknowledgment. A transfer with an odd number of extents leaves the second slot of its last pair
unused. The clear-to-send port takes one flit a cycle while the target engine has
room; an engine decodes a 16-code flit in two to four cycles.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two acknowledgments of one extent, or of the two extents of one slot pair, in consecutive cycles
     - both are applied in order, as if far apart
   * - acknowledgments of one transfer from different extents, back to back
     - all are applied; the transfer completes once, after the last
   * - an acknowledgment and the extent it names being retired by an earlier one
     - the later acknowledgment sees the retired extent and is rejected ``NOT_IN_TRANSFER`` or
       ``COUNT_UNDERFLOW``, which one is free, or ``CONTEXT_FREE`` once the earlier one has completed the transfer
   * - a clear-to-send whose count is 0 or above 512 on an open tag
     - rejected ``TAG_BUSY``, ``NO_EXTENTS`` or ``TOO_MANY_EXTENTS``; which cause is free
   * - a read of an error counter while error completions leave
     - the read returns the count at one edge between the edge that accepts it and the edge at which its response
       leaves; which edge is free
   * - an acknowledgment that closes a transfer and a clear-to-send that reuses its tag
     - the clear-to-send is accepted if its header is read after the completion is queued, else rejected
       ``TAG_BUSY``
   * - a clear-to-send on an open tag
     - rejected ``TAG_BUSY``; the open transfer is unchanged
   * - a clear-to-send on a tag whose completion is queued but has not left
     - accepted or rejected ``TAG_BUSY``; which one is free
   * - two transfers in one engine
     - their descriptors interleave at extent edges in a free order
   * - a configuration write and a later read of one register
     - the read returns the written value
   * - the memory BIST start and traffic
     - see Memory BIST
   * - a reset and traffic
     - see Reset

Reset
-----

``rst_n`` is sampled at each rising edge. It must stay low for at least 16 cycles. While it is low, and until the
block is ready again, ``cts_ready`` and ``ack_ready`` are 0 and ``desc_valid`` and ``cpl_valid`` are 0. The four
handshake outputs are 0 from the first edge that samples ``rst_n`` low. A flit or an acknowledgment accepted at
that edge may be lost, and none is accepted after it. A descriptor or completion offered at that edge may be
taken by the receiver or not; its transfer is cut either way.

``cts_ready`` and ``ack_ready`` rise within 8 cycles after the first edge that samples ``rst_n`` high. From then
on the block behaves as after power-up, except for the generations: every context is free, every queue is empty,
the registers hold their reset values, and ``MBIST_RESULT`` is 0, ``DONE`` included. The memories keep their contents, which no
operation relies on.

A reset cuts every open transfer. No descriptor or completion of it follows the reset, and its late
acknowledgments are rejected. A message cut by a reset is not resumed: the receive pipeline discards the rest of it,
including a flit that it was offering when ``cts_ready`` fell, and the first flit that it offers after the reset
is a header. The block cannot tell a header from codes, so a continuation flit offered after a reset is read as
a header.

Memory BIST
-----------

A configuration write of 1 to ``MBIST_CONTROL`` starts the test. ``cts_ready`` is 0 from the edge that accepts
the packet, so no flit is accepted after it. The block's input stage holds the start and at most two flits
accepted before it. If every flit accepted before the start has been passed on to its engine or to the
configuration unit by the edge that accepts the start, ``ack_ready`` is 0 from that edge too. Otherwise
``ack_ready`` behaves as it would without the start until the edge at which the start itself is passed to the
configuration unit, which follows every flit accepted before it, and is 0 from that edge. The flits ahead of the
start can wait for acknowledgments, which therefore keep flowing until then. Every acknowledgment accepted up to
the edge at which ``ack_ready`` falls is applied normally, and none is accepted after it until the ports reopen.
Configuration packets accepted before the start are executed before it, in order.

Traffic already inside the block carries on: descriptors and completions already queued leave as ``desc_ready``
and ``cpl_ready`` allow. The block then settles: every queue inside it is empty, or, in an engine with an open
context, the work left waits for acknowledgments, which the closed port holds back. The test then starts if every
context is free, and otherwise is refused. A refusal is answered with status ``MBIST_REFUSED`` and data 0, and
the ports reopen, so the held acknowledgments are accepted again and the open transfers go on as if the start had
not been sent.

A start accepted while a context is open is therefore refused, unless that context closes before the block has
settled. Only acknowledgments accepted up to the edge at which ``ack_ready`` falls can close it then. If they
close every open context, the test may run or be refused.

The test writes and reads every word of all 20 macros with a March C- sequence on a solid and a checkerboard
background, and checks the write mask of each engine's C macro. It takes fewer than 20,000 cycles from the edge
at which ``ack_ready`` falls to the response. The response has status ``OK`` when no macro failed and
``MBIST_FAILED`` otherwise, and its data holds the fail flags in the layout of ``MBIST_RESULT``, with bit 20
clear. ``MBIST_RESULT`` takes the same flags and sets ``DONE``. The engines are then as after reset, but for the
memories' contents, and the ports reopen. ``SCRATCH`` and the error counters keep their values.
After the test, as after a refusal, the ports reopen as the response is queued, without waiting for it to leave
the completion port.

While the test runs, ``desc_valid`` is 0 and no completion other than its own response leaves the block.
