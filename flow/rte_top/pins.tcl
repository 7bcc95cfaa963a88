source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set engine [[ord::get_db] findMaster rte_engine]
set plan [outline::compute \
  [expr {double([$engine getWidth]) / $dbu}] \
  [expr {double([$engine getHeight]) / $dbu}]]
set boxes [outline::regions $plan]

# clock and reset at the foot of the spine
lassign [dict get $boxes spine] spine_west spine_south spine_east
set spine_centre [expr {($spine_west + $spine_east) / 2.0}]
place_pin -pin_name clk -layer M5 -location [list $spine_centre 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$spine_centre + 1.0}] 0] -force_to_die_boundary

# the rest of the south edge, clear of the spine
set ::env(PLACE_PINS_ARGS) [format "-exclude bottom:%.3f-%.3f" $spine_west $spine_east]
set south_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(cts|ack)_} [$bterm getName]]} {
    lappend south_ports [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $south_ports -region bottom:*

# descriptors and completions, north edge west of the notch
set north_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(desc|cpl)_} [$bterm getName]]} {
    lappend north_ports [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $north_ports -region [format "top:0-%.3f" [dict get $plan notch_x]]

# test pins on the west edge, beside the region that each chain serves
proc west_span {box} {
  lassign $box x1 y1 x2 y2
  format "left:%.3f-%.3f" [expr {$y1 + 0.5}] [expr {$y2 - 0.5}]
}
set west(south) {}
set west(channel) {scan_en test_mode}
set west(north) {}
for {set port 0} {$port < 100} {incr port} {
  set owner [expr {$port / 20}]
  if {$owner < 2} {
    set place south
  } elseif {$owner < 4} {
    set place channel
  } else {
    # the top's own chains follow the region of their first flop
    set place north
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach iterm [$net getITerms] {
      set group [[$iterm getInst] getGroup]
      if {$group ne "NULL" && [dict exists $boxes [$group getName]]} {
        set place [$group getName]
      }
    }
  }
  lappend west($place) "scan_in\[$port\]" "scan_out\[$port\]"
}
foreach place {south channel north} {
  if {[llength $west($place)]} {
    set_io_pin_constraint -pin_names $west($place) -region [west_span [dict get $boxes $place]]
    puts "west edge, $place: [llength $west($place)] pins"
  }
}
