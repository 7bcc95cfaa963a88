source [file join [file dirname [info script]] outline.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set engine [[ord::get_db] findMaster rte_engine]
set plan [outline::compute \
  [expr {double([$engine getWidth]) / $dbu}] \
  [expr {double([$engine getHeight]) / $dbu}]]
lassign [dict get [outline::regions $plan] spine] spine_west spine_south spine_east
set spine_x [expr {round(($spine_west + $spine_east) / 2.0 * $dbu)}]

# port budgets follow the tree, so the constraints are read again before the partitions are balanced to it
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# partition pins by row, each row's pair facing each other across the spine
set rows {}
foreach iterm $::partition_clock_pins {
  set box [$iterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend rows $y $iterm
}
set rows [lsort -integer -stride 2 -index 0 $rows]

# trunk up the middle of the spine from the clock port: a buffer at its foot, and above it one buffer for each
# row of partitions that drives that row's pins and the next stretch of the trunk
set trunk_cell [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set port_net [[$block findBTerm clk] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set previous [clock_balance::add_buffer $trunk_cell clock_trunk_foot $port_net $spine_x $row_height]
set index 0
foreach {y pins} $rows {
  set tap [clock_balance::add_buffer $trunk_cell clock_trunk_$index $previous $spine_x $y]
  foreach iterm $pins {
    $iterm connect $tap
  }
  set previous $tap
  incr index
}

# the partitions' registers must see the clock when the top's registers do: each row's pins are aimed at the
# top's mean arrival less the insertion delay in the partition's view, at the slow corner. A row that comes
# late pushes the top's own tree back, and a row that comes early gets delay buffers at its tap.
set insertion [clock_balance::view_insertion $::env(ENGINE_LIB_SLOW)]
set delay_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
# each delay goes in front of the top's own tree, after the delays before it
set tree_net $port_net
for {set step 0} {$step < 24} {incr step} {
  estimate_parasitics -placement
  set target [expr {[mean_clock_arrival clk slow] - $insertion}]
  set latest 0.0
  foreach {y pins} $rows {
    set latest [expr {max($latest, [clock_balance::arrival [[[lindex $pins 0] getInst] getName]/clk slow])}]
  }
  if {$latest <= $target + 6.0} break
  set tree_net [clock_balance::delay_tree $delay_cell $tree_net clock_root_delay_$step $spine_x $row_height]
}
puts [format "clock tree: top registers at %.1f ps, partition insertion %.1f ps, pins aimed at %.1f ps" \
  [expr {$target + $insertion}] $insertion $target]
foreach {y pins} $rows {
  set name [[[lindex $pins 0] getInst] getName]
  for {set step 0} {$step < 24} {incr step} {
    if {[clock_balance::arrival $name/clk slow] >= $target - 6.0} break
    clock_balance::insert_before $delay_cell clock_delay_${name}_$step $pins $spine_x $y
    estimate_parasitics -placement
  }
}

foreach corner {slow fast} library [list $::env(ENGINE_LIB_SLOW) $::env(ENGINE_LIB_FAST)] {
  set insertion [clock_balance::view_insertion $library]
  set registers [mean_clock_arrival clk $corner]
  foreach {y pins} $rows {
    foreach iterm $pins {
      set pin_name [[$iterm getInst] getName]/clk
      set arrival [clock_balance::arrival $pin_name $corner]
      puts [format "clock tree %s: %s at %.1f ps, its registers at %.1f ps, top registers at %.1f ps" \
        $corner $pin_name $arrival [expr {$arrival + $insertion}] $registers]
    }
  }
}

# the constraints again, now that the port budgets can follow the finished tree, then repair
source $::env(TOP_FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
