900 MHz speed grade
-------------------

Release 2.0 runs ``clk`` at 1,111 ps in ``func`` and ``mbist``, so that the 512-bit input carries 460.8 Gb/s;
scan shift stays at 10 ns. Every other target holds at the same corners, the I/O delays stay the absolute
figures of the top's port budgets, and the outlines and the top's pins stay those of release 1.6. Release 1.6
remains the 800 MHz release.

The routed release 1.5 base, timed at 1,111 ps, misses in twelve classes of endpoint, the worst by 95 ps
(Table of runs, ``period_1111_study``). Each class is closed at its cause, as below. No class is closed by a
register stage: the bench fixes the cycle behaviour of the ready outputs, of the reset response and of the
macros, and the two single-cycle updates at the SRAMs stay single-cycle.

.. list-table:: Plan by class
   :header-rows: 1

   * - Class
     - Worst at 1,111 ps (ps)
     - Cause
     - Fix
   * - top I/O, clear-to-send
     - -95.3
     - hold buffers ahead of the input buffer delay the MBIST start decode, then seven levels to the readies
     - the top's I/O registers are clocked at the mean arrival, so that inputs need no hold delay ahead of
       their first fan-out; the start decode moves to the last gate of each ready (its operand is selected by
       the start, not combined with it)
   * - decode
     - -66.2
     - one register drives the operand select of a 32-bit subtraction through five buffers, and the
       subtraction is a ripple chain
     - both candidate differences are formed from registers and the header flag selects between them at the
       end; synthesis builds the sums for the new clock, which it had relaxed to ripple chains at 1,250 ps
   * - top I/O, acknowledgments
     - -58.0
     - hold buffers ahead of the input buffer, weak RVT gates in the steering
     - as for clear-to-send; sizing and Vt by the repair
   * - walker
     - -56.3
     - the choice of the next pair is decoded in series ahead of its multiplexer
     - Vt and sizing by the repair at the new clock, with the choice precomputed from registers where the
       path report still shows it in series
   * - reset
     - -47.9
     - a chain of six buffers from the west edge to the south strip
     - a buffer tree for ``rst_n`` on the upper layers, placed from the pin to the strip
   * - top I/O, descriptors and completions
     - -47.2 and -16.6
     - a hold buffer and load buffers after the ready's input buffer, then a ripple increment in RVT
     - as for clear-to-send, and the queue's count updated from the ready in the last gate
   * - pool, extent queue, acknowledgment merge, table writer
     - -23.5 to -13.2
     - 14 to 38 levels, in part RVT and LVT
     - Vt and sizing by the repair at the new clock; the lane address adds share the decode's fix
   * - out of macros
     - -67.6 against the 60 ps target
     - 240 ps of macro clock-to-output, then the acknowledgment count added to C's read data as a ripple chain
     - synthesis at the new clock builds the add as a prefix adder; the read-modify-write stays in one cycle
   * - partition edges
     - 1,101 failing port paths in the partition alone
     - budgets drawn for 1,250 ps
     - budgets drawn again from the top's measured parts at 1,111 ps, with each interface's spare time shared
       between the two sides

SLVT goes only where a path needs it, within the 25% limit of each level, and its share and what it bought are
recorded at each level. The spine climbs keep at least 10% of their slew limit as margin. The MBIST settle count
and the reset minimum are derived again if a channel gains a register edge, and each added edge brings one more
credit and one more receive entry, so that the loops keep their rate (four credits for the four edges of the
descriptor and completion loops, three for flits, four for acknowledgments and configuration).
