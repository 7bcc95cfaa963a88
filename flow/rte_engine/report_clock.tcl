# the tree of a saved stage: insertion delay at each corner as the port budgets count it, the spread of the
# latencies and the skew
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(DB)
source [file join [file dirname [info script]] parasitics.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

foreach corner $corners {
  puts [format "insertion %s: mean %.1f ps" $corner [mean_clock_arrival clk $corner]]
  report_clock_latency -corner $corner -digits 1
  report_clock_skew -setup -corner $corner -digits 1
  report_clock_skew -hold -corner $corner -digits 1
}
report_check_types -max_slew -violators -digits 1
