Macro paths and hold margin on the four-lane netlist
====================================================

The RTL was changed to four decode lanes, which took the synthesized partition from 30,140 to 26,945 cells, and
the outline, which follows the netlist, from 13,841 to 12,749 um². The flow then routed the new netlist clean,
but the partition's own check of the macro paths failed.

::

   FAIL macro_slack: 36.3 ps into the macros, from u_e0.u_macro/rdata_out[52] to u_a.u_macro/wdata_in[44], under 60.0 ps
   FAIL macro_slack: 26.3 ps out of the macros, from u_e0.u_macro/rdata_out[52] to u_walker.x_offset[17]$_DFFE_PP_/D, under 60.0 ps

The repairs know only the clock's 35 ps of setup uncertainty, so they leave a macro path alone once it meets
timing, whatever the 60 ps that it must keep. The paths from E0's read data into the walker and on into A lost
their slack between placement and routing, and the repairs, which aim at 0 ps, left them there. For the repairs
alone, the macros' clock buffers now carry a generated clock, and setup between it and ``clk`` is charged 95 ps.

With that in place the hold repair at a margin of 15 ps gave 53.2% utilization without taps, which sign-off,
with the taps, reads about a point higher, over the 54% of the limits. The flow had read hold within 1 ps of
sign-off in both earlier sign-off runs (14.7 against 14.1 ps, 13.4 against 12.9 ps), so the hold margin was
lowered to 8 ps after the tree and 6 ps in the ECO stage.

.. list-table:: Routed partition, flow's own timing at SS and FF
   :header-rows: 1

   * - Run
     - Worst macro path (ps)
     - Setup, ``func`` (ps)
     - Hold, FF (ps)
     - Hold buffers
     - Utilization without taps
   * - four lanes, repairs without the macro clock, hold margin 15 ps
     - 26.3
     - 24.4
     - 14.9
     - 5,053
     - 53.2%
   * - macro clock for the repairs, hold margin 15 ps
     - 123.9
     - 45.0
     - 13.6
     - 4,970
     - 53.2%
   * - macro clock, hold margin 8 ps after the tree and 6 ps in the ECO
     - 128.0
     - 44.9
     - 7.6
     - 4,134
     - 52.5%

Sign-off's figures for the last run are in the record of the routed partition.
