# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# mode
# the chains shift
set_case_analysis 1 [get_ports scan_en]
# test mode opens every clock gate and holds the macro enables low while the chains shift
set_case_analysis 1 [get_ports test_mode]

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

# port budgets, from the mean clock arrival at the registers; a quarter of the shift period on every port
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2500 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 2500 [all_outputs]
# each output but the chains' changes no earlier than 35 ps after the mean arrival, as in func
set_output_delay {*}$outside -min -35 [all_outputs]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
# the chains pass through the top to its own scan pins, which keep a quarter of the period, with no register
# between, so the top keeps half the period on each chain port and the partition the other half
set_input_delay {*}$outside -max 5000 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 5000 [get_ports scan_out[*]]
