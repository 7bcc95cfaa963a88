Buffering over the partitions at global routing
===============================================

The first global route of the top after the clock tree, with the partition's routed views of 109.404 x
131.22 um, stopped with a congestion error. Its first pass had
overflowed by 2 tracks only, as at placement, but the repair that follows it buffered 7,043 nets against
crosstalk over the partitions with 8,110 buffers, and the rerouted die then overflowed in the south strip
beside the foot of the spine, at up to 153% of what detailed routing can fill. The lines of the router are in
the tools' log excerpts.

That buffering answers no limit of the block. Sign-off judges slew, capacitance and fanout, and judges no
crosstalk or noise. It is now turned off before global routing, which the later stages keep, and the repair
at global routing then inserted 78 buffers for slew and 552 for hold.

.. list-table::
   :header-rows: 1

   * - Run
     - Buffers at global route
     - Result
     - Setup, ``func``, SS (ps)
     - Hold, FF (ps)
   * - buffering against crosstalk
     - 8,110 in 7,043 nets
     - stopped, 1% of the die over capacity
     - not reached
     - not reached
   * - without it
     - 78, and 552 for hold
     - overflow 1 track, 0% of the die over capacity
     - -12.1 (one path), 69.6 after detailed routing
     - 7.3, 8.9 after detailed routing

The one path that missed at global route was a register of the configuration unit's queue looping back to its
own data input through 14 repeaters. It passed once routed and extracted. Nets over the partitions are not
checked for crosstalk by any step.
