# fails on an illegal macro placement: not fixed, turned out of the orientations that keep the M4 rails
# horizontal, outside the core, over another macro or a row, off the M4 track grid
read_db $::env(DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set m4_pitch [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
set failed 0

proc fail {text} {
  upvar failed failed
  puts "FAIL macros: $text"
  incr failed
}

proc overlap {a b} {
  return [expr {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 5} {
  fail "[llength $macros] macros, not 5"
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "$name is turned [$inst getOrient], which makes its M4 rails vertical"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box yMin] % $m4_pitch != 0} {
    fail "$name stands off the M4 track grid, so its pins miss the tracks"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $box [$other getBBox]]} {
      fail "$name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    if {[overlap $box [$row getBBox]]} {
      fail "$name lies over row [$row getName]"
      break
    }
  }
}

if {$failed} {
  exit 1
}
puts "PASS macros: [llength $macros] macros fixed, upright, inside the core, apart, off the rows and on the M4 grid"
