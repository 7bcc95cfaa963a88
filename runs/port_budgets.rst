Port budgets of the partition at its placements
===============================================

``make port-budgets`` runs ``flow/port_budgets.tcl`` in OpenSTA, one session a mode and corner, on the final
netlists and the extracted parasitics of both levels' whole sign-off runs. For each placement and port group of
``rte_engine`` it measures what the top leaves of the partition's budget, counted from the mean clock arrival at
that placement's own registers. The mean is computed in the script as the budget procedures of the constraints
compute it, midway between the early and the late arrival at the clock pin of every rising-edge register of the
placement, without the macros; the procedures themselves average every register of a session, which in a flat
session mixes the four placements and the top. An input's figure is its latest (setup) or earliest (hold)
arrival at the pin's first loads inside the placement, and an output's the top's required time at the
partition's driver, each less the mean. An output's ``-min`` delay bounds the top's hold requirement by its
negative: with ``-min -35`` the top may require the old value to stay for 35 ps after the mean. A group without
a constrained path fails, and so does a session in which the clock does not reach every register.
``python3 flow/budget_table.py MODE LOG...`` turns the lines into the tables below and fails on a missing line.

Budgets drawn from the floorplan, the top on budget views
---------------------------------------------------------

The budgets now in the partition's constraints (Bowenite-RTE specification, Constraints) give the top 875 ps
on the south inputs, 900 ps on the north outputs and 925 ps on ``scan_in`` in ``func`` and ``mbist``, 5,000 ps on
the chain ports in ``shift``, and hold every output but the chains' 35 ps after the mean. They were drawn from
the top's measured parts on the release 1.0 databases (below). The partition was laid out again under them
and signed off (setup +32.3 ps, hold +7.3 ps). The top's layout flow now times the partitions by budget views,
whose boundary timing is the budget rather than the partition's real timing, so that its repair closes the
top's own part of each interface to the budget (``runs/top_budget_views.rst``).

The check was run on the databases of commit 4b5df7c (both levels' whole sign-off runs in the working build; the
partition's database is that of commit 7042202). All 192 lines (six sessions of 32) pass:

::

   budget: PASS func SS, 32 lines
   budget: PASS func FF, 32 lines
   budget: PASS mbist SS, 32 lines
   budget: PASS mbist FF, 32 lines
   budget: PASS shift SS, 32 lines
   budget: PASS shift FF, 32 lines

.. list-table:: Margin of each placement against the budget, ``func`` (ps; setup at SS / hold at FF, negative is a miss)
   :header-rows: 1

   * - Group
     - ``u_engine0``
     - ``u_engine1``
     - ``u_engine2``
     - ``u_engine3``
   * - south, in
     - +197.0 / +80.9
     - +190.7 / +79.5
     - +199.3 / +73.4
     - +193.1 / +66.6
   * - north, out
     - +138.4 / +78.2
     - +143.4 / +73.3
     - +178.5 / +37.5
     - +174.2 / +36.9
   * - east, in
     - +231.0 / +155.0
     - +253.4 / +151.4
     - +332.7 / +69.1
     - +315.3 / +74.9
   * - east, out
     - +219.7 / +77.6
     - +205.8 / +44.6
     - +257.8 / +61.0
     - +229.5 / +64.0
   * - BIST, in
     - +201.5 / +126.7
     - +202.7 / +126.9
     - +359.9 / +32.1
     - +374.5 / +31.6
   * - BIST, out
     - +296.0 / +71.3
     - +340.5 / +51.5
     - +404.8 / +34.7
     - +390.8 / +60.5
   * - reset, test and scan in
     - +105.5 / +50.5
     - +95.4 / +56.7
     - +122.5 / +27.9
     - +118.9 / +23.7
   * - scan out
     - +138.4 / +65.9
     - +132.0 / +81.0
     - +187.2 / +48.5
     - +182.5 / +54.1

``mbist`` gives the same lines as ``func`` but for the hold figure of one BIST output, by less than 1 ps. Four
north outputs of each placement (``desc_data[94:93]`` and ``cpl_data[33:32]``) have no timed path in the top,
since the egress puts the engine's number in those bits; the check lists them as untimed.

.. list-table:: Margin of each placement against the budget, ``shift`` (ps; setup at SS / hold at FF, negative is a miss)
   :header-rows: 1

   * - Group
     - ``u_engine0``
     - ``u_engine1``
     - ``u_engine2``
     - ``u_engine3``
   * - south, in
     - +1822.0 / +80.9
     - +1815.7 / +79.5
     - +1824.3 / +73.4
     - +1818.1 / +66.6
   * - north, out
     - +1738.4 / +78.2
     - +1743.4 / +73.3
     - +1778.5 / +37.5
     - +1774.2 / +36.9
   * - east, in
     - +2106.0 / +155.0
     - +2128.4 / +151.4
     - +2207.7 / +69.1
     - +2190.3 / +74.9
   * - east, out
     - +2094.7 / +77.6
     - +2080.8 / +44.6
     - +2132.8 / +61.0
     - +2104.5 / +64.0
   * - BIST, in
     - +2076.5 / +126.7
     - +2077.7 / +126.9
     - +2234.9 / +32.1
     - +2249.5 / +31.6
   * - BIST, out
     - +2171.0 / +70.6
     - +2215.5 / +51.5
     - +2279.8 / +34.7
     - +2265.8 / +60.5
   * - reset, test and scan in
     - +2305.5 / +50.5
     - +2295.4 / +56.7
     - +2165.2 / +27.9
     - +2215.1 / +23.7
   * - scan out
     - +2263.4 / +65.9
     - +2257.0 / +81.0
     - +2312.2 / +48.5
     - +2307.5 / +54.1

Release 1.1: the top on the partition's real views
--------------------------------------------------

On the databases of commit 7042202 (release 1.1), whose top flow read the partition's real views, 188 of the
192 lines passed. The 4 misses were the north outputs of ``u_engine0`` and ``u_engine1`` at SS in ``func`` and
in ``mbist``, which are timed alike:

::

   budget: FAIL func SS, 2 of 32 lines, 2 misses: u_engine0 north setup -43.6 ps; u_engine1 north setup -3.7 ps
   budget: FAIL mbist SS, 2 of 32 lines, 2 misses: u_engine0 north setup -43.6 ps; u_engine1 north setup -3.7 ps

The other four sessions passed. The worst setup margins were -43.6, -3.7, +7.4 and +29.8 ps on the north
outputs of the four placements and +58.1, +36.4, +36.3 and +17.9 ps on their south inputs; every hold margin at
FF was at least +6.9 ps. The cause was seen in the worst path (``u_engine0/desc_valid`` at SS). The partition's part
of it took 201 ps from the mean clock arrival to its pin, well inside the 350 ps that the budget leaves it, but
the top's part, through its merge logic to the descriptor output register, took 944 ps where the budget gives
it 900. On the release 1.0 databases the same part took 834 ps. The top's layout flow timed the partition by
its real timing views, so when the partition became faster at its north pins the top's repair left its own part
slower, as long as the whole path met. The south inputs showed the same drift (the top's part from 765 ps at
worst to 857 ps, which still fit 875). Flat timing met every one of these paths.

Faults
------

``make check-budget-fault`` gives the check a copy of the ``func`` constraints whose credit inputs keep 200 ps
instead of 625 ps; the check must fail at ``u_engine0``. ``make check-budget-hold-fault`` gives it a copy whose
BIST results promise to change no earlier than 35 ps before the mean instead of 35 ps after it; the check must
fail on a placement's ``bist_out`` at FF. Both were run on the databases of commit 7042202 and again on those of commit 4b5df7c, and the check
rejected both each time (results in the table of runs):

::

   budget func SS u_engine0 east_in (2 inputs) mean 380.1, setup latest +394.0 (max 200.0, margin -194.0 at desc_credit), ...: FAIL
   budget func FF u_engine3 bist_out (5 outputs) mean 246.2, ..., hold requires -25.5 (at most -35.0, margin -9.5 at bist_fail[3]): FAIL

Release 1.0: the even split
---------------------------

Release 1.0 (commit 9f7a5a7) gave every port 625 ps on each side in ``func`` and ``mbist``. On its closure
databases the check failed 14 of the 32 lines in ``func`` at SS and 11 at FF:

::

   budget func SS u_engine3 south (562 inputs) mean 388.8, setup latest +765.1 (max 625.0, margin -140.1 at flit_data[31])
   budget func SS u_engine0 north (194 outputs) mean 378.6, setup leaves +416.5 (needs 625.0, margin -208.5 at cpl_valid)
   budget func SS u_engine0 test (23 inputs) mean 378.6, setup latest +856.9 (max 625.0, margin -231.9 at scan_in[5])
   budget func FF u_engine3 bist_out (5 outputs) mean 236.1, hold requires +12.3 (at most 0.0, margin -12.3 at bist_fail[1])

``mbist`` gave the same lines. In ``shift`` the chain ports missed the quarter period by up to 222 ps, since the
top's own scan pins already take a quarter, and credit, status, BIST and descriptor outputs missed hold by up to
16 ps at FF. The partition's own part of those paths took at most 260 ps on the south inputs and 360 ps on the
north outputs, each with the setup uncertainty. The split above was drawn from these figures: each group got the
top's measured part and about half of what the two parts left of the period, and the outputs the hold that the
top's later capture clocks need, with about half of the partition's own hold margin on them for each side.

Release 1.5
-----------

With the gated macro clocks, the register clock gates and the chains stitched after the tree, the closure run of
release 1.5 on commit 8fe40e1 passed all 192 lines at the four placements. The worst margins were +71.9 ps of
setup, at ``desc_valid`` of ``u_engine1`` among the north outputs, and +37.5 ps of hold, at ``scan_in[17]`` of ``u_engine3`` in
``shift`` at FF. The margins of each group in ``func`` are in the integration notes (Port budgets of rte_engine).

::

   budget func SS u_engine1 north (194 outputs) mean 414.0, setup leaves +421.9 (needs 350.0, margin 71.9 at desc_valid)
   budget: PASS func SS, 32 lines
