# clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# mode
# scan shift is off in operation
set_case_analysis 0 [get_ports scan_en]
# test mode is off in operation
set_case_analysis 0 [get_ports test_mode]
# the partition's own BIST select is the collar's copy of bist_select, since the controller's register lies
# in the top; func holds it at 0, which holds the QN of its scan flop at 1
set bist_select_register [get_cells u_collar.select*]
set_case_analysis 1 [get_pins -of_objects $bist_select_register -filter "direction == output"]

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

# port budgets, from the mean clock arrival at the registers; the split of each interface follows the top's
# floorplan (the derivation is in the implementation section of the specification)
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# flits and acknowledgments, south edge: the top broadcasts them from its ingress registers in the south strip
# to both columns, so it keeps 780 ps
set_input_delay {*}$outside -max 780 [get_ports {flit_valid flit_data[*] ack_valid ack_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {flit_valid flit_data[*] ack_valid ack_data[*]}]

# descriptors and completions, north edge: the top's merge logic lies ahead of its registers, so it keeps
# 845 ps; each output changes no earlier than 35 ps after the mean arrival, for the top's later capture clocks
set_output_delay {*}$outside -max 845 [get_ports {desc_valid desc_data[*] cpl_valid cpl_data[*]}]
set_output_delay {*}$outside -min -35 [get_ports {desc_valid desc_data[*] cpl_valid cpl_data[*]}]

# credits and status, east edge
set_input_delay {*}$outside -max 555 [get_ports {desc_credit cpl_credit}]
set_input_delay {*}$outside -min 0 [get_ports {desc_credit cpl_credit}]
set_output_delay {*}$outside -max 555 [get_ports {flit_credit ack_credit idle busy}]
set_output_delay {*}$outside -min -35 [get_ports {flit_credit ack_credit idle busy}]

# BIST bus, east edge
set_input_delay {*}$outside -max 555 [get_ports bist_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports bist_* -filter "direction == input"]
set_output_delay {*}$outside -max 555 [get_ports bist_fail[*]]
set_output_delay {*}$outside -min -35 [get_ports bist_fail[*]]

# reset and test, east edge
set_input_delay {*}$outside -max 555 [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en test_mode}]
# a chain's first flop is fed from the top's scan_in pin through the spine with no register between, so the
# top keeps its own input budget of 625 ps and the spine, 845 ps in all
set_input_delay {*}$outside -max 845 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
# a chain's last flop feeds the top's scan_out pin through the spine with no register between, so the
# partition keeps 201 ps of the 486 ps that the top's own output budget leaves
set_output_delay {*}$outside -max 910 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
