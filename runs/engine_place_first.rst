First placement of the partition
================================

The first netlist of the engine's RTL, synthesized for the free period, was taken through floorplan, scan swap,
stitching and timing-driven placement. Setup met with estimated wires and an ideal clock, but the read address
of macro A missed the 60 ps that every path at a macro pin must keep.

::

   mode func
   worst slack max 34.3
   tns max 0.0
   u_a.u_macro/raddr_in[0] (fakeregfile_64x64) 1165.0 1128.8   36.2 (MET)

   u_walker.wait_pair[5]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_SL)     56.7
   rebuffer3819/Y (INVx2_ASAP7_75t_L)                        173.5   (21 loads)
   ... 35 cells of AND-OR logic ...
   u_a.u_macro/raddr_in[0] (fakeregfile_64x64)              1128.8

The cause lay in the RTL. The walker's round-robin choice over the 64 contexts is computed from the ready list as
the same cycle updates it (``ready_after``, from the wait state looked up by ``wait_pair``), and the choice
drives A's read address without a register. Choosing from the registered ready list,
or registering the choice a cycle earlier as the plan's two-cycle look-ahead allows, takes the choice off the
macro pin.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup slack, func (ps)
     - Read address of A (ps)
     - Placed utilization
   * - first placement
     - 34.3
     - 36.2
     - 49.8%
   * - next netlist, walker unchanged (record of the placement checks)
     - 30.4
     - 73.7
     - 49.1%
   * - netlist with the walker's choice rebuilt
     - 21.6
     - 175.2
     - 49.0%

The second netlist left the walker's logic as it was, and synthesis laid the same path out 37 ps faster, so it
kept the 60 ps by chance. The walker's choice was then rebuilt in the RTL, and the path to A's read address now
starts at the registered candidate (``u_walker.candidate_context``) and passes 23 cells instead of 40, with
175 ps to spare. Hold, clock tree and routing were not run.
