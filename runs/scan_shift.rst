Scan shift of both levels
=========================

The stitched netlist of each level was simulated in shift mode, with ``scan_en`` and ``test_mode`` held at 1,
reset held and every functional input left open. The bench first flushes every chain with zeros, then times a
single one from ``scan_in[i]`` to ``scan_out[i]``, then shifts a random pattern of the chain's length plus 16
bits and compares each bit as it leaves, with the chain's inversion taken into account. Every output bit after
the flush must be known. The expected length and polarity of each chain are traced from the netlist through
buffers and inverters, and for the partition they must also agree, chain by chain, with the layout flow's own
scan report of the same database.

The runs used ``make scan-engine``, ``make scan-top`` and ``make scan-engine-fault`` with ``tools/scan.mk``
included, on 2 threads, with seed 1. Seeds 2 and 3 gave the same result on the partition. The fault target
took 9 s.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Scan flops
     - Run time (s)
   * - ``rte_engine``
     - final stage, with fill
     - 7,344
     - 2 to 3
   * - ``rte_top``
     - placed top, with four copies of the final partition
     - 6,264 of its own
     - 4, and 7 with the partition's run ahead of it

Chains
------

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Chains
     - Flops in a chain
     - From ``scan_in`` to ``scan_out``
   * - ``rte_engine``
     - 0 to 19, except 4, 9, 14, 19
     - 16
     - 367
     - inverted
   * - ``rte_engine``
     - 4, 9, 14, 19
     - 4
     - 368
     - upright
   * - ``rte_top``, north region
     - 80 to 93
     - 14
     - 321
     - inverted
   * - ``rte_top``, south strip
     - 94 to 99
     - 6
     - 295
     - inverted
   * - ``rte_top``, through ``u_engine0`` to ``u_engine3``
     - 0 to 79
     - 80
     - 367 or 368, as in the partition
     - as in the partition

The repair steps left 0 to 32 inverters on a chain of the partition, always an even number, so each chain's
polarity still follows its length. The top's chains carry buffers only, and ``scan_in[20k + j]`` reaches chain
``j`` of ``u_engine<k>`` with no flop of the top on the way. ::

   chain   0:  367 flops,  20 inverters between them, inverted
   chain  14:  368 flops,  32 inverters between them, upright
   rte_engine: 20 chains, 7344 scan flops of its own on them, 7344 in the netlist
   PASS scan engine: 20 chains of up to 368 flops, 16 of 367 flops inverted, 4 of 368 flops upright, seed 1, 2 s
   PASS scan top: 100 chains of up to 368 flops, 6 of 295 flops inverted, 14 of 321 flops inverted, 64 of 367 flops inverted, 16 of 368 flops upright, seed 1, 4 s

Faults shown
------------

``make scan-engine-fault`` writes two copies of the partition's netlist with one scan fault each and requires
the run to reject both, with the bench's own verdict rather than a tool failure.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - the final netlist
     - passes, every chain at its traced length and polarity
   * - SI of flop 101 of chain 3 and SI of flop 201 of chain 7 swapped
     - fails, chain 3 measured at 467 flops and chain 7 at 267, with unknown bits on chain 3 after the flush
   * - SI of flop 151 of chain 3 tied low
     - fails, the marker never reaches ``scan_out[3]``
   * - the bench with ``test_mode`` held low, once by hand
     - fails on 11 of the 20 chains, which hold flops behind clock gates that then stay closed

::

   chain 3: 467 flops measured, 367 expected
   chain 7: 267 flops measured, 367 expected
   chain 3: the marker does not reach scan_out[3] within 752 shifts

Findings and limits
-------------------

On every database after clock tree synthesis, the layout flow's scan report fails its scan enable check, for
example ``FAIL scan: scan_en reaches 6802 of 7344 SE pins through buffers`` on the final stage. The repair steps
put clock inverters (``CKINVDCx16`` and ``CKINVDCx20``) into the scan enable tree, and that report follows only
cells named ``BUF``, ``INV`` or ``HB``. The simulation shows every flop shifting, so each SE pin sees 1 in shift.
CI runs that report on the placed database only, where the fault does not appear. The chain trace of this run
follows the clock inverters too.

The simulation is zero-delay, with the cell models' timing blocks off, so it says nothing about hold on the
scan paths, which the shift-mode timing covers. A shift cannot see the order of flops inside a chain, so a swap
within one chain would pass. Capture is not simulated. The kit models the regular threshold only, and the low
and super-low threshold cells are run as renamed copies of those models. The top was simulated at placement,
before its clock tree, and its chain lengths have no report of the flow to agree with, only the trace. The
partition now has 7,344 flops, two more than the specification's table of chains gives.
