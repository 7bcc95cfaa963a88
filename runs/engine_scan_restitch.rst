Scan chains after the clock tree
================================

The first layout of the partition with gated macro clocks (commit bc600f4) placed 3,524 hold buffers after the
clock tree and 686 after global routing, against 1,934 and 691 in the closure run of release 1.4. Its routed
utilization read 54.5% in the flow's summary at the ECO stage. The repair's worst hold endpoints before repair
were scan data pins of the flit buffer, at -36.7 ps:

::

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -36.652 | -22090.959 | u_flit_buffer.g_entry\[2\].entry\[506\]$_DFF_P_/SI
       final |      38 |    3524 |            0 |    +4.2% |   8.005 |   0.000 | u_flit_buffer.g_entry\[2\].entry\[122\]$_DFF_P_/D

Cause
-----

The chains were stitched by location after the first global placement, before any tree existed. A hop from a flop
on a free-running leaf to one behind a clock gate, or between two leaves far apart in the tree, sees the skew
between their leaves, and the scan path from QN to SI is far shorter than that skew plus the 10 ps of hold
uncertainty. The count of such hops moves with every change of the tree's clusters, which is why the hold buffers
swung by about 1,000 between runs of release 1.3 (Spare cells in the partition).

Fix
---

``flow/rte_engine/scan_restitch.tcl`` stitches the 20 chains again once the tree stands, before the constraints
are read again and the repair runs. It groups the flops by the net that clocks them, orders the leaf clusters
along a path from the cluster nearest each chain's ``scan_in`` to the one nearest its ``scan_out``, cuts the
ordered list into 20 chains of equal length and orders the flops of a cluster by nearest neighbour. A hop
between clusters goes preferably between two leaves of one parent.

Runs
----

Both runs start from one placed database of the register-gated RTL (commit 9d8af65) and run the flow's clock
tree stage with four threads, once as the flow stood and once with the restitch. Figures from the stage's log,
``report_place.tcl``, ``report_stage.tcl`` (placement parasitics) and ``report_scan.tcl``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stitched at placement
     - Stitched again after the tree
   * - hops within one leaf, across leaves
     -
     - 6,779 and 249 (79 of them under one parent)
   * - hold endpoints failing before repair
     - 3,013
     - 1,903
   * - hold buffers placed after the tree
     - 2,781
     - 1,577
   * - of them on a scan data pin
     - 1,268
     - 80
   * - cell area, utilization in the summary
     - 5,284.9 um2, 51.7%
     - 5,197.1 um2, 51.0%
   * - worst setup and hold, ``func``
     - +29.1 ps, +7.0 ps
     - +11.5 ps, +6.9 ps
   * - chains
     - 20 of 352 to 353 flops
     - 20 of 352 to 353 flops

The scan shift simulation passed on both databases. Most of the hold repair that remains is on functional data
pins, among them the flit buffer's entries behind the input ports and the reset register, which the chains
cannot change. The 20 first flops of the chains, fed from ``scan_in`` through its input buffer, fail hold before
repair in both runs, because of the input's budget. The last flop of a chain lies up to 36 um from its
``scan_out`` port, against 26 um before, and no ``scan_out`` path fails setup. The lower setup slack after the
tree came from the repair finishing the decode and queue adder paths differently, since the setup paths before
repair were the same in both runs.

The freed area let the spare groups grow to four flops each (Spare cells in the partition).

In the released partition of release 1.5 (closure run on commit 8fe40e1), whose spare groups are larger, 87 hold
buffers drive a scan input directly, against 912 in the closure run of release 1.4, and the partition holds 2,390
hold buffers in all, against 2,625. The count in the closure's final netlists was made once with a short script,
outside the project's checks.
