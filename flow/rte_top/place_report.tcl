set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
source [file join [file dirname [info script]] libraries.tcl]
read_lef $::env(ENGINE_LEF)
read_db $::env(TOP_RESULTS)/$::env(STAGE).odb
read_sdc $::env(TOP_RESULTS)/3_place.sdc
source $platform/setRC.tcl

# placed timing at the slow corner, ideal clock
estimate_parasitics -placement
set reports $::env(TOP_REPORTS)
file mkdir $reports
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# the partitions' scan and test pins pass straight through the top to its ports, and are timed at the functional
# clock only by the flow's constraints: the functional figure leaves these feed-throughs out
set functional_from [get_ports {cts_valid cts_data[*] ack_valid ack_data[*] desc_ready cpl_ready rst_n}]
lappend functional_from {*}[all_registers -clock_pins]
set functional_to [get_ports {cts_ready ack_ready desc_valid desc_data[*] cpl_valid cpl_data[*]}]
lappend functional_to {*}[all_registers -data_pins]
set worst [find_timing_paths -from $functional_from -to $functional_to -path_delay max -group_path_count 1]
puts [format "worst functional slack max %.1f" [get_property [lindex $worst 0] slack]]
report_checks -from $functional_from -to $functional_to -path_delay max -group_path_count 10 \
  -format full_clock_expanded -digits 1 > $reports/$::env(STAGE)_functional.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/$::env(STAGE)_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/$::env(STAGE)_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$::env(STAGE)_electrical.rpt

# cells by region
source [file join [file dirname [info script]] outline.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set engine [[ord::get_db] findMaster rte_engine]
set plan [outline::compute [expr {double([$engine getWidth]) / $dbu}] [expr {double([$engine getHeight]) / $dbu}]]
set boxes [outline::regions $plan]
foreach place {south spine channel north} {
  set count($place) 0
  set area($place) 0.0
}
set elsewhere 0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock] || [$cell getType] in {CORE_WELLTAP ENDCAP}} continue
  lassign [$inst getLocation] x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set found 0
  foreach place {south spine channel north} {
    lassign [dict get $boxes $place] x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      incr count($place)
      set area($place) [expr {$area($place) + double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
      set found 1
      break
    }
  }
  if {!$found} {
    incr elsewhere
  }
}
foreach place {south spine channel north} {
  lassign [dict get $boxes $place] x1 y1 x2 y2
  puts [format "region %-8s %7.1f x %6.1f um  %6d cells  %8.1f um2" $place [expr {$x2 - $x1}] [expr {$y2 - $y1}] \
    $count($place) $area($place)]
}
puts "cells outside the regions: $elsewhere"

if {[info exists ::env(OUT)]} {
  write_def $::env(OUT)
}
