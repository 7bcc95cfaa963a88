Placement checks and equivalence of the partition
=================================================

This run took the engine's netlist through the flow to detailed placement, as CI does, and decided the checks
that CI holds the placed partition to. From a clean build folder the synthesis, floorplan, placement and checks
took 33 to 37 s in two runs, and the equivalence check 7 to 70 s, on 8 threads. Two runs from clean build
folders gave the same DEF, byte for byte.

::

   PASS constraints: every query of constraints/rte_engine/func.sdc matches
   PASS endpoints: every endpoint is constrained under constraints/rte_engine/shift.sdc
   PASS macros: 5 macros fixed, upright, inside the core, apart, off the rows and on the M4 grid
   PASS supplies: every supply pin is on VDD or VSS, and both grids are whole
   scan enable: 7342 SE pins behind 351 buffers in 10 levels, at most 34 loads a net
   scan: 20 chains, 7342 of 7342 flops, 367 to 368 flops a chain, 0.3% apart

.. list-table:: Placed partition, slow corner, estimated wires, ideal clock
   :header-rows: 1

   * - Mode
     - Worst setup slack (ps)
     - Total negative slack (ps)
   * - func
     - 30.4
     - 0
   * - mbist
     - 30.4
     - 0
   * - shift
     - 7,091
     - 0

The placed partition has 32,604 cells (5.3% SLVT, 13.7% LVT) on 5,453.8 um², 49.1% of the core with the
macros, and global placement ended at an overflow of 0.099. The early sign-off of the three modes passed on the
placed DEF (lock, placement taps, sdc, constrained, exceptions).

Each check was shown to fail once on a damaged input:

.. list-table::
   :header-rows: 1

   * - Check
     - Damage
     - Result
   * - constraints
     - the select register queried as ``u_collar.chosen*``
     - fails, naming the query and the pin query behind it
   * - endpoints
     - the output delays of ``desc_*`` and ``cpl_*`` left out of func
     - fails on 194 unconstrained endpoints
   * - macros
     - A turned R90 and placed, not fixed
     - fails on the status, the orientation, the overlap with B and the rows under it
   * - supplies
     - the VDD pin of B disconnected
     - fails on that pin
   * - supplies
     - every M5 strap of VDD removed
     - fails, the rails cut off from the supply pins
   * - supplies
     - three M5 straps of VDD removed
     - passes, since the mesh still joins every part

The equivalence check first compared the registers one to one with the RTL. It gave no answer, because 30
registers of the RTL's reading had no partner in the netlist, and 649 compare points rested on them. In the
one-way mode with free registers, with an unknown value of the RTL allowed to take any value, the placed netlist
was proved equal to the RTL with ``scan_en`` held low. The register-by-register proof remains open.

Hold, the clock tree and routing were not run.
