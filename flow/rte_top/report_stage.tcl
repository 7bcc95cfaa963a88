source [file join [file dirname [info script]] corners.tcl]
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells, threshold mix and area; taps and fill do not count
set cells 0
set area 0.0
array set flavour {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    incr flavour($vt)
  }
}
puts [format "cells %d\ncell_area_um2 %.1f\nslvt_pct %.1f\nlvt_pct %.1f" $cells $area \
  [expr {100.0 * $flavour(SL) / $cells}] [expr {100.0 * $flavour(L) / $cells}]]

# wires: placement, global_routing (the routes kept in the database) or the SPEF of a routed stage
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default { read_spef $::env(PARASITICS) }
}

# setup at SS and hold at SS and FF in one mode, after the tree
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
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 1
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end -digits 1
}
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# the tree: the top's registers, and the partitions' registers through their pins and views
source [file join [file dirname [info script]] clock_balance.tcl]
foreach corner {slow fast} library [list $::env(ENGINE_LIB) $::env(ENGINE_LIB_FAST)] {
  set insertion [clock_balance::view_insertion $library]
  puts [format "clock %s: top registers mean %.1f ps" $corner [mean_clock_arrival clk $corner]]
  foreach inst [lsort [lmap inst [get_cells -filter "ref_name == rte_engine"] { get_full_name $inst }]] {
    set arrival [clock_balance::arrival $inst/clk $corner]
    puts [format "clock %s: %s/clk at %.1f ps, its registers at %.1f ps" $corner $inst $arrival \
      [expr {$arrival + $insertion}]]
  }
  report_clock_latency -corner $corner -include_internal_latency -digits 1
  report_clock_skew -setup -corner $corner -include_internal_latency -digits 1
  report_clock_skew -hold -corner $corner -include_internal_latency -digits 1
}
