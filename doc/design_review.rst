Design review
=============

The plan was read against the requirements by reviewers who had no part in it. Each finding below was shown
with a failing case, and the plan was changed before the RTL was written. The last column names the test or run
that covers the fix. Bench runs are named by their ``+test`` plusarg (see the verification plan).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A cut through the 12 um spine beside the south pair's outputs crosses about 1,010 nets against 583 M3
       and M5 tracks.
     - high
     - Flit and acknowledgment pins on each partition's south edge, descriptor and completion pins on its north
       edge near the spine; the north pair's inputs and the south pair's outputs cross the other row on M7.
       The spine keeps about 200 nets.
     - global route of the top, congestion of the spine and channel
   * - R2
     - An outline sized from the synthesized area lands the routed partition at 62 to 69% against 54%.
     - high
     - Core sized from 1.3 times the synthesized cell area, the factor confirmed on the first netlist carried
       through scan, tree and hold repair.
     - utilization check of the routed partition
   * - R3
     - With ``desc_ready`` only registered, a descriptor is sent twice or lost, or valid drops every other cycle.
     - high
     - ``desc_ready`` and ``cpl_ready`` drive the output register's load enable, with a two-entry queue behind it.
     - ``backpressure``, and the descriptor rate of ``workload``
   * - R4
     - With eight lanes and an eight-entry queue a 16-code flit leaves the lanes in cycle 5.
     - high
     - A 16-entry decoded-extent queue and a three-flit input buffer; the sustained rate of two extents a cycle
       is specified.
     - ``workload`` (input acceptance over four engines) and the latency rounds of ``alternate``
   * - R5
     - A message of 300 extents fills the pool and stops the port for every engine; a message without extents
       or with a zero-length extent never completes.
     - high
     - Pairs are freed as both extents retire; a largest extent count of 512; error completions for a zero
       count, a count over 512 and a zero-length extent.
     - message model, ``long`` (512 extents), ``errors`` (zero count, 513, 1023, zero-length extent)
   * - R6
     - With an in-order ring, one late acknowledgment limits the next transfer to 14 free slots and stops the
       input.
     - medium
     - A pair pool with a free map and a link per pair, freed in any order.
     - ``long`` (held-back acknowledgment)
   * - R7
     - Initialise writes with priority on C starve acknowledgments for 128 cycles and stop the ingress.
     - high
     - C's write port alternates between initialise and acknowledgment when both wait; the merge's read stage
       stalls for the lost cycle.
     - merge pipeline model, and ``long`` (acknowledgments during a long decode)
   * - R8
     - Two alternating transfers give one descriptor per two cycles, or a repeated descriptor.
     - high
     - The next transfer is chosen two cycles ahead, A and the extents are read ahead, and the last written walk
       state bypasses A's read data.
     - ``alternate``, and the walker's assertion against repeats
   * - R9
     - After a reset or a tag's reuse, a delayed acknowledgment of the old transfer completes the new one.
     - high
     - A generation per context, carried in descriptors and echoed in acknowledgments; a mismatch is rejected.
     - ``reset`` and ``errors`` (stale acknowledgments after reset and after reuse), message model
   * - R10
     - ``cts_ready`` stays high for two cycles into reset and a flit accepted then is lost.
     - high
     - The handshake registers clear from ``rst_n`` at the pin; no transfer is accepted after the first low
       sample.
     - ``reset``
   * - R11
     - A flit still in the spine when MBIST starts is dropped with its credit, and two such events stop the port.
     - high
     - The ingress stops at the start write, and the controller waits for every queue to drain and every
       context to be free before it starts or refuses.
     - ``mbist`` (start with traffic in flight, traffic after the test)
   * - R12
     - The partition's SDC cannot find the select register, which sits in the top.
     - medium
     - Each level's SDC holds its own select register, found by query; the controller holds every macro enable
       low for two cycles around a change of select.
     - early sign-off of every mode at both levels, and the controller's assertion
   * - R13
     - The latency table added to 11 cycles, not 10, and to 12 if the first flit carries no codes.
     - medium
     - The first flit carries codes after its header, the egress queues are bypassed when empty, and the table
       is recounted.
     - the latency rounds of ``alternate``
   * - R14
     - M8 straps over the south row's M6 pins miss the north row's by 4 um.
     - medium
     - Vertical M7 straps over the partitions join their M6 pins to the M8 and M9 mesh.
     - grid check and static IR drop of the top
   * - S1
     - A transfer of 300 extents waits at its tail pair P; P and an older pair Q retire back to back, P first;
       decode reuses P and then Q, rewriting P's link before the walker reads it, so two extents are skipped.
     - high
     - A pair is freed only when both its extents have retired and the walker has left it, or when it holds the
       transfer's last extent.
     - message model, and ``long`` (the 300-extent case)
   * - S2
     - After a reset in mid-message, the sender's held continuation flit is parsed as a header and can start
       writes to arbitrary addresses.
     - high
     - The interface requires the receive pipeline to discard the rest of a message cut by reset, and the
       integration notes repeat it; the port has no start marker to check.
     - ``reset`` (mid-message reset with the rest discarded)
   * - S3
     - Case analysis on the BIST select in ``shift`` leaves the five scan hops through the select registers
       without a hold check.
     - medium
     - The select is held by case analysis only in ``func`` and ``mbist``; ``shift`` constrains only
       ``scan_en`` and ``test_mode``.
     - hold in ``shift`` at the fast corner, and early sign-off of ``shift``
   * - S4
     - MBIST rewrites A, which held the generations, so a transfer opened after reset and MBIST repeats an old
       generation and accepts a stale acknowledgment.
     - high
     - The generations live in flops that neither reset nor MBIST changes.
     - ``mbist`` (stale acknowledgment across reset and MBIST)
   * - S5
     - Two messages of 290 extents fill engine 0's slots, and an MBIST start then closes ``ack_ready``. The
       controller waits for every engine to be idle before it checks for open contexts, so it never refuses,
       and a start queued behind engine 0's waiting flits never reaches the configuration unit. Both input
       ports stay closed until reset.
     - high
     - An engine counts as settled when it is idle, or busy and returning no flit credit, so a busy engine is
       refused without waiting for acknowledgments. A start queued behind flits that wait for an engine keeps
       ``ack_ready`` open until it reaches the configuration unit. The interface states what a start does
       while contexts are open (Memory BIST).
     - ``mbist_busy``
   * - S6
     - With every tag on one engine and one descriptor per extent, C's write port takes a write-back per
       acknowledgment and an initialisation per pair, 1.5 writes a descriptor, and B's port a decrement per
       retired extent with an open and a finish per transfer, so one engine sustains about 650 descriptors in
       1,000 cycles against one a cycle.
     - high
     - Retirement is held in three flags per pair in the extent pool, so an acknowledgment that retires its
       extent writes nothing to C. B is written when a pair retires, opens from decode's slot, and a finish
       only with a mismatch or truncation. The interface gives the single-engine rate (Latency and rate).
     - ``engine_rate`` (997 per 1,000, the lower of its 4/64 mix and its four-extent case), and every other
       run

Review of the changed merge
---------------------------

The changed section of the engine specification (Acknowledgment merge, Contexts and pairs) was read against the
requirements by a reviewer who had not seen the design, before its RTL was written. Every finding below was
answered in the specification and then in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 42

   * - ID
     - Finding
     - Severity
     - Answer
   * - S6.1
     - Decode's open slot had no stated depth or order, so a second open could find no place and a stale
       acknowledgment pass the generation check, and a mismatch finish could fall behind the next open.
     - high
     - The open and finish slots hold one operation each. Decode takes no header while the open slot is full,
       a finish waits behind an open, and no acknowledgment is admitted while a finish that reads B waits.
   * - S6.2
     - C's write address and data select and B's write enable came to depend on the acknowledgment's late
       checks, which fan out through the BIST multiplexers to the SRAM pins.
     - high
     - The select comes from the count-equals-length compare beside the underflow compare, only the enables
       wait for the checks, every reserved applied acknowledgment writes B, and the walker starts from a
       registered acknowledgment-waiting bit. The routed partition keeps 98 ps of setup at the macro pins.
   * - S6.3
     - The protocol models no longer described the merge (Decisions 1, 2, 6, 7 and 8).
     - high
     - The models and their decisions follow the new merge (Protocol models).
   * - S6.4
     - A stored free bit beside three flags per pair would cost 256 flops, over the area left by the frozen
       outline.
     - medium
     - Free is the AND of the three flags, 128 flops more than before. The routed area grew by 16 um2.
   * - S6.5
     - The odd flag could not tell an unused half from a retired one, so a lone extent would decrement B by 2,
       and a take and write in one cycle could clear the flags that the write sets.
     - medium
     - B falls by the link state's count (1 or 2), and a take that writes a lone first extent sets the odd flag
       at once.
   * - S6.6
     - With several descriptors per extent, or with failed writes, reservations of B grow and a waiting open
       could wait without bound.
     - medium
     - An open that has waited 16 cycles holds admission, so every open is written by its 18th cycle. The
       specification states the rate with more than one descriptor per extent as lower.
   * - S6.7
     - A pair cancelled as a reserved successor never got its left flag when the transfer ended in the pair
       before it, so it leaked from the pool.
     - low
     - The walker sets the left flag when a transfer ends at a cancelled successor.
   * - S6.8
     - The interface promised 256 extents without acknowledgment, where the pool gives 254.
     - low
     - The interface states 254 and the rule for the next two extents (Latency and rate).
   * - S6.9
     - Forwarding of initialisation writes and opens, the flags' reset value and the reach of the admission
       hold were not stated.
     - low
     - The forwarding registers capture every write with a valid bit, reset sets every flag, and the hold
       reaches no read pin of C or B.

Review of the spare and revision cells
--------------------------------------

The plan of the spare and revision cells (specification, Spare and revision cells) was read against the
requirements by a reviewer who had not seen the design, before either level was laid out with them. The plan
was changed for every finding, and the last column names the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A spare flop in the top's channel or spine has no leaf net of the register tree within 63 to 127 um. The
       partitions' trunk there arrives 168 ps early at SS, so a flop clocked from it misses hold by about 150 ps
       into any register of the top.
     - high
     - The 12 groups of the channel and the spine hold buffers and gates in place of flops. A used flop takes an
       ungated leaf of the register tree, never a clock gate's output, the macros' clock or the trunk.
     - floorplan log of the top (group kinds)
   * - M2
     - The scan flop has only ``QN``, so "a reset through a spare gate on the data input" does not give a stage
       that resets to 0 with its own polarity, and the AOI22 alone is an inverting multiplexer.
     - medium
     - The recipes are stated: ``NAND2`` of the data and the inverted reset on ``D``, the bit on ``QN``, one
       inverter for the group's reset; the multiplexer takes the AOI22 and two inverters.
     - specification, Spare groups
   * - M3
     - Nothing shows that a revision bit can be changed: a tie whose constant synthesis folded into the read
       logic would keep its cell and lose its loads, and every test would still pass.
     - medium
     - A check of the routed top finds, for each bit, exactly one tie of the pair driving loads, both fixed side
       by side, and compares the revision with the package's; it rejects the base layout against the next
       revision.
     - ``make check-revision-top``, ``make check-revision-fault``
   * - M4
     - The interface gives ``ID`` as one fixed value, so software that compares all 32 bits fails after the first
       metal revision.
     - medium
     - The interface gives bits 31 to 8 as fixed and bits 7 to 0 as the revision, set by a metal-only change.
       The bench takes the expected value from the package.
     - interface, Configuration; bench ``config``
   * - M5
     - No rule or check keeps a metal-only change from adding, moving or resizing a cell, or from touching fill.
     - medium
     - The metal-only stage refuses any edit but cuts and connections, compares every cell with the base, and
       the change's sign-off has a frozen table over the base layers.
     - ``make check-metal-fault``, sign-off ``frozen``
   * - M6
     - A used spare flop has no stated scan treatment.
     - low
     - It stays out of the chains with its scan pins on the tie, and the change's record lists it.
     - specification, Spare groups
   * - M7
     - A used spare flop keeps its spare name, which the RTL's register does not have, and the unused spares'
       treatment in equivalence and sign-off is not stated.
     - low
     - Left open for a change that uses a flop: such a change lists the flop's register as moved for the
       equivalence check. The unused spares' treatment is stated from the sign-off runs of the base.
     - integration notes, Metal-only changes
   * - M8
     - The area share was given against the cell area at the floorplan under the name of the synthesized area.
     - low
     - The share names its denominator.
     - specification, Spare groups
   * - M9
     - The routed figures of the partition predate the spares: with them its utilization is about 53.9%.
     - low
     - The figures are restated from the base release's routed run.
     - closure run of release 1.3
   * - M10
     - The region tables of the top say that the spine and the channel hold repeaters only.
     - low
     - The top floorplan's region table names the spare groups.
     - specification, Top floorplan

Review of the clock gating plan
-------------------------------

The plan of the gated macro clocks (specification, Power and clock gating) was read against the requirements,
with the macro wrappers, the walker, the merge, the BIST collar and the layout hooks that place the gates, before
the first release layout with gated macro clocks. It found no fault that breaks function or timing. A comparison
of the gated wrapper with the ungated one over 200,000 random cycles, with 1,902 reads during a write of the same
word, 133,370 cycles with ``ren`` low and mid-cycle changes of ``test_mode``, gave equal read data in every
cycle.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - With the macro gates alone, the partition's layout placed about 3,500 hold buffers after the tree, almost
       all on scan hops between flops of different leaves, and the routed partition read 54.5% utilization in
       the flow's summary.
     - medium
     - The chains are stitched again after the tree along its leaf clusters, and the hold buffers are counted
       before and after.
     - layout check of the routed partition (utilization), run record Scan chains after the clock tree
   * - G2
     - ``test_mode`` now also reaches the test enable of the ten macro clock gates. A fall of ``test_mode`` close
       to the capture edge could clip a macro clock pulse, and the specification gave no rule for when it may
       change.
     - low
     - ``test_mode`` and ``scan_en`` change only while ``clk`` is stopped or at least one shift period ahead of
       the next edge.
     - specification, Clock, reset and modes; scan shift simulation
   * - G3
     - The plan said that the read data holds in the kit's own model too, but that model has other ports and
       cannot stand for the macro, and in ``shift`` the gate is open while ``ren`` is low.
     - low
     - The plan speaks of the project's model alone, and limits the one edge per operation to ``func`` and
       ``mbist``.
     - specification, Power and clock gating
   * - G4
     - The plan listed a merge stage among the registers gated from the start, and the clock tree section still
       gave five macro clock buffers and eleven gates.
     - low
     - Both sections give the gates as built.
     - specification, Clock tree and Power and clock gating
   * - G5
     - The plan said the controller holds every enable low around a change of the BIST select, but it holds only
       ``bist_read`` and ``bist_write``. The functional enables are low then because the start waits for idle
       engines.
     - low
     - The sentence names both conditions.
     - bench ``mbist`` and ``mbist_busy``

Review of the 900 MHz speed grade
---------------------------------

The plan of release 2.0 (specification, 900 MHz speed grade) was read against the requirements and the locked
limits before its first layout. The five findings below were each shown with a case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Sign-off's ``period_ns`` is the ``func`` clock's alone, and the locked limit lets ``mbist`` run at up to
       1,250 ps, so an ``mbist`` constraint file left at 1,250 ps passes sign-off.
     - high
     - A check of the project's own reads the clock of every ``func``, ``mbist`` and flow constraint file of
       both levels, the files that flat timing reads and the synthesis period, and fails above 1,111 ps. Each
       sign-off configuration adds a goal of at most 1.111 ns on ``period_ns``.
     - ``make check-period``, and ``make check-period-fault`` with only the ``mbist`` file at 1,250 ps;
       ``make check-period-goal-fault`` with the ``func`` file at 1,250 ps
   * - P2
     - A register stage on a channel between an engine and the top lengthens its credit loop: one more edge on
       the descriptor path gives 4 descriptors in 5 cycles, 800 per 1,000 against the 980 of the limits, while
       latency still passes.
     - high
     - Each added edge brings one more credit and one more receive entry. Release 2.0 closes without a register
       stage on any channel, so every loop keeps its edges and credits.
     - bench ``engine_rate`` and ``alternate`` on the RTL of release 2.0 (sign-off bench)
   * - P3
     - The locked bench fixes the drop of both readies after an accepted MBIST start, the handshake outputs'
       response to ``rst_n`` and the macro paths, so a register stage on any of them fails it.
     - high
     - Those paths are closed by synthesis for the new clock, placement and buffering: the ``rst_n`` pin buffer
       at the pin and a line of strong buffers to the north edge, no register stage.
     - bench ``reset``, ``mbist``, ``mbist_busy`` and the fault runs on the RTL and both netlists of release
       2.0 (sign-off bench and gate-level simulation)
   * - P4
     - At the new base, ``make metal-rtl`` applies release 1.6's patch, which fails on revision 0x05, and the
       MBIST table and the power breakdown read the released top of release 1.6.
     - medium
     - Release 1.6's change, its configuration and its CI step are retired at HEAD, and the table and the
       breakdown read the top's own sign-off run. Release 1.6 builds from its own commit.
     - CI, 18 of 18 steps on a clean clone of commit 1d4d273, whose build equals that of the release closure
       run's commit 5d722b2; that run's ``mbist_per_macro`` and ``power_breakdown`` items on ``build/signoff/rte_top``
   * - P5
     - Sign-off adds the requirements' 1.4 and 0.9 mW a macro, set for 800 MHz, at any clock, so power and
       drop at 900 MHz read about 0.75 mW low for each partition and 3 mW at the top.
     - medium
     - The figures are given as sign-off gives them, with the statement that they rest on that macro power, and
       beside them the estimate with it scaled by 900/800.
     - ``make power-breakdown``; README, Targets and results
