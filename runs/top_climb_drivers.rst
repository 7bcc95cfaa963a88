Slew at the far end of a climb
==============================

With the partition laid out again under its floorplan budgets (commit 1b39daa), the whole sign-off of
``rte_top`` failed one electrical item at SS in every mode:

::

   fail slew/func/SS: 1 pins over; worst u_engine3/flit_data[190] 0.3234 ns (at most 0.3197)

The net is a column driver's branch of a flit bit. One ``BUFx6f_ASAP7_75t_R`` in the south strip drives the pin
of ``u_engine1`` beside it and, 139 um up a climb on M7 over that partition and the channel, the pin of
``u_engine3``. The router's own extraction gave the branch 45.7 fF of wire and 260 ps of slew at the far pin,
so the flow saw nothing to repair, and the climbs are kept from repair in any case. Sign-off's extraction of
the same wire gave 323 ps. The next climbs read 288 and 281 ps, so the margin was thin on all of them. The
crossing script had chosen the stronger driver only where the partition pin's load passed 6 fF, but on a climb
the wire, 30 to 48 fF, sets the load.

Every column driver and channel repeater is now ``BUFx10_ASAP7_75t_R`` (``BUFx12f_ASAP7_75t_R`` where the pin's
load passes 6 fF, as before); the receivers at the foot of the north region, which drive only nearby logic, stay
``BUFx6f_ASAP7_75t_R``.

.. list-table:: Whole sign-off of ``rte_top`` before and after (SS, working build)
   :header-rows: 1

   * - Climb drivers
     - Worst far-end slew
     - Setup slack
     - Hold slack
     - Verdict
   * - ``BUFx6f``, commit 1b39daa
     - 323.4 ps at ``u_engine3/flit_data[190]``
     - +90.3 ps
     - +16.1 ps
     - electrical fails
   * - ``BUFx10``, commit 7042202
     - 260.9 ps at ``u_engine2/flit_data[222]``
     - +62.4 ps
     - +13.5 ps
     - every check passes but the table of recorded figures, which was then updated
