# clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# mode
# scan shift is off while the BIST runs
set_case_analysis 0 [get_ports scan_en]
# test mode is off while the BIST runs, or it would hold the macro enables low
set_case_analysis 0 [get_ports test_mode]
# the top's own BIST select is the controller's register; the partitions' copies are timed in their own
# constraints. mbist holds it at 1, which holds the QN of its scan flop at 0
set bist_select_register [get_cells u_mbist.bist_select*]
set_case_analysis 0 [get_pins -of_objects $bist_select_register -filter "direction == output"]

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
