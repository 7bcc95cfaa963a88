source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# partition instances
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rte_engine"} {
    lappend engines $inst
  }
}
if {[llength $engines] != 4} {
  error "expected four instances of rte_engine, found [llength $engines]"
}

set master [[lindex $engines 0] getMaster]
set plan [outline::compute \
  [expr {double([$master getWidth]) / $dbu}] \
  [expr {double([$master getHeight]) / $dbu}]]
set die_width [expr {round([dict get $plan die_width] * $dbu)}]

# offset of a pin centre from the nearest track below it, on the pin's own layer
proc track_offset {iterm direction shift} {
  set block [ord::get_db_block]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      if {[$layer getDirection] ne $direction} continue
      set grid [$block findTrackGrid $layer]
      if {$grid eq "NULL"} continue
      set bbox [$iterm getBBox]
      if {$direction eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
        set centre [expr {([$bbox xMin] + [$bbox xMax]) / 2 + $shift}]
      } else {
        lassign [$grid getGridPatternY 0] origin count step
        set centre [expr {([$bbox yMin] + [$bbox yMax]) / 2 + $shift}]
      }
      return [expr {(($centre - $origin) % $step + $step) % $step}]
    }
  }
  return ""
}

# smallest shift towards the spine (x) or the south (y) that puts one signal pin of each layer on a track
proc pin_shift {inst direction sign} {
  set samples {}
  set layers {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getDirection] ne $direction} continue
        if {[$layer getName] ni $layers} {
          lappend layers [$layer getName]
          lappend samples $iterm
        }
      }
    }
  }
  for {set shift 0} {$shift < 10000} {incr shift} {
    set aligned 1
    foreach iterm $samples {
      set offset [track_offset $iterm $direction [expr {$sign * $shift}]]
      if {$offset ne "" && $offset != 0} {
        set aligned 0
        break
      }
    }
    if {$aligned} {
      return [expr {$sign * $shift}]
    }
  }
  error "no track-aligned position for [$inst getName]"
}

# place by slot, then move each copy onto the pin tracks
foreach inst $engines {
  set name [$inst getName]
  if {![dict exists $plan slots $name]} {
    error "no slot in the floorplan for $name"
  }
  lassign [dict get $plan slots $name] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact

  set box [$inst getBBox]
  set toward_spine [expr {[$box xMin] == 0 ? 1 : -1}]
  set dx [pin_shift $inst VERTICAL $toward_spine]
  set dy [pin_shift $inst HORIZONTAL -1]
  if {$dx != 0 || $dy != 0} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name \
      -location [list [expr {double([$box xMin] + $dx) / $dbu}] [expr {double([$box yMin] + $dy) / $dbu}]] \
      -orientation $orientation -exact
  }
  set box [$inst getBBox]
  puts [format "%s %s at (%.3f, %.3f) to (%.3f, %.3f)" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  if {[$box xMax] > $die_width} {
    error "$name ends past the east edge of the die"
  }
}
