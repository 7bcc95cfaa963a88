Top sign-off
============

The whole sign-off of ``rte_top`` ran on the routed top of commit 2fdd92a, with the views of the signed-off
partition. Timing, clocks, routing, DRC, LVS, grid, power and the levels check pass. Two checks fail.

::

   PASS   lock         2 of 2 items passed
   PASS   design       14 of 14 items passed
   PASS   bench        15 of 15 items passed
   PASS   coverage     3 of 3 items passed
   PASS   mutants      2 of 2 items passed
   FAIL   gatesim      22 of 24 items passed
   PASS   size         2 of 2 items passed
   PASS   equiv        6 of 6 items passed
   PASS   rtl          6 of 6 items passed
   PASS   structure    6 of 6 items passed
   PASS   crossings    4 of 4 items passed
   N/A    frozen       0 of 0 items passed
   PASS   placement    4 of 4 items passed
   PASS   macros       7 of 7 items passed
   PASS   grid         7 of 7 items passed
   PASS   routing      6 of 6 items passed
   N/A    antenna      0 of 0 items passed
   PASS   power        3 of 3 items passed
   FAIL   ir           1 of 2 items passed
   PASS   drc          3 of 3 items passed
   PASS   lvs          7 of 7 items passed
   PASS   corners      14 of 14 items passed
   PASS   parasitics   3 of 3 items passed
   PASS   slack        54 of 54 items passed
   PASS   clocks       15 of 15 items passed
   PASS   electrical   19 of 19 items passed
   PASS   sdc          29 of 29 items passed
   PASS   constrained  26 of 26 items passed
   PASS   exceptions   3 of 3 items passed
   N/A    rebuilt      0 of 0 items passed
   PASS   levels       1 of 1 items passed
   PASS   goals        4 of 4 items passed
   N/A    faults       0 of 0 items passed
   N/A    record       0 of 0 items passed
   SIGNOFF FAIL rte_top

   ir drop/VDD fail 2.0777 % (at most 2), 14.5 mV at u_engine3 (169.557, 225.372)
   gatesim mbist_fault fail: seen status 00, expected 02 and flag bit 12

The drop peaks in the north-east partition, the one whose top edge meets the notch, which the assumed M9
bumps reach only from the west and the south. A denser bump array beside the notch, or more M7 straps over
that partition, is the next step.

The MBIST fault run injected no fault because the top's flattened netlist names the engines
``u_u_engine<k>``, which the SRAM models' fault hook did not match. The models now compare the path name by
name and accept that prefix; a gate simulation of the top alone on that change (``--only gatesim``) then passed
24 of 24 items. Flat timing across both levels (``make flat-timing``) met setup by 90.5 ps and missed hold at FF by
8.9 ps in func and 3.8 ps in mbist and shift, at partition macro write pins, where the partition alone keeps
8.4 ps.
