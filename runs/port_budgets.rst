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

Budgets drawn from the floorplan
--------------------------------

The budgets now in the partition's constraints (Bowenite-RTE specification, Constraints) give the top 875 ps
on the south inputs, 900 ps on the north outputs and 925 ps on ``scan_in`` in ``func`` and ``mbist``, 5,000 ps on
the chain ports in ``shift``, and hold every output but the chains' 35 ps after the mean. They were drawn from
the top's measured parts on the release 1.0 databases (below). The partition was then laid out again under them
and signed off (setup +32.3 ps, hold +7.3 ps), and the top was laid out again on its new views.

The check was run on the databases of commits 7042202 (both levels' whole sign-off runs in the working build;
the closure run of ``make signoff`` on the same commit rebuilt both levels from an empty build folder and
repeated it, see the closure record). Of the 192 lines (six sessions of 32), 188 pass and 4 fail: the north
outputs of ``u_engine0`` and ``u_engine1`` at SS in ``func`` and in ``mbist``, which are timed alike.

::

   budget: FAIL func SS, 2 of 32 lines, 2 misses: u_engine0 north setup -43.6 ps; u_engine1 north setup -3.7 ps
   budget: PASS func FF, 32 lines
   budget: FAIL mbist SS, 2 of 32 lines, 2 misses: u_engine0 north setup -43.6 ps; u_engine1 north setup -3.7 ps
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
     - +58.1 / +67.9
     - +36.4 / +66.7
     - +36.3 / +76.6
     - +17.9 / +71.7
   * - north, out
     - -43.6 / +84.1
     - -3.7 / +72.6
     - +7.4 / +32.0
     - +29.8 / +30.4
   * - east, in
     - +226.2 / +158.0
     - +223.0 / +137.5
     - +302.2 / +66.9
     - +298.2 / +78.3
   * - east, out
     - +186.7 / +54.5
     - +192.8 / +55.8
     - +263.3 / +42.0
     - +296.0 / +41.5
   * - BIST, in
     - +110.7 / +114.0
     - +108.3 / +114.0
     - +266.9 / +32.2
     - +263.9 / +31.8
   * - BIST, out
     - +287.5 / +82.6
     - +317.4 / +50.7
     - +465.6 / +28.0
     - +477.0 / +26.7
   * - reset, test and scan in
     - +31.1 / +42.5
     - +33.7 / +50.6
     - +72.5 / +6.9
     - +43.9 / +12.6
   * - scan out
     - +154.2 / +45.8
     - +134.0 / +58.9
     - +151.4 / +47.0
     - +155.0 / +50.4

``mbist`` gives the same lines as ``func`` but for the hold figure of two BIST outputs, by less than 1 ps.

.. list-table:: Margin of each placement against the budget, ``shift`` (ps; setup at SS / hold at FF, negative is a miss)
   :header-rows: 1

   * - Group
     - ``u_engine0``
     - ``u_engine1``
     - ``u_engine2``
     - ``u_engine3``
   * - south, in
     - +1683.1 / +67.9
     - +1661.4 / +66.7
     - +1661.3 / +76.6
     - +1642.9 / +71.7
   * - north, out
     - +1556.4 / +84.1
     - +1596.3 / +72.6
     - +1607.4 / +32.0
     - +1629.8 / +30.4
   * - east, in
     - +2101.2 / +158.0
     - +2098.0 / +137.5
     - +2177.2 / +66.9
     - +2173.2 / +78.3
   * - east, out
     - +2061.7 / +54.5
     - +2067.8 / +55.8
     - +2138.3 / +42.0
     - +2171.0 / +41.5
   * - BIST, in
     - +1985.7 / +114.0
     - +1983.3 / +114.0
     - +2141.9 / +32.2
     - +2138.9 / +31.8
   * - BIST, out
     - +2162.5 / +81.9
     - +2192.4 / +50.7
     - +2340.6 / +28.0
     - +2352.0 / +26.7
   * - reset, test and scan in
     - +2231.1 / +42.5
     - +2233.7 / +50.6
     - +2168.5 / +6.9
     - +2226.6 / +12.6
   * - scan out
     - +2279.2 / +45.8
     - +2259.0 / +58.9
     - +2276.4 / +47.0
     - +2280.0 / +50.4

The remaining miss has one cause, seen in the worst path (``u_engine0/desc_valid`` at SS). The partition's part
of it now takes 201 ps from the mean clock arrival to its pin, well inside the 350 ps that the budget leaves it,
but the top's part, through its merge logic to the descriptor output register, takes 944 ps where the budget
gives it 900. On the release 1.0 databases the same part took 834 ps. The top's layout flow times the
partition by its real timing views, not by its budgets, so when the partition became faster at its north pins
the top's repair left its own part slower, as long as the whole path met. The south inputs show the same drift
(the top's part from 765 ps at worst to 857 ps, which still fits 875). Flat timing meets every one of these paths
(setup +32.3 ps and hold +7.3 ps at worst; across partition edges +105.8 ps and +29.9 ps). A top that keeps
the budgets on its own needs its flow to read views of the partition whose boundary timing is the budget, not
the partition's real timing, so that its repair closes its own part to the budget; that is not built.

Faults
------

``make check-budget-fault`` gives the check a copy of the ``func`` constraints whose credit inputs keep 200 ps
instead of 625 ps; the check must fail at ``u_engine0``. ``make check-budget-hold-fault`` gives it a copy whose
BIST results promise to change no earlier than 35 ps before the mean instead of 35 ps after it; the check must
fail on a placement's ``bist_out`` at FF. Both were run on the databases above (results in the table of runs).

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
