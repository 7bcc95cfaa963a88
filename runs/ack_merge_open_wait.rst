Single-engine rate with four-extent transfers
=============================================

One engine alone, with transfers of four extents of one descriptor each and every acknowledgment offered a few
cycles after its descriptor, issued 904 to 934 descriptors in its worst 1,000 cycles, below the 980 of the
interface (Latency and rate). Transfers of 5 to 512 extents gave 990 and more. The descriptor port ran dry for 10
to 30 cycles at a time, while all 64 contexts of the engine were open and their descriptors issued, and the
acknowledgments waited at the port, taken up to about 180 cycles after their descriptors.

Cause
-----

The acknowledgment merge admitted fewer than one acknowledgment a cycle. B's one write port takes an open only in
a cycle whose modify stage holds no acknowledgment that reserved the port, and an open that had waited two cycles
held admission for one cycle. The walker serves ready transfers in turn at extent edges, so the acknowledgments
of the odd extents of several transfers come back to back, and each reserves B because the even extent of its
pair has retired. An open among them waited two cycles and then cost an admission cycle, which four-extent
transfers can ask for once in four cycles. The acknowledgments backed up, the contexts stayed open longer, all 64
filled, the walker served more transfers in turn and the runs grew.

Change
------

An open now holds admission only after it has waited 16 cycles (``OPEN_WAIT`` in ``rte_ack_merge``), and is still
written by its 18th cycle in decode's slot whatever the acknowledgments reserve. The merge's assertion bounds the
wait at ``OPEN_WAIT`` + 1 cycles. Nothing else in the RTL changed (commit 5c9340b).

Runs
----

The testbench's ``engine_steady`` run on engine 0, four extents a transfer, each acknowledgment d cycles after its
descriptor, worst 1,000-cycle window in cycles 3,000 to 14,999 after reset. The rows of 4 and 8 cycles are trials
with only the constant changed, built as ``tests/rate/sweep.sh`` builds the bench.

.. list-table:: Worst 1,000-cycle window, descriptors
   :header-rows: 1

   * - Open wait before the hold
     - d = 3
     - d = 4
     - d = 5
     - d = 6
   * - 2 cycles (commit 38e15dc)
     - 911
     - 921
     - 934
     - 904
   * - 4 cycles (trial)
     - 1,000
     - 1,000
     - 935
     - 1,000
   * - 8 cycles (trial)
     - 1,000
     - 1,000
     - 1,000
     - 1,000
   * - 16 cycles (commit 5c9340b)
     - 1,000
     - 1,000
     - 1,000
     - 1,000

A wait of 4 cycles held at d = 3, 4 and 6 but fell into the backed-up state at d = 5, so the rate does not
degrade gently with a short wait. In a trial build whose hold lay out of reach (1,000 cycles) and which counted each
open's wait, the longest wait in the four runs was 5 to 9 cycles. 16 cycles leaves that margin twice over.

``tests/rate/sweep.sh`` over 21 transfer sizes from 4 to 512 extents and d of 3 to 6, on commit 5c9340b:
84 of 84 cases at 980 or more, the lowest 995 (200 extents, d = 5). On commit 38e15dc it failed the four cases of
four extents.

::

   extents      d=3     d=4     d=5     d=6
   4           1000    1000    1000    1000
   8           1000     996     999     999
   9            998     996     997    1000
   127          998    1000    1000     996
   200          997     998     995    1000

The sign-off bench's ``engine_rate`` gave ``FIGURE engine_descriptors_per_kcycle 934`` on commit 38e15dc and 997
on commit 5c9340b, where its 4/64 mix sets the figure. The top's function checks (bench, coverage, mutants)
passed on that commit, and the protocol models passed with the hold made a constant of the model.

Not checked
-----------

Workloads that reserve B on more acknowledgments (several descriptors an extent, a lone extent in its pair,
failed writes) can keep an open waiting the full 16 cycles, which delays the next header of that engine by as
much. No run measures that delay. The layout and sign-off of the new base are in the release closure record.
