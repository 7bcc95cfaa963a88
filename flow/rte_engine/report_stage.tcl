# setup and hold of a saved stage after the tree in one mode, at both corners
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(DB)
source [file join [file dirname [info script]] parasitics.tcl]

# port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

puts "mode [file rootname [file tail $::env(SDC)]]"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
  puts "corner $corner, hold then setup"
  report_check_types -corner $corner -max_delay -min_delay -format slack_only -digits 1
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end -digits 1
}

# paths at the macros, which need 60 ps of their own
set macros [get_cells -filter "ref_name =~ fakeregfile_*"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
puts "into macros"
report_checks -path_delay max -corner slow -to $macro_inputs -format end -group_path_count 5 -digits 1
puts "out of macros"
report_checks -path_delay max -corner slow -through $macro_outputs -format end -group_path_count 5 -digits 1

report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
