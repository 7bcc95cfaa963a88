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
