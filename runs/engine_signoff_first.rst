First sign-off of the routed partition
======================================

The routed partition of the ECO stage (netlist of 2026-12-22, eight decode lanes) was given to sign-off's timing
and layout groups. The layout group passed: placement, grid, macros, routing without a violation, 36.3 mW on the
workload and a static drop of 0.83% on VDD and 0.80% on VSS against the 1% of the limits. Timing failed on two
items.

::

   FAIL  slack        52 of 54 items passed
           fail output_setup/func/SS: -0.020206 ns (at least 0), u_pool.link_state[281]$_SDFFE_PP0P_/QN to scan_out[5]
   FAIL  clocks       12 of 15 items passed
           fail slew/func/TT: 85.46 ps (at most 60), u_walker.x_piece_address[4]$_DFFE_PP_/CLK; 249 of 7344 pins over

The output delay of ``scan_out`` had been raised from 625 ps to 1,000 ps in the constraints after the layout was
built, because a chain's last flop drives the top's pin with no register between. The flow had repaired the
chain ends for the old budget. A flow run on the new constraints repaired them, since the clock tree stage and
the ECO stage both depend on the constraints.

The 249 slow clock pins sat on the five leaves that carried the macros' clock pins. Each macro pin is 25 fF, and
two of them on a leaf of about 50 registers doubled its load. Each macro now gets a clock buffer of its own,
fed from the net that feeds the nearest leaf buffer.

.. list-table:: Sign-off timing, ``func``
   :header-rows: 1

   * - Layout
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Clock slew, TT (ps)
     - Port skew (ps)
   * - ECO stage, old ``scan_out`` budget, macros on leaves
     - -20.2
     - 14.1
     - 85.5
     - 18.4
   * - new budget, macro clock buffers
     - 75.9
     - 12.9
     - 26.0
     - 11.8

The second layout passed every item of the timing group, with the worst setup path ending at ``scan_out[14]``.
The logic, function and deck groups were not run on either layout.
