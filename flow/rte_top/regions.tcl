source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set engine [[ord::get_db] findMaster rte_engine]
set plan [outline::compute \
  [expr {double([$engine getWidth]) / $dbu}] \
  [expr {double([$engine getHeight]) / $dbu}]]
set boxes [outline::regions $plan]

# units and the region that holds each
set fences {
  south {u_ingress}
  north {u_egress u_config u_mbist}
}

# fences, seeded by the units' registers, whose names keep their module. The placer closes a region's rows to
# every cell outside it, whatever its type.
set place_of {}
set groups {}
foreach {place units} $fences {
  lassign [dict get $boxes $place] x1 y1 x2 y2
  set region [odb::dbRegion_create $block $place]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  dict set groups $place [odb::dbGroup_create $region $place]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach unit $units {
      if {[string match "${unit}\[./\]*" $name]} {
        dict set place_of $name $place
        break
      }
    }
  }
}

# flat synthesis leaves gates without their module's name: each joins the region that most of the cells it
# drives hold, or, when they hold none, the region of most of its neighbours and ports, over nets of at most 32
# pins, so that clock, reset and scan enable decide nothing. A cone that starts in one region and ends in the
# other then crosses the die once, at its first register, instead of wherever the votes of its gates fall.
proc region_votes {inst outputs_only groups place_of} {
  set votes {}
  foreach iterm [$inst getITerms] {
    if {$outputs_only && ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pins [$net getITerms]
    if {[llength $pins] > 32} continue
    foreach bterm [$net getBTerms] {
      set place [outline::port_region [$bterm getName]]
      if {[dict exists $groups $place]} {
        dict incr votes $place
      }
    }
    foreach other $pins {
      if {$outputs_only && [$other isOutputSignal]} continue
      set name [[$other getInst] getName]
      if {[dict exists $place_of $name]} {
        dict incr votes [dict get $place_of $name]
      }
    }
  }
  return $votes
}

set loose {}
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock] || ![$cell isCore] || [dict exists $place_of [$inst getName]]} continue
  lappend loose $inst
}
# the driven cells decide as long as that places more gates, then every neighbour does
set outputs_only 1
for {set round 0} {$round < 256 && [llength $loose]} {incr round} {
  set left {}
  foreach inst $loose {
    set votes [region_votes $inst $outputs_only $groups $place_of]
    if {[dict size $votes] == 0} {
      lappend left $inst
      continue
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $votes]
    dict set place_of [$inst getName] [lindex $ranked 0]
  }
  if {[llength $left] == [llength $loose]} {
    if {!$outputs_only} break
    set outputs_only 0
  }
  set loose $left
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $place_of $name]} {
    [dict get $groups [dict get $place_of $name]] addInst $inst
  }
}
foreach {place units} $fences {
  set members [llength [[dict get $groups $place] getInsts]]
  puts [format "region %s: %d cells of %s in %s" $place $members $units [dict get $boxes $place]]
}
puts "region: [llength $loose] cells in no region"

# the spine is for routing and the clock trunk: global placement leaves it to repeaters that the legalizer has
# nowhere else to put. The channel stays open for the cells outside the fences.
create_blockage -region [dict get $boxes spine] -soft
