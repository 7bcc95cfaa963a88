source [file join [file dirname [info script]] .. spare_cells.tcl]

# the revision cells in one row beside the configuration unit's registers, each bit's tie next to the opposite
# one, fixed before legalization
set block [ord::get_db_block]
set pairs {}
for {set bit 0} {$bit < 8} {incr bit} {
  foreach tie {u_high u_low} {
    set inst [$block findInst "u_config.u_revision.g_bit\[$bit\].$tie"]
    if {$inst eq "NULL"} {
      error "revision: no $tie cell of bit $bit"
    }
    lappend pairs $inst
  }
}

set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  if {![string match u_config.* [$inst getName]] || [string match u_config.u_revision.* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
  incr count
}
if {$count == 0} {
  error "revision: no cells of u_config"
}
set dbu [$block getDbUnitsPerMicron]
lassign [spare::place_row $block $pairs [expr {$sum_x / $count}] [expr {$sum_y / $count}]] x y
puts [format "revision: 16 cells in one row from %.3f %.3f, beside the %d cells of u_config" \
  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $count]
