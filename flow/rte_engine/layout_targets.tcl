array set targets {
  max_routing_layer M6
  max_utilization_pct 54.0
  macro_halo_um 1.0
  chains 20
  chain_offset 0
  scan_in scan_in
  scan_out scan_out
  scan_cell SDFH*
  max_chain 400
  max_chain_spread_pct 10.0
}

# eastern column faces the decode lanes and the walker, western column the merge
set targets(macro_orientation) {
  *u_e0[./]* MY
  *u_e1[./]* MY
  *u_a[./]* MY
  *u_c[./]* R0
  *u_b[./]* R0
}

set targets(pin_sides) {
  clk east
  rst_n east
  *_credit east
  flit_* south
  ack_* south
  desc_* north_east
  cpl_* north_east
  idle east
  busy east
  bist_* east
  scan_* east
  test_mode east
}

proc pin_on_side {side x y} {
  global die_xmin die_ymin die_xmax die_ymax
  set margin 1.0
  switch $side {
    south { return [expr {$y < $die_ymin + $margin}] }
    east { return [expr {$x > $die_xmax - $margin}] }
    north_east { return [expr {$y > $die_ymax - $margin && $x > $die_xmax - 40.0}] }
  }
  return 0
}

proc level_checks {} {
  global macros block
  set east_x {}
  set west_x {}
  foreach inst $macros {
    set name [$inst getName]
    set x [um [[$inst getBBox] xMin]]
    if {[regexp {u_(e0|e1|a)[./]} $name]} {
      lappend east_x $x
    } elseif {[regexp {u_(c|b)[./]} $name]} {
      lappend west_x $x
    }
  }
  set ok [expr {[llength $east_x] == 3 && [llength $west_x] == 2}]
  if {$ok} {
    set ok [expr {[tcl::mathfunc::min {*}$east_x] > [tcl::mathfunc::max {*}$west_x]}]
  }
  result $ok macro_columns "eastern column at x $east_x, western column at x $west_x"
}
