# spare cell groups at fixed sites, shared by both levels; a level's own script gives the group centres and
# the contents, and calls spare::place_groups once the rows, taps and power grid stand

namespace eval spare {
  variable prefix spare
  variable tie TIELOx1_ASAP7_75t_R
  variable tie_pin L
}

# cells of a group in placement order: {label master}
proc spare::expand {contents} {
  set cells {}
  foreach {label master count} $contents {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list ${label}_$index $master]
    }
  }
  return $cells
}

# the group's cells split into rows of about equal width, each row led by the tie cell that holds its inputs
proc spare::split_rows {db cells row_count} {
  variable tie
  set total 0
  foreach cell $cells {
    incr total [[$db findMaster [lindex $cell 1]] getWidth]
  }
  set target [expr {double($total) / $row_count}]
  set rows {}
  set row [list [list tie_0 $tie]]
  set width 0
  foreach cell $cells {
    set cell_width [[$db findMaster [lindex $cell 1]] getWidth]
    if {$width > 0 && $width + $cell_width / 2.0 > $target && [llength $rows] < $row_count - 1} {
      lappend rows $row
      set row [list [list tie_[llength $rows] $tie]]
      set width 0
    }
    lappend row $cell
    incr width $cell_width
  }
  lappend rows $row
  return $rows
}

proc spare::row_width {db row} {
  set width 0
  foreach cell $row {
    incr width [[$db findMaster [lindex $cell 1]] getWidth]
  }
  return $width
}

# row segments and the boxes already taken, by row origin; after global placement only fixed cells count
proc spare::survey {block {fixed_only 0}} {
  variable segments
  variable taken
  variable row_ys
  variable row_height
  set segments {}
  set taken {}
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set row_ys [lsort -integer [dict keys $segments]]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    if {$fixed_only && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    spare::take [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    spare::take [$blockage getBBox]
  }
}

proc spare::take {box} {
  variable taken
  variable row_ys
  variable row_height
  foreach y $row_ys {
    if {$y >= [$box yMax]} break
    if {$y + $row_height <= [$box yMin]} continue
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

# a span is free if one row segment holds it and nothing placed overlaps it
proc spare::free {y x1 x2} {
  variable segments
  variable taken
  if {![dict exists $segments $y]} {
    return 0
  }
  set inside 0
  foreach segment [dict get $segments $y] {
    lassign $segment low high
    if {$x1 >= $low && $x2 <= $high} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span low high
      if {$x1 < $high && $x2 > $low} {
        return 0
      }
    }
  }
  return 1
}

proc spare::orient {y x} {
  variable segments
  foreach segment [dict get $segments $y] {
    lassign $segment low high orient
    if {$x >= $low && $x < $high} {
      return $orient
    }
  }
  error "spare: no row at $x $y"
}

# lower-left corner of the free window nearest the centre, as a row index and x, within a search radius
proc spare::find_window {centre_x centre_y width row_count site step radius} {
  variable row_ys
  set best {}
  set best_distance {}
  variable row_height
  set steps [expr {int($radius / $step)}]
  for {set index 0} {$index + $row_count <= [llength $row_ys]} {incr index} {
    set y [lindex $row_ys $index]
    set dy [expr {$y + $row_count * $row_height / 2.0 - $centre_y}]
    if {abs($dy) > $radius} continue
    set top [lindex $row_ys [expr {$index + $row_count - 1}]]
    if {$top - $y != ($row_count - 1) * $row_height} continue
    for {set offset -$steps} {$offset <= $steps} {incr offset} {
      set x [expr {round(($centre_x - $width / 2.0 + $offset * $step) / $site) * $site}]
      set distance [expr {hypot($x + $width / 2.0 - $centre_x, $dy)}]
      if {$best_distance ne "" && $distance >= $best_distance} continue
      set fits 1
      for {set row 0} {$row < $row_count} {incr row} {
        if {![spare::free [lindex $row_ys [expr {$index + $row}]] $x [expr {$x + $width}]]} {
          set fits 0
          break
        }
      }
      if {$fits} {
        set best [list $index $x]
        set best_distance $distance
      }
    }
  }
  return $best
}

# one group: cells placed and fixed, each input on its row's tie, outputs open, every cell and tie net kept
proc spare::place_group {block group centre_x centre_y contents row_count} {
  variable prefix
  variable tie_pin
  variable row_ys
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set rows [spare::split_rows $db [spare::expand $contents] $row_count]
  set width 0
  foreach row $rows {
    set width [expr {max($width, [spare::row_width $db $row])}]
  }
  set window [spare::find_window [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}] $width \
    $row_count $site [expr {10 * $site}] [expr {20 * $dbu}]]
  if {$window eq ""} {
    error "spare: no free window of $row_count rows by [expr {double($width) / $dbu}] um within 20 um of\
      $centre_x $centre_y for group $group"
  }
  lassign $window index x_origin
  set cells 0
  set area 0
  set kept {}
  for {set row 0} {$row < $row_count} {incr row} {
    set y [lindex $row_ys [expr {$index + $row}]]
    set x $x_origin
    set net ""
    foreach cell [lindex $rows $row] {
      lassign $cell label master_name
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_${group}_$label]
      $inst setOrient [spare::orient $y $x]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend kept $inst
      spare::take [$inst getBBox]
      incr x [$master getWidth]
      incr cells
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      if {[string match tie_* $label]} {
        set net [odb::dbNet_create $block ${prefix}_${group}_low_$row]
        [$inst findITerm $tie_pin] connect $net
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        $iterm connect $net
      }
    }
    lappend kept $net
  }
  # kept only once connected, since the database refuses to connect a kept cell
  foreach object $kept {
    $object setDoNotTouch 1
  }
  set centre [list [expr {($x_origin + $width / 2.0) / $dbu}] \
    [expr {([lindex $row_ys $index] + $row_count * $spare::row_height / 2.0) / $dbu}]]
  return [list $cells $area $centre]
}

# every group, by its kind of contents, then the farthest point of the rows from a group and the spares' share
# of the cell area
proc spare::place_groups {level groups kinds row_count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  spare::survey $block
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  set cells 0
  set area 0.0
  set centres {}
  foreach {group centre_x centre_y kind} $groups {
    lassign [spare::place_group $block $group $centre_x $centre_y [dict get $kinds $kind] $row_count] \
      group_cells group_area centre
    incr cells $group_cells
    set area [expr {$area + $group_area}]
    lappend centres $centre
    puts [format "spare %s: group %s of %s at %.2f %.2f, asked %.2f %.2f" $level $group $kind {*}$centre \
      $centre_x $centre_y]
  }
  global_connect

  # rows sampled every micron at mid-height
  set farthest 0.0
  set farthest_at {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    for {set x [expr {[$box xMin] / double($dbu)}]} {$x <= [$box xMax] / double($dbu)} {set x [expr {$x + 1.0}]} {
      set nearest {}
      foreach centre $centres {
        set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_at [format "%.1f %.1f" $x $y]
      }
    }
  }
  puts [format "spare %s: %d groups, %d cells, %.1f um2, %.2f%% of the %.1f um2 of standard cells at the floorplan;\
 farthest row point %.1f um from a group, at %s" $level [expr {[llength $groups] / 4}] $cells $area \
    [expr {100.0 * $area / $cell_area}] $cell_area $farthest $farthest_at]
}

# cells of the netlist fixed side by side in one row, in the free window nearest a point
proc spare::place_row {block insts centre_x centre_y} {
  variable row_ys
  spare::survey $block 1
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set window [spare::find_window $centre_x $centre_y $width 1 $site $site [expr {20 * [$block getDbUnitsPerMicron]}]]
  if {$window eq ""} {
    error "spare: no free row of [llength $insts] cells near $centre_x $centre_y"
  }
  lassign $window index x
  set y [lindex $row_ys $index]
  foreach inst $insts {
    $inst setOrient [spare::orient $y $x]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
  return [list [lindex $window 1] $y]
}
