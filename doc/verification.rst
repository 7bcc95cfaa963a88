Verification plan
=================

Bowenite-RTE is verified at the ports of ``rte_top`` by one self-checking testbench, ``rte_tb`` (``tb/rte_tb.sv``),
written from the interface document (Bowenite-RTE interface) and not from the RTL. The bench drives every port, and
a reference model, the class ``rte_model`` in the package ``rte_model_pkg`` (``model/rte_model.sv``), predicts
every descriptor, completion and configuration response from the flits and acknowledgments that the block
accepted. Messages are built by the class ``rte_message`` (``tb/rte_message.sv``). The bench reaches nothing
inside ``dut``, overrides no parameter, uses no DPI and writes no file.

Bench
-----

The bench plays the three neighbours of the block. Every handshake is observed at the rising edge of ``clk``, and
the next inputs are driven after it.

.. list-table::
   :header-rows: 1

   * - Port
     - Neighbour
     - Behaviour
   * - ``cts_*``
     - receive pipeline
     - sends messages flit by flit, with optional random gaps, and after a reset drops the rest of a message that
       was cut, including the flit on offer, so that it starts again with a header
   * - ``desc_*``
     - transmit side
     - takes descriptors with its own ``desc_ready`` pattern: always 1, random, 1 only after ``valid`` was seen, or
       held at 0
   * - ``ack_*``
     - transmit side
     - returns one acknowledgment for every descriptor after a random delay, in random order. A run can hold
       acknowledgments back, return failed writes, split an acknowledgment in two, repeat one, or send stale and
       made-up ones
   * - ``cpl_*``
     - host queue manager
     - takes completions with its own ``cpl_ready`` pattern, as for descriptors

Every transfer gets a unique cookie, so a completion names the message that caused it. Cookies advance by a large
odd step, so that every bit of the cookie field takes both values early in each run. Tags are chosen only among
contexts that the model knows to be free, except where a run provokes ``TAG_BUSY`` on purpose.

Checks
------

The model checks the following on every run.

* Each descriptor is the next one of its transfer in offset order, with the address, length, offset, tag, index
  and the ``first`` and ``last`` flags that the extent codes give. A descriptor that is not owed fails.
* The generation is taken from the first descriptor of a context whose generation is not yet known (after power-up,
  or after a reset that cut an open that no descriptor had confirmed). From then on each open must carry the
  previous generation plus one, across resets and memory tests.
* The extent slot is the same for every descriptor of one extent, and a slot is never given to a new extent while
  the extent that holds it has not retired.
* An engine changes transfers only at an extent edge.
* Every completion is owed, with its kind, tag, status and data. Transfer completions report ``LENGTH_MISMATCH``
  and ``REMOTE_ERROR`` as the model accumulates them. Acknowledgments are applied or rejected with the first
  matching cause of the interface document.
* A transfer completion does not leave ahead of the error completion of an acknowledgment of the same transfer
  that was accepted before the acknowledgment that retired its last extent.
* Configuration responses come in packet order, with the register values that the packets before them left.
* Bits 63 to 50 of every completion are zero.
* At the end of a run nothing is owed and every transfer has ended.

The bench adds the checks on the handshake outputs.

* A descriptor or completion that is offered and not taken is offered again, unchanged, at the next edge.
* From the edge after the first edge that samples ``rst_n`` low, and until ``cts_ready`` and ``ack_ready`` have
  risen, all four handshake outputs are 0. The two ready outputs rise within 8 cycles after the first edge that
  samples ``rst_n`` high.
* At every edge after the one that accepts a start of the memory test, ``cts_ready`` and ``ack_ready`` are 0 until
  4 cycles before the response is taken, and ``desc_valid`` is 0 until the response when the test runs.
* A run that does not finish within its cycle limit fails (watchdog).

Outcomes left open by the interface document are accepted in each of their forms. The model keeps a set of allowed
causes for these cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Accepted
   * - acknowledgment of a transfer that a reset cut off, or of an earlier open of the tag, while the tag reopens
     - ``CONTEXT_FREE`` or ``STALE_GENERATION``
   * - acknowledgment of an extent that has retired
     - ``NOT_IN_TRANSFER`` or ``COUNT_UNDERFLOW`` (``BAD_ACK_LENGTH`` for length 0)
   * - acknowledgment of a transfer whose completion is queued
     - ``CONTEXT_FREE``, or the causes of a retired extent
   * - clear-to-send on a tag whose completion is queued but has not left
     - accepted, or ``TAG_BUSY``, as the first descriptor or completion of the message shows
   * - clear-to-send with a bad extent count on an open tag
     - the count's cause or ``TAG_BUSY``
   * - read of ``CTS_ERRORS`` or ``ACK_ERRORS``
     - any value between the error completions that left after the last clear was answered and before the read
       was accepted, and those that left after the clear was accepted and before the read was answered

A flit or acknowledgment accepted at the first edge that samples ``rst_n`` low is taken as lost, and a descriptor or
completion offered at that edge is ignored. A transfer whose open was accepted but not yet confirmed by a descriptor
when a reset came leaves its tag with an unknown generation.

Runs
----

Each run is one plusargs entry, ``+test=NAME`` with ``+seed=N`` where the run is random (default 1). ``random``
also takes ``+seeds=N`` and then runs the N seeds from ``+seed`` on, one after another. ``+test=A,B`` runs A, a
reset of 20 cycles, then B in one simulation, since sign-off takes at most 12 runs of the bench. Every run starts with a
reset of 20 cycles. ``+trace`` prints every flit, acknowledgment, descriptor and completion with its
cycle. Every response to a start of the memory test is printed as
``MBIST response cycles N status SS data DDDDDDDD cpl_data WWWWWWWWWWWWWWWW``, where N counts the cycles from the
edge that accepts the start to the edge that takes the response, and the status byte, the fail flags and the whole
completion word follow in hexadecimal.

.. list-table::
   :header-rows: 1
   :widths: 14 40 28 18

   * - Run
     - Drives
     - Checks beyond the model
     - Covers
   * - ``workload``
     - about 4,000 cycles of mixed transfers of 1 to 12 extents on all four engines, ``desc_ready`` and
       ``cpl_ready`` at 1, acknowledgments after 2 to 16 cycles, an occasional register read
     - prints ``FIGURE descriptors_per_kcycle``, counted over 3,000 cycles of steady traffic
     - rate target, R3, R4, activity for power
   * - ``alternate``
     - First, on the idle block, one transfer at a time on each engine, of 3 and of 27 extents, with no other
       traffic and ready at 1. Every acknowledgment but the last is returned, then the last alone. Then two
       transfers of sixteen page-aligned 4 KiB extents on one engine, twice on each engine, once with
       ``desc_ready`` at 1 and once with it held at 0 until both messages are decoded. Then, 31 times, three
       transfers of six extents on each engine, on contexts 62 and 63 and then on an even context below them
     - prints ``FIGURE cts_to_descriptor_cycles`` and ``FIGURE ack_to_completion_cycles`` (worst case) and fails
       above 13 and 12. The 32 descriptors of a pair of transfers leave in 32 consecutive cycles, and one a cycle
       while both transfers issue
     - latency targets, R13, R8, rate of the descriptor port, round robin past its wrap
   * - ``engine_rate``
     - Two parts on engine 0 alone, with one descriptor an extent, ``desc_ready`` and ``cpl_ready`` at 1 and every
       acknowledgment returned in descriptor order, one a cycle. First, transfers of 4 and of 64 extents mixed at
       random, each acknowledgment 4 cycles after its descriptor, and a new message queued whenever engine 0 owes
       fewer than 600 descriptors. Then, after a reset of 16 cycles, the four-extent case of ``engine_steady`` with
       acknowledgments after 5 cycles
     - prints the worst 1,000-cycle window of each part on a line of its own and ``FIGURE
       engine_descriptors_per_kcycle`` as the lower of the two. Fails when either is below 980, or when engine 0
       owed fewer than 256 descriptors at any cycle of the first part's window
     - single-engine rate target
   * - ``engine_steady``
     - After a reset of 16 cycles, transfers of ``+extents=N`` extents (default 4) of 1 to 4,096 bytes each on
       engine ``+engine=K`` (default 0) alone, ``desc_ready`` and ``cpl_ready`` at 1. Every acknowledgment is
       offered exactly ``+ack_delay=D`` cycles (default 5) after the edge that took its descriptor, in descriptor
       order and one a cycle, and held until it is taken. A context gets its next message as soon as its
       completion has left, while fewer than 40 flits wait at the port
     - prints the fewest descriptors taken in 1,000 consecutive cycles from cycle 3,000 to cycle 14,999 after the
       reset, the window's first cycle and the descriptors of the whole span, and fails below 980
     - single-engine rate target for each transfer size
   * - ``config``
     - 240 random register reads and writes, with random data in the fields marked zero, interleaved with
       transfers and bad kinds, ``cpl_ready`` random
     - response order, read after write, ``BAD_ADDRESS`` cases, reads of ``MBIST_CONTROL``
     - registers
   * - ``backpressure``
     - mixed transfers under random ``desc_ready`` and ``cpl_ready`` (random, after valid, bursts), random gaps on
       ``cts_valid`` and ``ack_valid``, acknowledgments after 1 to 60 cycles. Then a message of 43 extents on each
       engine whose flits are offered 24 cycles apart
     - every descriptor and completion exactly once, hold rule of both outputs
     - R3, flits that arrive apart
   * - ``errors``
     - stale acknowledgments on a free and on a reopened tag, ``TAG_BUSY``, zero-length, too long, unknown index and
       wrong-slot acknowledgments, duplicates back to back, a duplicate that still fits its extent, addresses that
       wrap at 2\ :sup:`48` with the largest extent and gaps, extent counts of 0, 513 and 1023 each followed by a
       message, zero-length codes first, in the first flit and in a later flit, length mismatch, failed writes, bad
       kinds, bad addresses, error counters read and cleared, reuse of a tag whose completion is queued, split
       acknowledgments. Eight rejected headers on each engine while ``cpl_ready`` is held at 0, and a zero-length
       first code on each engine while another transfer of that engine waits for ``desc_ready``. Then, on each
       engine, a transfer of 14 extents completes and its tag reopens with two extents, of which only the first is
       acknowledged, and then twice more. A transfer of 12 extents on another tag of the engine follows, and while
       its second flit is held back, acknowledgments name every slot of extents 2 to 13 of the first use, once with
       that use's generation and once with the open one. Last, in 16 rounds, a transfer of four extents retires its
       first pair with the rest held, and a transfer of two extents on another tag of the engine follows. A partial
       acknowledgment of extent 2 and a duplicate of extent 0 arrive back to back, from 4 cycles before the second
       header to 11 cycles after it, one cycle later in each round. Finally, on engine 1, a transfer of 64 extents
       has every acknowledgment held and failed, and all 64 are returned back to back. Four cycles after their
       release, a transfer of one extent and then a further one, each on its own tag of the engine, are sent
     - generation plus one on reuse, error counters exact while idle and after the slots of each engine, the
       transfer on the other tag completed within 300 cycles of its last flit, the open tag within 100 cycles of
       its last acknowledgment. The further transfer's first descriptor leaves within 31 cycles of its header, and
       the failed acknowledgments are still taken 40 cycles after the header ahead of it
     - R5, R9, error causes, requests that meet, reused extent slots, an open that waits for the acknowledgment
       merge
   * - ``long``
     - A 512-extent message. A held acknowledgment while 700 extents stream through the same engine. A 512-extent
       message decoded while 120 held acknowledgments are returned to that engine. A 300-extent transfer whose
       acknowledgments are held until the pool stops decode, then the tail pair and an older pair completed back
       to back, tail first. After a reset, transfers of 74, 76, 86, 168, 238 and 242 two-page extents cut by a
       zero-length code, each on an idle engine with every acknowledgment held and followed by two short transfers
       on that engine while its descriptors still leave, then a memory test
     - no stall of ``ack_ready`` longer than 32 cycles during the long decode, the memory test answers
     - R5, R6, R7, S1, truncation while the walker lags, memory test after truncations
   * - ``mbist``
     - A test on an idle block with a register read behind it. A start while transfers are open, and one while
       completions are still queued. A stale acknowledgment across a reset and a test, and traffic afterwards.
     - status, data and ``MBIST_RESULT`` of 0, refusal, prints ``FIGURE mbist_cycles`` (fails at 20,000)
     - MBIST target, R11, S4
   * - ``mbist_busy``
     - A read of ``MBIST_RESULT``. A transfer of 290 extents of one descriptor each on engine 0 with every
       acknowledgment held until no descriptor has left for 300 cycles. The acknowledgment of its first extent is
       returned, 100 cycles later that of the other extent of its slot pair. A second transfer of 290 extents on
       engine 0 with a register read behind it, while the held acknowledgments return in descriptor order, one
       every 4 cycles, until the read is answered. Every acknowledgment is then held again, and once no
       descriptor has left for 300 cycles, a start of the memory test with a read of ``MBIST_RESULT`` behind it.
       After the refusal one held acknowledgment is returned, then all the others. Traffic on all engines
       follows, and a test on the idle block
     - exactly 254 extents issued with no acknowledgment returned (prints ``FIGURE pool_extents_without_ack``), no
       extent issued while only one extent of the pair has retired and exactly two once both have, the read
       behind the second transfer answered within 4,000 cycles, a transfer of engine 0 open at the start, the
       start accepted within 200 cycles and answered ``MBIST_REFUSED`` with data 0 within 200 cycles of its
       acceptance, the read and the acknowledgment taken within 16 cycles of the refusal, ``MBIST_RESULT``
       unchanged, both transfers completed after the refusal, the last test answered ``OK`` with data 0
     - memory test refused while an engine waits for acknowledgments, extent slots
   * - ``mbist_fault``
     - a test in which the macro model named by ``+sram_fault`` fails (its path is
       ``rte_tb.dut.u_engine<k>.<wrapper>.u_macro``, with the wrappers ``u_e0``, ``u_e1``, ``u_c``, ``u_a`` and
       ``u_b`` for macros 0 to 4)
     - status ``MBIST_FAILED`` with exactly the flag ``5*k + m``, in the response and in ``MBIST_RESULT``
     - MBIST per macro
   * - ``mbist_done``
     - A read of ``MBIST_RESULT`` after reset. A start refused while a transfer of engine 0 waits for its held
       acknowledgments, with a read behind it. A completed test, then another refused start. A reset 600 cycles
       into a test, then a completed test. A reset after it
     - ``DONE`` (release 1.6, bit 20) reads 0 after each reset and after a refusal that no completed test came
       before, and 1 with the test's flags after a completed test and after a refusal that follows one
     - ``MBIST_RESULT.DONE``
   * - ``pool_single``
     - The partition unit bench's case of the same name at the top's ports, on engine 3 (``+engine=N``): one-extent
       transfers on 64 contexts, fillers of 128 and 254 extents with one-extent transfers behind them, then
       transfers of 256 and of 512 extents, every acknowledgment held and then returned
     - each one-extent transfer issues its descriptor without acknowledgment and completes, the fillers and the
       256-extent transfer issue every extent without acknowledgment, the 512-extent one exactly 254. The slot
       pairs that the one-extent transfers reached are printed and not checked
     - extent pool, an odd half retired with its first pair
   * - ``reset``
     - A reset alone, with a read and a stale acknowledgment offered for the first ready cycle. Five resets in
       mid-message during traffic, one with ``desc_ready`` and ``cpl_ready`` held at 0 and one of exactly 16
       cycles, after each of which the cut tags reopen while up to 60 of their acknowledgments return. Sixteen
       resets after which a cut transfer reopens with the same extents behind another open, and one of its stale
       acknowledgments follows the header, one cycle later in each round. Six resets after which stale
       acknowledgments arrive in every cycle while the tag reopens behind a long message. A reset of 16 cycles
       while idle, after which the registers read their reset values, and one during the memory test.
     - output behaviour in and after reset, stale acknowledgments rejected
     - R9, R10, S2, reset requirements
   * - ``random``
     - for each seed, 6,000 cycles of random transfers (1 to 140 extents, failed writes, split, stale and made-up
       acknowledgments, zero-length codes, bad counts, length mismatches, noise in ignored fields), register
       accesses and bad kinds, with ready patterns changed every 500 cycles. The block is made quiet and reset for
       20 cycles before each seed after the first, and the random stream is seeded again
     - model only, fails for ``+seeds`` below 1
     - general
   * - ``config``, counters
     - After a reset that clears both counters, headers with no extents and acknowledgments of contexts that never open, back to back on both ports and
       spread over the engines, until each counter has counted 65,534 errors. Then one more error of each kind,
       and 300 more with a read of each counter among them. Last, for each counter, a clear accepted at the edge
       at which a single held error completion of that counter leaves, from 0xFFFF and from 1, and the same with
       the completion let go one edge later and one edge earlier
     - ``CTS_ERRORS`` and ``ACK_ERRORS`` read exactly 0xFFFE, then 0xFFFF after the next error and after 300
       more. A clear that met a count reads 0, and 1 when the completion left one edge after it. The other
       counter is unchanged, and each completion left at the edge that the run aimed at
     - error counters, their saturation and a clear that meets a count
   * - ``config``, generation wrap
     - Then 260 opens of one tag, of 1 to 4 extents each, with every acknowledgment held until the open's
       descriptors have left. While each open waits, an acknowledgment of the open before it arrives, and after
       its completion one of its own. At the last open an acknowledgment of the open 255 opens back follows
     - each open's generation, read from its descriptors, is the previous one plus one. Every stale
       acknowledgment is answered once, ``STALE_GENERATION`` while the tag is open and ``CONTEXT_FREE`` while it
       is free. The run fails unless the opens of generations 0x00 and 0x01 were among those checked
     - R9, generations across their wrap
   * - ``xcheck``
     - Two rounds of one transfer of 1 to 3 extents on each engine, the second round on the tags of the first, with
       a register read in the first round. ``desc_ready`` and ``cpl_ready`` are at 1, and every acknowledgment
       returns 2 to 6 cycles after its descriptor, with the descriptor's fields and status 0
     - ``cts_ready``, ``ack_ready``, ``desc_valid`` and ``cpl_valid`` are never unknown after reset. The
       descriptors and completions taken are exactly those that the messages owe, and every transfer completes
       with status ``OK``
     - four-state check after reset, with acknowledgments

The interface bounds neither the time to a refusal nor the reopening of the ports after it, so ``mbist_busy``
uses bounds of its own (200 and 16 cycles). The ports are seen to reopen only by a flit and an acknowledgment
that wait for them, because a ``ready`` output may wait for ``valid``. The clear-to-send port keeps the flits it
has taken in order until their engine has room, so a start sent while flits of engine 0 wait there for free
slots is not taken while every acknowledgment is held. The answer to the read behind the second transfer shows
that no such flit is left.

The ``config`` run goes on from its register part to the counters and the generation wrap in one simulation,
since sign-off takes at most 12 runs of the bench. The interface does not say in which cycle a configuration
packet executes, so the counters part takes that from the design. A packet that finds the configuration unit idle executes in the cycle after the edge that accepts it, and
a counter takes an error completion one edge after the edge at which it leaves. The run holds one error completion
at the port and lets it go at the edge that accepts the clear, so that the two meet in one cycle. The read after
the completion that leaves one edge later shows that the clear takes effect at that edge. The completion port
passes one completion a cycle, so the 131,070 errors that saturate both counters take at least as many cycles.

A failed acknowledgment reserves the write port of the acknowledgment context memory, so the last part of ``errors``
keeps that port reserved in every cycle while the first of the two later headers opens. The merge writes every open
by its 18th cycle in decode's slot (Bowenite-RTE specification, Acknowledgment merge), and decode takes no other
header of the engine before then. The further header therefore waits at most 18 cycles and then meets the 13-cycle
latency of an idle engine, which gives the bound of 31 cycles. In the ``errors`` run on the RTL of release 2.1 the first descriptor of the further transfer
leaves 26 cycles after its header, and the failed acknowledgments are taken for 60 cycles after the first header. The run prints the last two figures. A merge whose
open never holds admission leaves the open waiting to the end of the stream, which fails both this bound and the
merge's assertion on the open wait.

The ``xcheck`` run is meant for the four-state simulator and is not one of the sign-off runs. The script
``tools/xcheck.sh`` runs it on the RTL with the context tables of all four engines (``u_contexts``) started from
random two-state values, so that their 256 generation registers, which have no reset, are known from power-up.
Every other register and memory starts unknown. ``XCHECK_START_SEED`` (default 1) selects the start values. With
``XCHECK_GENERATIONS=unknown`` the script runs the same case with the context tables unknown as well. The
generation compare of the acknowledgment merge is then unknown from the first acknowledgment, the handshake
outputs go unknown and the run fails with ``control output unknown``. CI runs both cases, and passes the second
only when it fails with that message. ``engine_steady`` is not a sign-off run either, since its four-extent
case is the second part of ``engine_rate``. The sign-off entries
are the other runs, ``mbist_fault`` with ``+sram_fault=rte_tb.dut.u_engine2.u_c.u_macro`` (flag 12),
``random`` with ``+seed=1 +seeds=2``, which runs seeds 1 and 2, and the pairs ``mbist,mbist_done`` and
``mbist_busy,pool_single``.

The script ``tests/rate/sweep.sh`` builds the bench once with Verilator and runs ``engine_steady`` on engine 0 for
transfers of 4, 5, 6, 7, 8, 9, 12, 16, 31, 32, 63, 64, 127, 128, 200, 254, 255, 256, 300, 511 and 512 extents,
each with D of 3, 4, 5 and 6, four runs at a time. It writes a table of the worst windows and fails when a case is
below 980 or a run ends without its window and ``BENCH PASS``. CI runs it.

The model expects ``DONE`` where the package's revision is 0x04 or later, so the same bench ran on the RTL of
release 1.5, where bit 20 reads 0, on that of release 1.6, whose ``DONE`` was a metal-only change, and runs on
that of release 2.0 and 2.1 (revision 0x05), where ``DONE`` is a register of the RTL. The model is that of commit
08c7000. The bench of release 2.1 adds ``engine_steady``, the second part of ``engine_rate``, the
acknowledgments of ``xcheck`` and the open among failed acknowledgments of ``errors`` to that of commit 08c7000.
The revision in ``ID`` also comes from the package, and only its upper 24 bits come from the interface document.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Measured from
     - To
   * - ``descriptors_per_kcycle``
     - ``workload``
     - descriptors taken in a window of 3,000 cycles that starts 600 cycles into the run
     - per 1,000 cycles
   * - ``cts_to_descriptor_cycles``
     - ``alternate``
     - the edge that accepts the header
     - the edge after which ``desc_valid`` shows the first descriptor
   * - ``ack_to_completion_cycles``
     - ``alternate``
     - the edge that accepts the acknowledgment that retires the last extent
     - the edge after which ``cpl_valid`` shows the completion
   * - ``mbist_cycles``
     - ``mbist``
     - the edge that accepts the start
     - the edge that takes the response
   * - ``engine_descriptors_per_kcycle``
     - ``engine_rate``
     - the fewest descriptors taken in 1,000 consecutive cycles, within the first part's window of 3,000 cycles
       that opens at the edge after the 600th descriptor, and within cycles 3,000 to 14,999 after the second
       part's reset
     - the lower of the two parts
   * - ``pool_extents_without_ack``
     - ``mbist_busy``
     - extents of engine 0 that left as descriptors while every acknowledgment was held
     - 300 cycles after the last of them

Not checked
-----------

* Ordering between the two input ports is not defined by the interface, so the bench never sends a clear-to-send
  on a tag while an acknowledgment that could close it is on its way, and never sends a made-up acknowledgment for a
  context whose open is still on its way.
* The free order of completions and of descriptors between transfers is not checked beyond the rules above, and
  no run measures how fairly the engines share the descriptor port.
* The rate of 16-code flits through decode (R4) is seen only through the descriptor rate of ``workload``, since
  the cycles a flit spends in the lanes are not visible at the ports.
* ``long`` prints the number of extents that a 300-extent transfer issues with every acknowledgment held, and
  does not check it. The count is checked in ``mbist_busy``, on the first fill of the extent slots of engine 0
  after reset.
* ``engine_rate`` and ``engine_steady`` cannot see at the ports when the extent slots of the engine are all in
  use. The windows are taken to start after the slots have filled: after 600 descriptors in the first part of
  ``engine_rate``, and 3,000 cycles after the reset with fixed transfer sizes.
* With four extents a transfer, the extent slots of an engine can hold the transfers of all its 64 contexts, so the
  clear-to-send port can run out of flits. ``engine_steady`` and the second part of ``engine_rate`` print the
  cycles without a flit on offer and the fewest flits waiting, and check neither.
* The interface leaves the choice of extent slots to the engine. The acknowledgments of ``errors`` that name the
  slots of an earlier transfer rely on the engine giving the same pairs to the next transfers, and the duplicate
  that arrives back to back with a partial acknowledgment relies on meeting that transfer's first pair in one of
  its rounds. Neither can be seen at the ports. The expected causes do not depend on either.
* The open among failed acknowledgments of ``errors`` runs on engine 1 alone, so a fault in the open wait of
  another engine's merge is seen only where the partition's draw mutates every engine alike.
* The wait of an open in decode's slot cannot be seen at the ports. ``errors`` sees it only through the first
  descriptor of the header behind it, and the merge's assertion bounds it in simulation.
* Seed 2 of ``random`` starts from the state that seed 1 and a reset leave, with generations carried on, and not
  from power-up.
* The content of the memories after a memory test, and the write mask element of the test, are seen only through
  the response flags.
* The ``xcheck`` run simulates the context tables in two states, so an input that is unknown outside a table reads
  0 inside it. An unknown that reaches a context table is seen only through the other outputs of the engine.
* Scan (``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``) is held at 0 and not checked here.
* A reset during the memory test is checked only for the outputs, the result register and the traffic after it.
* The register clock gates of release 1.5 were not proved equal to the ungated RTL of release 1.4. The bench, its
  coverage and mutants, the unit bench and the equivalence of each netlist with its own RTL cover them.
* No run changes ``test_mode`` or ``scan_en`` near a clock edge. The specification gives the rule that keeps a
  macro clock pulse whole (review finding G2).
* ``pool_single`` reaches pair 96, where the pool mutant of release 1.5 sits, only because the engine takes the
  lowest free pair for a transfer. The interface leaves that choice free, so under another policy the run would
  still pass and no longer reach every pair.
* A ``DONE`` that is set at the start of a test rather than at its end looks the same at the ports, since a read
  behind a start is answered after the test. The refusals of the sign-off entries see flags of 0 alone, and a
  refusal with flags set is checked only with ``+sram_fault`` on ``mbist_done``, which no sign-off entry runs.
* The gates that ``scan_en`` closes on the engines' chain ports at the top (release 2.0) are seen open by the scan
  shift simulation, which shifts through them. That they hold the ports at 0 while ``scan_en`` is 0 is checked by
  no run: the bench holds scan at 0 and does not read ``scan_out``, and equivalence takes the scan outputs off.

Surviving mutants
-----------------

Sign-off draws its mutants from the RTL of both levels, ``rte_top`` with the full bench and ``rte_engine`` with the
same bench judged at ``u_engine0``. The mutants below survived every run of their level in the whole sign-off
runs of the release 2.1 closure run, commit 41f789c (27 of 30 caught at the top, 29 of 30 in the partition, 20 of
20 control mutants at each), because they change nothing that the interface document defines at the ports. They stay in the draw and count against its bar. The two mutants that took one
pair from the pool, which survived before the interface gave the pool's capacity, fail ``mbist_busy`` at both
levels. The pool mutant that survived in release 1.5 now fails ``pool_single``. The control mutant that stops the
merge's open wait counter (``rte_ack_merge.sv`` line 257, ``open_waited + 5'd0``), which survived the first
whole sign-off run of the partition of release 2.1, fails ``errors``. No mutant of release 2.0's draw
falls in the logic of ``DONE``. In release 1.6 a copy that set it on a refused start and one without its reset
both failed ``mbist_done``; those copies were not made again for the RTL register.

.. list-table::
   :header-rows: 1
   :widths: 10 34 56

   * - Level
     - Mutant
     - Reason it is not seen at the ports
   * - top
     - ``rte_walker.sv`` line 297, ``later[59]`` stuck at 1 in ``u_engine0``
     - Context 59 counts as later than every candidate of the round robin, so it can be served one extent ahead of
       a lower context. Only the order between the transfers of one engine changes, which the interface leaves
       free.
   * - top
     - ``rte_sram_128x64.sv`` line 36, the select of the write mask of E0 stuck at 1 in ``u_engine3``
     - E0 then takes the collar's mask in operation as well. The controller drives a mask of ``2'b11`` in every state
       but the two mask elements of the memory test, which run with the select set, and reset returns it to
       ``2'b11`` long before the engines leave reset. The table writer writes E0 with a full mask, so every write is
       unchanged.
   * - top
     - ``rte_config.sv`` line 203 (202 before ``DONE`` was added), ``start`` stuck at 1 in the load of ``start_tag``
     - The tag of the memory test response then loads at every executed packet. No packet executes between a start
       and its response, so the response still carries the tag of the start.
   * - engine
     - ``rte_sram_64x64.sv`` line 36, the select of the write mask of B inverted
     - In operation the collar's mask is ``2'b11`` like the functional one. In the memory test B is written only in
       elements with the mask ``2'b11``, because the two mask elements apply to C alone.
