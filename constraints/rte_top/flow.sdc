# clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# mode
# scan_en, test_mode and the BIST select stay free, so that the flow times and repairs shift and BIST paths at
# the functional clock too

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the macros have a typical view only, so they get twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells fakeregfile_*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# clear-to-send, south edge
set_input_delay {*}$outside -max 500 [get_ports {cts_valid cts_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cts_valid cts_data[*]}]
set_output_delay {*}$outside -max 500 [get_ports cts_ready]
set_output_delay {*}$outside -min 0 [get_ports cts_ready]

# acknowledgments, south edge
set_input_delay {*}$outside -max 550 [get_ports {ack_valid ack_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ack_valid ack_data[*]}]
set_output_delay {*}$outside -max 550 [get_ports ack_ready]
set_output_delay {*}$outside -min 0 [get_ports ack_ready]

# descriptors, north edge
set_output_delay {*}$outside -max 650 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$outside -max 650 [get_ports desc_ready]
set_input_delay {*}$outside -min 0 [get_ports desc_ready]

# completions, north edge
set_output_delay {*}$outside -max 600 [get_ports {cpl_valid cpl_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cpl_valid cpl_data[*]}]
set_input_delay {*}$outside -max 600 [get_ports cpl_ready]
set_input_delay {*}$outside -min 0 [get_ports cpl_ready]

# reset and test, west edge
set_input_delay {*}$outside -max 625 [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 625 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# chains: in operation scan_en holds the engines' chain ports at 0 through their gates, and in shift the chains run
# at 10 ns. The flow leaves scan_en free, so up to the detailed route it times every chain port over nine cycles as
# in shift, not at the functional clock, where the engines' chains read up to -498.6 ps and took the repair from
# every other path. The routed repair (TOP_CHAINS_AT_CLOCK=1) times the top's own chains, scan_in[99:80] and
# scan_out[99:80], at the functional clock, as func and mbist do with no exception. Timed so from placement on,
# they left the detailed route with 37 shorts.
if {[info exists ::env(TOP_CHAINS_AT_CLOCK)] && $::env(TOP_CHAINS_AT_CLOCK)} {
  set engine_chain_in {}
  set engine_chain_out {}
  for {set bit 0} {$bit < 80} {incr bit} {
    lappend engine_chain_in scan_in\[$bit\]
    lappend engine_chain_out scan_out\[$bit\]
  }
  set_multicycle_path -setup 9 -from [get_ports $engine_chain_in]
  set_multicycle_path -hold 8 -from [get_ports $engine_chain_in]
  set_multicycle_path -setup 9 -to [get_ports $engine_chain_out]
  set_multicycle_path -hold 8 -to [get_ports $engine_chain_out]
} else {
  set_multicycle_path -setup 9 -from [get_ports scan_in*]
  set_multicycle_path -hold 8 -from [get_ports scan_in*]
  set_multicycle_path -setup 9 -to [get_ports scan_out*]
  set_multicycle_path -hold 8 -to [get_ports scan_out*]
}

# scan_en and test_mode: every mode holds them by case analysis, so sign-off times no path from them. Left free
# at the functional clock, their trees to every flop read down to -176.2 ps in 4,593 endpoints, and the repair
# stopped on them while five functional endpoints stayed short; the flow times them over nine cycles too.
set_multicycle_path -setup 9 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 8 -from [get_ports {scan_en test_mode}]
