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
