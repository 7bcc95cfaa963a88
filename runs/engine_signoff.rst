Partition sign-off
==================

The whole sign-off of ``rte_engine`` ran on the routed partition with the four decode lanes, the
assertions that wait for the first reset and the SRAM models' fault hook that matches a flattened netlist.
It passed every check; the kit has no antenna rules, and nothing is frozen, rebuilt, or set as a goal at this level.

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 17 s
   PASS  grid         7 of 7 items passed, 22 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  crossings    4 of 4 items passed, 75 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  bench        15 of 15 items passed, 93 s
   PASS  macros       11 of 11 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 96 s
   PASS  parasitics   3 of 3 items passed, 102 s
   PASS  electrical   19 of 19 items passed, 103 s
   PASS  slack        54 of 54 items passed, 106 s
   PASS  corners      14 of 14 items passed, 108 s
   PASS  coverage     3 of 3 items passed, 109 s
   PASS  rtl          6 of 6 items passed, 123 s
   PASS  lvs          7 of 7 items passed, 151 s
   PASS  routing      6 of 6 items passed, 195 s
   PASS  gatesim      24 of 24 items passed, 344 s
   PASS  drc          3 of 3 items passed, 364 s
   PASS  power        3 of 3 items passed, 379 s
   PASS  mutants      2 of 2 items passed, 412 s
   PASS  ir           2 of 2 items passed, 432 s
   PASS  exceptions   3 of 3 items passed, 476 s
   PASS  clocks       15 of 15 items passed, 476 s
   PASS  constrained  26 of 26 items passed, 476 s
   PASS  sdc          29 of 29 items passed, 477 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rte_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The earlier whole run had failed only gate simulation: the fault of the MBIST fault run was not injected,
because the flattened netlist adds a prefix to the wrapper's instance name, and the assertions of the top fired
from random starts before reset had acted. Both were fixed in the RTL and models before this run.
