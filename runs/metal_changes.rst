Metal-only changes on the base release
======================================

The metal-only stage (``flow/metal_eco.tcl``, ``flow/metal.mk``) was first run on scratch copies of the base
release's routed databases, working build of commit 0fb203a, each with one spare gate put into a live net. Neither
change is part of a release. Each was signed off with ``signoff run --only frozen,timing,routing`` on a
configuration that ``make metal-demo-top`` and ``make metal-demo-engine`` write from the level's own, with a frozen
table whose start is the base's routed DEF.

Scratch changes
---------------

At the top the write enable of ``SCRATCH``, the net ``_14775_`` that feeds the two buffers of the register's load
multiplexers, was ANDed with bit 31 of ``SCRATCH`` inverted, by the NAND2 and the inverter of spare group ``n13``
beside the configuration unit (``tests/cases/metal/top_spare_gate.eco``, 11 edits). In the partition the enable of
the clock gate of row 0 of the extent queue, 32 um east of the macro column, was ANDed with the enable of row 1, by
the NAND2 and the inverter of group ``g13`` (``tests/cases/metal/engine_spare_gate.eco``, 12 edits).

::

   eco: 11 edits, 6 nets touched, 0 cells changed, 0 routing violations, 0 wiring faults
   eco: 12 edits, 5 nets touched, 0 cells changed, 0 routing violations, 0 wiring faults

.. list-table:: Sign-off of the scratch changes, against the base
   :header-rows: 1

   * - Figure
     - ``rte_top``
     - ``rte_engine``
   * - frozen: base layers, pin shapes, outline
     - 0, 0 and 0 changes
     - 0, 0 and 0 changes
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 6
     - 5
   * - setup at SS, hold at FF (ps)
     - +88.0 and +16.0 (base +88.2 and +16.0)
     - +51.7 and +7.1 (base +52.5 and +7.1)
   * - routing
     - 6 of 6 items passed
     - 6 of 6 items passed

The spare cells' pins were reached on M1 and left on M2 and M3, with no violation of the router's check and no
open in the wiring check. The new net from the NAND2 to the inverter stayed on M1 to M3 in both groups. The top's
gated enable runs from ``n13`` at (115.1, 343.4) to the two load buffers at (110.6, 337.0) and (112.7, 328.6) on
M1 to M4. The partition's reaches the clock gate at (81.3, 55.9), 12 um from its group, on M1 to M6.
