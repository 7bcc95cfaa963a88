array set targets {
  max_routing_layer M7
  max_utilization_pct 65.0
  macro_halo_um 1.0
  chains 20
  chain_offset 80
  scan_in scan_in
  scan_out scan_out
  scan_cell SDFH*
  max_chain 400
  max_chain_spread_pct 10.0
  max_channel_um 12.0
  spine_um 12.0
}

# mirrored pairs, so that every partition faces the spine with its east edge in R0
set targets(macro_orientation) {
  u_engine0 R0
  u_engine1 MY
  u_engine2 R0
  u_engine3 MY
}

set targets(pin_sides) {
  clk south_spine
  rst_n south_spine
  cts_* south
  ack_* south
  desc_* north
  cpl_* north
  scan_* west
  test_mode west
}

# vertices of the die outline as {x y} in database units, from the vector object that the binding returns
proc outline_points {} {
  global block
  set vector [[$block getDieAreaPolygon] getPoints]
  set points {}
  for {set i 0} {$i < [$vector size]} {incr i} {
    set point [$vector get $i]
    lappend points [list [$point getX] [$point getY]]
  }
  # the vector closes the outline with its first vertex again
  if {[llength $points] > 1 && [lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  return $points
}

# the notch: its corner is the one vertex of the die outline that is neither on x = 0 nor on the outer edges
proc notch_corner {} {
  global block die_xmax die_ymax
  foreach point [outline_points] {
    lassign $point x y
    set x [um $x]
    set y [um $y]
    if {$x > 0 && $x < $die_xmax && $y > 0 && $y < $die_ymax} {
      return [list $x $y]
    }
  }
  return {}
}

proc pin_on_side {side x y} {
  global die_xmin die_ymin die_xmax die_ymax macros
  set margin 1.0
  switch $side {
    south { return [expr {$y < $die_ymin + $margin}] }
    west { return [expr {$x < $die_xmin + $margin}] }
    north {
      lassign [notch_corner] notch_x notch_y
      return [expr {$y > $die_ymax - $margin && $notch_x ne "" && $x < $notch_x}]
    }
    south_spine {
      set west_edge {}
      set east_edge {}
      foreach inst $macros {
        set box [$inst getBBox]
        if {[um [$box xMin]] < 1.0} {
          lappend west_edge [um [$box xMax]]
        } else {
          lappend east_edge [um [$box xMin]]
        }
      }
      if {![llength $west_edge] || ![llength $east_edge]} {
        return 0
      }
      return [expr {$y < $die_ymin + $margin && $x > [tcl::mathfunc::max {*}$west_edge]
        && $x < [tcl::mathfunc::min {*}$east_edge]}]
    }
  }
  return 0
}

proc level_checks {} {
  global macros block targets die_xmax die_ymax

  # notch of a quarter of the width and a third of the height
  lassign [notch_corner] notch_x notch_y
  set points [llength [outline_points]]
  set ok [expr {$points == 6 && $notch_x ne ""}]
  if {$ok} {
    set width_share [expr {($die_xmax - $notch_x) / $die_xmax}]
    set height_share [expr {($die_ymax - $notch_y) / $die_ymax}]
    set ok [expr {abs($width_share - 0.25) < 0.01 && abs($height_share - 1.0 / 3) < 0.01}]
    result $ok notch [format "die of %d vertices, notch %.3f of the width and %.3f of the height" \
      $points $width_share $height_share]
  } else {
    result 0 notch "die outline of $points vertices has no notch"
    return
  }

  # rows and columns of partitions, the spine between the columns and the channel between the rows
  set boxes {}
  foreach inst $macros {
    set box [$inst getBBox]
    dict set boxes [$inst getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  if {![dict exists $boxes u_engine0] || ![dict exists $boxes u_engine1] || ![dict exists $boxes u_engine2]
      || ![dict exists $boxes u_engine3]} {
    result 0 partitions "the four partitions are not all placed"
    return
  }
  lassign [dict get $boxes u_engine0] x0 y0 x0e y0n
  lassign [dict get $boxes u_engine1] x1 y1 x1e y1n
  lassign [dict get $boxes u_engine2] x2 y2 x2e y2n
  lassign [dict get $boxes u_engine3] x3 y3 x3e y3n
  set spine [expr {$x1 - $x0e}]
  result [expr {$spine <= $targets(spine_um) && $spine > $targets(spine_um) - 0.5 && abs(($x3 - $x2e) - $spine) < 0.01}] spine \
    [format "spine %.3f um wide, at most %.1f um" $spine $targets(spine_um)]
  set channel [expr {$y2 - $y0n}]
  result [expr {$channel <= $targets(max_channel_um) && abs(($y3 - $y1n) - $channel) < 0.01}] channel \
    [format "channel %.3f um wide, at most %.1f um" $channel $targets(max_channel_um)]
  result [expr {$y3n <= $notch_y && $notch_y - $y3n < 0.27}] notch_floor \
    [format "u_engine3 ends at %.3f um under the notch floor at %.3f um" $y3n $notch_y]

  # the top's own cells stand in the south strip, the spine, the channel and the north region only
  set outside 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set box [$inst getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set placed [expr {$y < $y0 || ($x > $x0e && $x < $x1 && $y < $y2n) || ($y > $y0n && $y < $y2) || $y > $y2n}]
    if {!$placed || ($y > $notch_y && $x > $notch_x)} {
      incr outside
    }
  }
  result [expr {$outside == 0}] regions "$outside cells outside the south strip, spine, channel and north region"
}
