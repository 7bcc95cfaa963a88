Budget views of the partition for the top's layout flow
=======================================================

Question
--------

With the port budgets drawn from the floorplan (release 1.1), the port budget check failed 4 of its 192 lines:
the north outputs of ``u_engine0`` and ``u_engine1`` at SS, in ``func`` and ``mbist``, by 43.6 and 3.7 ps. The
partition's part of those paths took about 200 ps of its 350, and the top's merge logic behind the north pins
took up to 944 ps of its 900. The top's layout flow timed the partitions by their real timing views, so its
repair stopped as soon as the whole path met, and the top spent the time that the faster partition left. Does a
top flow that reads views of the partition whose boundary timing is the budget close its own part to the budget,
and at what cost?

What was built
--------------

``flow/rte_engine/budget_view.py`` writes a budget view from each of the partition's slow and fast timing views.
The session that writes a timing view now also writes the mean clock arrival at the partition's registers, from
which the budgets count (178.4 ps at SS and 108.6 ps at FF). Each boundary table of the view is moved by a
constant, so that its value at the reference point of the view's own session (clock and data transition 0 ps,
the constraints' 4 fF output load on top of the pin's capacitance) becomes the budget, and its dependence on
transition and load stays the partition's own:

- output, slow view: clock to output = (mean + 1,250 ps - output max delay) / 1.05, the top's late cell derate;
- output, fast view: clock to output = (mean - output min delay) / 0.95, the top's early cell derate;
- input setup arc: 1,250 ps - 35 ps of setup uncertainty - mean - input max delay;
- input hold arc: mean + input min delay - 10 ps of hold uncertainty.

A table that already lies beyond its budget keeps its values, so for the check that each table serves (setup in
the slow view, hold in the fast one) the view is never more optimistic than the real one. An output has one
table for both checks, so the slow view's later outputs make the flow's hold at SS, and the fast view's earlier
outputs its setup at FF, more optimistic than the real views; sign-off times the top with the real ones. The script reads the budgets from the partition's flow constraints and the uncertainty and derates
from the top's, fails on any port delay, clock or load line it can't read and on a pin without both budgets, and
reads the written view again to confirm every moved table. ``make check-budget-view-fault`` gives it a copy of
the constraints without the credit inputs' hold budget, which it must refuse; it does (``budget view: FAIL ...
gives pin cpl_credit no min delay``, no view written).

The top's flow (``make gds-top``) reads the budget views; the top's sign-off, flat timing and the port budget
check keep the real views and the partition's netlist and parasitics.

First run: ``scan_en`` and ``test_mode``
----------------------------------------

The first run with every port budgeted failed at placement, 201.2 ps short, on ``scan_en`` and ``test_mode``
of each placement:

::

   u_engine0/scan_en (rte_engine)        985.4 1186.6 -201.2 (VIOLATED)
   u_engine1/test_mode (rte_engine)      986.8 1177.8 -191.0 (VIOLATED)

Both come from the top's pins, whose own input delay is 625 ps, through the spine with no register, so the 625 ps
that the partition's flow constraints give them at the functional clock can't be met. Those constraints time
the ports at the functional clock only so that the partition's flow repairs its scan-enable tree; the functional
constraints hold both at 0, and in ``shift``, the only mode in which they change, each keeps 2,500 ps of a
10 ns period. The run was stopped, and the script now leaves the tables of the ports that the partition's
functional constraints hold constant as they are (the report lists them: ``scan_en test_mode``).

Result
------

On commit 4b5df7c, working build, partition unchanged (its final database is that of commit 7042202):

::

   budget view slow: held constant in the functional mode, tables kept: scan_en test_mode
   budget view slow: input setup_rising: 604 pins, 1208 tables, 1208 moved, at most +484.3 ps (bist_read, budget 411.6 ps)
   budget view slow: output rising_edge: 223 pins, 892 tables, 892 moved, at most +412.4 ps (ack_credit, budget 765.2 ps)
   budget view fast: output rising_edge: 223 pins, 892 tables, 892 moved, at most -98.4 ps (bist_fail[1], budget 151.2 ps)

.. list-table:: The top on real views (commit 7042202) and on budget views (commit 4b5df7c)
   :header-rows: 1

   * - Figure
     - Real views
     - Budget views
   * - sign-off of ``rte_top``: setup at SS / hold at FF (ps)
     - +62.4 / +13.5
     - +71.0 / +13.4
   * - sign-off, ``shift`` setup at SS (ps)
     - +6,812
     - +6,830.2
   * - routed cells, of them SLVT
     - 28,471, 6.7%
     - 28,926, 7.9%
   * - cell area (um2), power at the workload (mW)
     - 4,599.6, 153.5
     - 4,652.4, 153.5
   * - port budget check
     - 188 of 192 lines
     - **192 of 192 lines**
   * - worst margin, north outputs, setup at SS (ps)
     - -43.6 (``u_engine0``)
     - +138.4 (``u_engine0``)
   * - worst margin, south inputs, setup at SS (ps)
     - +17.9 (``u_engine3``)
     - +190.7 (``u_engine1``)
   * - flat timing, ``func``: setup at SS / hold at FF (ps)
     - +32.3 / +7.3
     - +32.3 / +7.3
   * - flat timing across partition edges, setup at SS / hold at FF (ps)
     - +105.8 / +29.9
     - +197.5 / +39.6

::

   budget: PASS func SS, 32 lines
   budget: PASS func FF, 32 lines
   budget: PASS mbist SS, 32 lines
   budget: PASS mbist FF, 32 lines
   budget: PASS shift SS, 32 lines
   budget: PASS shift FF, 32 lines

The top paid 455 cells (1.2% more area) and 1.2 points of SLVT share; its power at the workload did not move
and its own sign-off slack grew. The budget check now leaves the partition its whole budget on every group of
every placement. The worst margins are larger than the flow's own final slack, since the flow's worst path
(+43.7 ps) lies elsewhere: on the flow's own parasitics the worst path through ``u_engine0/cpl_valid`` keeps
124.0 ps against the budget view (259.9 ps against the real view), and sign-off's extraction gives 138.4 ps in the
check. Four north outputs of each placement (``desc_data[94:93]`` and ``cpl_data[33:32]``) have no timed path in
the top, since the egress puts the engine's number in those bits; the check lists them as untimed. The flow's
own timing at its end, on the budget views, is +43.7 ps of setup and +12.1 ps of hold.

The partition's flat worst paths lie inside it and did not move. Across the partition edges, setup at SS gained
91.7 ps and hold at FF 9.7 ps.
