# the assumed bump array as the [power] sources of the top's sign-off configuration, for tclsh:
# tclsh flow/rte_top/bumps.tcl ENGINE_LEF
source [file join [file dirname [info script]] outline.tcl]

set plan [outline::compute {*}[outline::engine_size [lindex $argv 0]]]
dict with plan {}

# each net's bumps on a 40 um grid, on M9 straps of that net (VSS at x = 2 + 8k, VDD at 6 + 8k); a bump is a
# 16 um pad, which feeds its strap at five points under it
proc bumps {x0 y0} {
  global die_width die_height notch_x notch_y
  set points {}
  for {set x $x0} {$x < $die_width} {incr x 40} {
    for {set y $y0} {$y < $die_height} {incr y 40} {
      # no pad reaches into the notch
      if {$x + 8 > $notch_x && $y + 8 > $notch_y} continue
      set pad {}
      foreach offset {-8 -4 0 4 8} {
        lappend pad [format {["M9", %.1f, %.1f]} $x [expr {$y + $offset}]]
      }
      lappend points "  [join $pad {, }],"
    }
  }
  return $points
}

foreach {net x0 y0} {VDD 30 20 VSS 42 40} {
  set points [bumps $x0 $y0]
  puts "# [llength $points] bumps"
  puts "sources.$net = \["
  puts [join $points "\n"]
  puts "\]"
}
