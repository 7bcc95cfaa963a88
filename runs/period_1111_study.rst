Where a 1,111 ps clock fails on the release 1.5 base
=====================================================

The routed databases of the release 1.5 base were timed at 1,111 ps, and at 1,000 ps for reference, before any
change for the 900 MHz grade. The layouts were rebuilt from commit 3e81a8a (the base is byte for byte that of
release 1.5) and extracted by sign-off runs of each level with ``--only slack,electrical`` (setup +30.2 ps and
+58.8 ps at 1,250 ps, as in the release 1.5 closure). ``make period-study`` then read the netlists and slow-corner
parasitics of those runs three ways: the partition alone, the top with the partition's slow view, and both
levels flat. Each session reads the mode's committed constraints with only the clock's period changed, so the
I/O delays stay the absolute figures of the specification and the partition's port budgets stay those drawn for
1,250 ps. Setup is at SS with 5% OCV and 35 ps of uncertainty. An endpoint fails below 0 ps, or below 60 ps on a
path that starts or ends at an SRAM pin or at a macro clock gate's enable.

::

   period engine func 1111 worst -109.9     period engine func 1000 worst -220.9
   period top func 1111 worst -80.3         period top func 1000 worst -191.3
   period flat func 1111 worst -95.3        period flat func 1000 worst -206.3

``mbist`` gives the same worst slack and classes at every level, with a few fewer macro endpoints, since the
collar's select holds only the other arm. Its rows are not repeated below.

Failing classes at 1,111 ps
---------------------------

From the flat session in ``func``, which times both levels with their own parasitics; the counts cover all four
placements. Cells count the data path after the launching register, logic levels leave out buffers and
inverters, and the split gives the cells' delay, the wires' delay and the launching cell's clock-to-output
delay of the worst path.

.. list-table::
   :header-rows: 1

   * - Class
     - Worst (ps)
     - Endpoints
     - Cells (logic)
     - Cell / wire / clock-to-output (ps)
     - Cause
   * - top I/O, clear-to-send
     - -95.3
     - 272
     - 14 (7)
     - 567 / 22 / 0
     - ``cts_data[1]`` to ``u_ingress.ack_ready``: four hold buffers (154 ps) stand ahead of the pin's input
       buffer and delay every load, the decode of an MBIST start among them, which then passes seven levels
       into the ready register
   * - decode
     - -66.2
     - 108
     - 34 (27)
     - 1,007 / 11 / 66
     - ``d2_header_pass`` drives 65 loads through five buffers (125 ps), selects the operand of the 32-bit
       ``length_left`` subtraction, and synthesis built that subtraction as a ripple chain of 20 full adders and
       majority gates
   * - top I/O, acknowledgments
     - -58.0
     - 2
     - 9 (3)
     - 471 / 26 / 0
     - ``ack_data[1]`` to ``u_ingress.engine_ack_valid``: three hold buffers (107 ps) ahead of the steering
       logic, whose last two gates are a weak ``INVxp33`` and an ``OA331x1`` in RVT (188 ps)
   * - walker
     - -56.3
     - 52
     - 28 (26)
     - 1,003 / 24 / 66
     - ``u_queue.read_row`` to ``x_next_pair``: the choice between a new transfer, the candidate and the advance
       is decoded in series ahead of the pair multiplexer, 26 levels of mixed RVT, LVT and SLVT gates
   * - reset
     - -47.9
     - 1
     - 8 (2)
     - 295 / 105 / 0
     - ``rst_n`` to ``u_ingress.cts_ready``: the reset's own buffer chain, six buffers in a line (230 ps), and
       105 ps of wire from the west edge to the south strip
   * - top I/O, descriptors
     - -47.2
     - 29
     - 9 (5)
     - 346 / 23 / 0
     - ``desc_ready`` to the output queue's count: a hold buffer and two load buffers after the input buffer,
       then a ripple increment of two full adders in RVT
   * - pool
     - -23.5
     - 40
     - 24 (23)
     - 929 / 11 / 118
     - ``u_pool.flags`` to ``link_state``: 23 levels of AO/OA331 gates that select the state word to write
   * - extent queue
     - -19.9
     - 108
     - 39 (38)
     - 954 / 11 / 66
     - ``d2_header_pass`` again, through the 48-bit lane address adds into the queue's entries
   * - acknowledgment merge
     - -18.0
     - 8
     - 19 (14)
     - 902 / 43 / 107
     - the ack queue's read index to ``d_single``: a compare that ends in an ``XNOR2`` and 70 ps gates in RVT
   * - top I/O, completions
     - -16.6
     - 9
     - 8 (5)
     - 339 / 42 / 0
     - ``cpl_ready`` to the output queue's count, as for descriptors
   * - table writer
     - -13.2
     - 4
     - 31 (30)
     - 898 / 11 / 118
     - ``u_pool.flags`` to ``info_used``: 30 levels through the pool's allocation
   * - out of macros
     - -7.6 (-67.6 against 60)
     - 332
     - 28 (24)
     - 762 / 8 / 240
     - ``u_c.u_macro/rdata_out`` to ``u_merge.queue_used``: the acknowledgment count added to C's read data in
       a ripple chain of 14 full adders and majority gates, all in SLVT already, after the macro's 240 ps

No path into the macros, no spine climb, no partition edge, no path of the MBIST controller or of the top's
configuration unit misses at 1,111 ps: into the macros the worst slack is above 60 ps, and the climbs and edges
keep their slack in the flat session. The partition alone shows 1,101 failing port paths (worst -109.9 ps on
``flit_data[448]``), which come from the 1,250 ps budgets (the top keeps 875 ps of the south inputs, so only
201 ps are left) and not from its logic. The budgets are drawn again for the new clock.

The top alone, with the partition's slow view, shows the same I/O classes, 15 ps better than flat (worst
-80.3 ps on the clear-to-send path), since its mean clock arrival, from which the I/O delays count, is taken over
the top's own registers.

Figures at 1,000 ps
-------------------

Figures only, from the same sessions; they show what limits a later grade.

.. list-table::
   :header-rows: 1

   * - Class
     - Worst (ps)
     - Endpoints
   * - top I/O, clear-to-send
     - -206.3
     - 1,038
   * - decode
     - -177.2
     - 400
   * - top I/O, acknowledgments
     - -169.0
     - 101
   * - walker
     - -167.3
     - 644
   * - reset
     - -158.9
     - 4
   * - top I/O, descriptors
     - -158.2
     - 117
   * - pool
     - -134.5
     - 5,572
   * - extent queue
     - -130.9
     - 748
   * - acknowledgment merge
     - -129.0
     - 20
   * - top I/O, completions
     - -127.6
     - 67
   * - table writer
     - -124.2
     - 316
   * - out of macros
     - -118.6 (-178.6 against 60)
     - 1,968
   * - flit buffer
     - -99.2
     - 20
   * - top I/O, other (scan inputs in ``func``)
     - -71.3
     - 103
   * - context table
     - -68.8
     - 1,792
   * - BIST collar
     - -59.0
     - 8
   * - spine climbs
     - -54.0
     - 2
   * - partition edges
     - -45.6
     - 14
   * - top ingress
     - -45.0
     - 1
   * - MBIST controller
     - -36.2
     - 11
   * - into macros
     - -35.2 (-95.2 against 60)
     - 200
   * - top configuration
     - -26.3
     - 8

At 1,000 ps every class of the partition misses, the pool with 5,572 endpoints, and the climbs and the partition
edges join them. The paths of the pool, the walker and the merge are then over 20 levels deep in any Vt, so a
grade at 1 GHz would need those units pipelined again, not only sized.

What was not checked
--------------------

Hold was not timed at the shorter clocks, since it does not depend on the period. Power, slew and the port
budget check were not run. The class of each endpoint comes from its instance names (``flow/period_classes.py``),
so a path between two units counts under the unit that captures it.
