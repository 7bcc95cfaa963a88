# setup at SS of a saved stage in one mode, with estimated wires
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

puts "mode [file rootname [file tail $::env(SDC)]]"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1

# paths at the macros, which need 60 ps of their own
set macros [get_cells -filter "ref_name =~ fakeregfile_*"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
puts "into macros"
report_checks -path_delay max -to $macro_inputs -format end -group_path_count 5 -digits 1
puts "out of macros"
report_checks -path_delay max -through $macro_outputs -format end -group_path_count 5 -digits 1
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
