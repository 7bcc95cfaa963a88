# the revision that the revision cells of a routed or placed DEF give, against the package's value
# env: CHECK_DEF, CHECK_LEFS (technology first), EXPECTED (two hex digits)

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "FAIL revision: $text"
}

proc loads {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set count [llength [$net getBTerms]]
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} {
      incr count
    }
  }
  return $count
}

# the DEF escapes the brackets of these names
set cells {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_config\.u_revision\.g_bit\[([0-7])\]\.(u_high|u_low)$} $name -> bit tie]} {
    dict set cells $bit $tie $inst
  }
}

# each bit's pair: exactly one tie drives loads, and the two stand side by side in one row, fixed
set revision 0
for {set bit 0} {$bit < 8} {incr bit} {
  if {![dict exists $cells $bit u_high] || ![dict exists $cells $bit u_low]} {
    fail "bit $bit has no pair of tie cells"
    continue
  }
  set high [dict get $cells $bit u_high]
  set low [dict get $cells $bit u_low]
  set high_loads [loads [$high findITerm H]]
  set low_loads [loads [$low findITerm L]]
  if {($high_loads > 0) == ($low_loads > 0)} {
    fail "bit $bit: the high tie drives $high_loads loads and the low tie $low_loads"
    continue
  }
  if {$high_loads > 0} {
    set revision [expr {$revision | (1 << $bit)}]
  }
  lassign [$high getLocation] high_x high_y
  lassign [$low getLocation] low_x low_y
  set high_width [[$high getMaster] getWidth]
  if {$high_y != $low_y || $low_x - $high_x != $high_width} {
    fail "bit $bit: the low tie is not beside the high one ($high_x $high_y, $low_x $low_y)"
  }
  foreach inst [list $high $low] {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
  }
}

set expected [scan $::env(EXPECTED) %x]
if {$revision != $expected} {
  fail [format "the cells give 0x%02X, 0x%02X expected" $revision $expected]
}
if {$failures} {
  exit 1
}
puts [format "PASS revision: the cells give 0x%02X, each bit by one tie of a fixed pair side by side" $revision]
