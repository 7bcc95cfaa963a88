# every signal pin of the top where release 1.6 has it: position, layer and size from the abstract of release
# 1.6's LEF, so that the chip's floorplan takes release 2.0 unchanged
set abstract $::env(TOP_PIN_REFERENCE)
set block [ord::get_db_block]
set file [open $abstract r]
set dbu [$block getDbUnitsPerMicron]
set placed 0
set redrawn 0
while {[gets $file line] >= 0} {
  if {[lindex $line 0] ne "port"} continue
  lassign $line - name count layer shape x1 y1 x2 y2
  if {$name in {VDD VSS}} continue
  if {$count != 1 || $shape ne "rect"} {
    error "pins: $abstract gives $name a shape other than one rectangle: $line"
  }
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins: release 1.6 has a pin $name that the netlist lacks"
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  # place_pin centres a pin on the grid, so a pin of odd width (0.069 um on M6) comes out a grid step wider:
  # such a pin gets release 1.6's rectangle as it stands
  set rect [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
  set bterm [$block findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $rect} {
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] {*}$rect
    $bpin setPlacementStatus $status
    incr redrawn
  }
  incr placed
}
close $file
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE" || [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] pins have no place in release 1.6: [lrange $unplaced 0 9]"
}
puts "pins: $placed placed where release 1.6 has them, $redrawn of them redrawn to its size"
