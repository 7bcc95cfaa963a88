Supply drop and spine width of the routed top
=============================================

The first whole sign-off run of the routed top, on the partition's routed views of 105.03 x 126.09 um, failed
its drop check:

::

   fail drop/VDD: 2.0777 % (at most 2), 14.5 mV at u_engine3 (169.557, 225.372)

The worst point is the middle of the north-east partition, whose top edge meets the notch, so that the assumed
M9 bumps reach it only from the west and the south. Each partition counts with the 35.7 mW of its own sign-off
run, and the top's own cells dropped no more than 3.7 mV. The M8 and M9 straps of the mesh were widened from
1.6 um to 2.0 um, the most that the technology LEF allows (2.4 um stopped the grid step), at the same 10 um
pitch. The bump array was left as the floorplan assumes it.

The same run showed the spine 12.012 um wide, 12 nm over the 12 um that a channel between partitions may take.
The die width was rounded up to whole sites and the east column then moved onto its pin tracks, which is
toward the spine by up to a site. The width is now rounded down, and the spine is 11.964 um.

.. list-table::
   :header-rows: 1

   * - Run
     - M8 and M9 straps (um)
     - Spine (um)
     - Drop VDD / VSS (%)
     - Setup, SS / hold, FF (ps)
   * - first whole run
     - 1.6
     - 12.012
     - 2.08 / not failing
     - 74.9 / 16.9
   * - drop check alone
     - 2.0
     - 12.012
     - 1.955 / 1.695
     - not run
   * - second and third whole runs
     - 2.0
     - 11.964
     - 1.953 / 1.695
     - 67.9 / 16.8

The drop keeps only 0.05% of the 2% allowed. It rests on the partitions' own power at sign-off's workload and
on the assumed bumps, so a denser bump array beside the notch, or more M7 straps over ``u_engine3``, is the next
step if either moves. The second run failed only on two rows of the pending list under which nothing failed
any more, the drop and the MBIST fault run, which a corrected SRAM model had mended. With those rows removed, a
third whole run of the same layout passed every check (29 passed, SIGNOFF PASS). Flat timing across both levels
is not part of it, and its hold misses inside the partitions stand in the pending list (see Flat timing across
both levels).
