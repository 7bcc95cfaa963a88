Routed partition and its sign-off
=================================

The partition with four decode lanes was built from a clean build folder through every stage to the hand-off
views with ``make views-engine``, in 2 min 31 s on 8 threads. The detailed route took 17 s of it. A second run of
the same netlist gave the same DEF and netlist, byte for byte. A whole sign-off run then took 12 to 13 min with
``-j 8``. The run with ``--record`` wrote its 16 main figures to the record of sign-off runs, and failed only on
gate simulation, whose items were already on the pending list, and on the pending row of the record check itself,
which was then removed.

::

   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
           0.76386 % (at most 1), 5.35 mV at u_a.u_macro (47.996, 96.528)
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row rte_engine:record: remove the row
   SIGNOFF FAIL rte_engine (not signed off): 26 passed; failed: record; open: gatesim

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, SS, ``func`` and ``mbist``
     - 52.1 ps
   * - hold, FF, every mode
     - 8.4 ps
   * - clock slew at TT, port skew at SS
     - 25.7 ps, 10.7 ps
   * - utilization with the macros and taps
     - 53.0%
   * - cell area against the synthesized area
     - 1.26 times
   * - SLVT share
     - 3.7%
   * - power on the workload at TT, static drop on VDD
     - 35.7 mW, 0.76%
   * - detailed routing violations
     - 0

Two causes failed the gate simulation in the first whole runs, and neither lay in the partition's netlist. From a
random start (seeds 2 and 3, and all ones) every test stopped at the top's ingress assertion
``request_credit_bound`` on the first edge, because the assertion was enabled as soon as the top's reset register
read 0, before reset had set the counter. The assertions of both levels now wait for the first reset, and every
test but one passes from every start. The test ``mbist_fault`` still fails from every start. Sign-off's gate-level
netlist names the macro ``\u_u_c.u_macro`` where the final netlist has ``\u_c.u_macro``, so the macro model's fault
hook never matches the path that the bench gives (``rte_tb.dut.u_engine2.u_c.u_macro``), no fault is injected,
and the collar reports none. The same test passes on the RTL, and the equivalence and RTL checks prove the final
netlist equal to the RTL. That item is on the pending list as a fault of the tool, and the last whole run ended
with gate simulation as its only failing check.

Every path into or out of a macro pin keeps at least 128.0 ps of setup slack at SS. The chain check on the routed
database found 20 chains of 347 to 348 flops, and the macro check found every macro fixed, upright and on the M4
grid. The layout target check passed on the final DEF (872 items, 53.0% utilization, no signal wire above M6).

With the pending list as it now stands, a run of the gate simulation alone ends open, so the whole run ends
SIGNOFF OPEN. A rebuild after the last changes to comments and settings gave the same DEF, netlist and abstract,
byte for byte.
