Feed-through ports of the placed top
====================================

The top was placed again with the partition's next placed abstract (109.242 x 130.95 um) and its Liberty. The
functional paths kept 66 ps, but the worst paths of the flow's constraints now miss by up to 97 ps, and every one
of them passes straight through the top between a port and a partition pin.

::

   u_engine1/clk (rte_engine)                               0.0
   u_engine1/scan_out[14] (rte_engine)                    581.2   (clock to output in the partition's view)
   output909/Y (BUFx3_ASAP7_75t_SL)                       638.8
   scan_out[34] (out)                                     687.2
   output external delay                                 -625.0
   slack                                                  -97.2

The partitions' scan outputs, ``scan_en`` and ``test_mode`` have no register at the top. The top's constraints
give each of these ports 625 ps, and the partition's give its pins 625 ps too, so the two budgets fill the
1,215 ps that the clock leaves after its uncertainty, and the 120 to 300 um of the top's wire between the pin and
the port has no time of its own. The partition's view charges 581 ps from its clock to ``scan_out[14]`` and 415
to 449 ps from ``scan_en`` and ``test_mode`` to its registers.

.. list-table::
   :header-rows: 1

   * - Partition views
     - Worst setup slack, all / functional (ps)
     - Total negative slack (ps)
     - Worst path
   * - 109.188 um wide
     - -3.1 / 91.9
     - -5.6
     - ``scan_en`` to ``u_engine1``
   * - 109.242 um wide
     - -97.2 / 66.1
     - -378.2
     - ``u_engine1/scan_out[14]`` to ``scan_out[34]``
   * - 109.458 um wide
     - -21.4 / 96.7
     - -42.1
     - ``scan_en`` to ``u_engine1``

The next view of the partition brought its scan outputs back within the budget, so the misses depend on how
far inside the partition its last flops of a chain stand. ``scan_en`` and ``test_mode`` are constant in
``func`` and ``mbist``, and the shift mode runs at 10 ns, so their
misses stand only under the flow's constraints. The scan outputs are timed in ``func`` as well, so those misses
would reach sign-off. The budgets of the feed-through pins must leave the top its wire, for instance by a smaller
budget inside the partition for ``scan_out``, ``scan_in``, ``scan_en`` and ``test_mode``. That is a change of the
constraints and was not made here. The figures rest on the partition's placed abstract and an ideal clock and are
estimates.
