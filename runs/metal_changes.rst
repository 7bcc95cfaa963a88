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

Release 1.5 base
----------------

Release 1.5 is a new base, so both scratch changes were made again on its routed databases, working build of
commit da56320, whose layouts equal those of commit 43e9a0a. The partition's change is the same list as before.
The top's first change named synthesis's numbered nets of ``SCRATCH``, which the new netlist no longer has, so it
now ANDs the clock gate enables of entries 0 and 1 of the configuration request queue, by the NAND2 and the
inverter of group ``n13`` beside the configuration unit, named by instance (12 edits).

::

   eco: 12 edits, 6 nets touched, 0 cells changed, 0 routing violations, 0 wiring faults
   eco: 12 edits, 5 nets touched, 0 cells changed, 0 routing violations, 0 wiring faults

.. list-table:: ``signoff run --only frozen,timing,routing`` of the scratch changes on the release 1.5 base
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
     - +58.0 and +16.7 (base +58.8 and +16.7)
     - +30.2 and +8.2 (base +30.2 and +8.3)
   * - checks
     - 10 passed (frozen, routing and the eight timing checks)
     - 10 passed

Release 1.4: revision 0x02
--------------------------

The first released change set the revision to 0x02 on the base of release 1.3 (``eco/revision_02``, kept by tag
``v1.4``). Bit 0 goes from 1 to 0 and bit 1
from 0 to 1, so the loads of ``u_config.u_revision.g_bit[0].high`` move to ``.low`` and those of
``g_bit[1].low`` to ``.high``, two lines of the change list. The RTL patch sets ``REVISION`` to 8'h02 in the
package, which the bench's reference model also reads, so ``config`` and every other run expect ``ID`` to read
0x52544502.

::

   eco: 2 edits, 4 nets touched, 0 cells changed, 0 routing violations, 0 wiring faults
   PASS revision: the cells give 0x02, each bit by one tie of a fixed pair side by side
   FAIL revision: the cells give 0x02, 0x03 expected

In the working build of commit 62096ee, ``signoff run signoff/rte_top_metal.toml`` passed every check
(``SIGNOFF PASS rte_top_metal: 30 passed``), with frozen at 0 changes of the base layers, pin shapes and outline,
0 cells added, removed, resized or moved and 4 nets rerouted. Equivalence proved the changed netlist equal to the
synthesis of the patched RTL, and the RTL check matched it to the patched RTL. Setup and hold stayed at +88.2 ps
and +16.0 ps, those of the base. The change's stage takes 36 s of ``make signoff``, GDS included.

Not checked
-----------

The scan shift simulation of the top runs on the base's netlist, whose chains the change does not touch. No
change has yet used a spare flop, so the clock connection to a leaf of the register tree and the equivalence of
a renamed register rest on the specification alone.
