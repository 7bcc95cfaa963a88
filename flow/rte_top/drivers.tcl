# the global placer leaves the cells at the feet of the climbs where their nets do not pull, since those nets
# are kept from repair: each column driver goes to the top of the south strip under the pins that it drives,
# each repeater into the channel over the pin that drives it, and each receiver to the foot of the north region
# over its repeater, for the legalizer to settle
source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set engine [[ord::get_db] findMaster rte_engine]
set plan [outline::compute \
  [expr {double([$engine getWidth]) / $dbu}] \
  [expr {double([$engine getHeight]) / $dbu}]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round([dict get $plan halo] * $dbu)}]
set driver_y [expr {round([dict get $plan south] * $dbu) - $halo - 2 * $row_height}]
set repeater_y [expr {round(([dict get $plan south] + [dict get $plan engine_height]) * $dbu) + $halo + $row_height}]
set receiver_y [expr {round(([dict get $plan die_height] - [dict get $plan north]) * $dbu) + $halo + $row_height}]

# centre of the partition pins on a net
proc pin_centre {net engine} {
  set centres {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq $engine} {
      set box [$iterm getBBox]
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if {![llength $centres]} {
    return ""
  }
  expr {[tcl::mathop::+ {*}$centres] / [llength $centres]}
}

set moved 0
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *_driver $name]} {
    set x [pin_centre [[$inst findITerm Y] getNet] $engine]
    set y $driver_y
  } elseif {[string match *_repeater $name]} {
    set x [pin_centre [[$inst findITerm A] getNet] $engine]
    set y $repeater_y
  } elseif {[string match *_receiver $name]} {
    set repeater [[[$inst findITerm A] getNet] getITerms]
    set x ""
    foreach iterm $repeater {
      if {[[$iterm getMTerm] getName] eq "Y"} {
        set x [pin_centre [[[$iterm getInst] findITerm A] getNet] $engine]
      }
    }
    set y $receiver_y
  } else {
    continue
  }
  if {$x eq ""} continue
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  incr moved
}
puts "drivers: $moved cells put at the feet of their climbs"

# the inverter or buffer that feeds a bit's column drivers goes beside the register that drives it, in the south
# strip: where the register's net also reads in the north, the placer had put it there, and the bit went up the
# spine and back down before it climbed (-17.3 ps at sign-off on a flit bit to u_engine3). Put between the drivers
# instead, the 568 of them crowded the strip at the spine to 153% in global routing.
set feeders 0
foreach inst [$block getInsts] {
  if {![string match *_driver [$inst getName]]} continue
  set feeder ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set feeder [$iterm getInst]
    }
  }
  if {$feeder eq "" || [dict exists $placed $feeder] || ![regexp {^(INV|BUF)} [[$feeder getMaster] getName]]} continue
  set source ""
  foreach iterm [[[$feeder findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
    }
  }
  if {$source eq "" || [lindex [$source getLocation] 1] > $driver_y} continue
  $feeder setLocation {*}[$source getLocation]
  dict set placed $feeder 1
  incr feeders
}
puts "drivers: $feeders inverters and buffers put beside the registers that feed the column drivers"
