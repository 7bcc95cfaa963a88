# the partition's timing view at one corner, in a session that loads that corner alone: with several loaded,
# every view takes the slow corner's clock to output, which hides hold at the top
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(DB)
read_spef $::env(SPEF)

# the SDC has no driving cells, since the top's own cells drive the ports
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the mean clock arrival at the registers, from which the port budgets count, for the budget views of the top's flow
set mean [mean_clock_arrival clk]
puts [format "insertion %s: mean %.1f ps" $corners $mean]
set file [open [file rootname $::env(OUT)].mean w]
puts $file [format %.3f $mean]
close $file
report_clock_latency -digits 1
write_timing_model -library_name $::env(LIBRARY) $::env(OUT)
