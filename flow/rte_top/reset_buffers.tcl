# rst_n clears the handshake registers of the south strip and of the north edge in the cycle that samples it, so
# its pin buffer stands at the pin and drives the south loads itself. The placer had put the one pin buffer
# midway between both groups, and the south loads were reached by way of the north, about 580 um of wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set die_height [[$block getDieArea] dy]

set reset_pin [$block findBTerm rst_n]
set port_net [$reset_pin getNet]
set pin_buffers {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend pin_buffers [$iterm getInst]
  }
}
if {[llength $pin_buffers] != 1 || ![string match BUF* [[[lindex $pin_buffers 0] getMaster] getName]]} {
  error "rst_n has [llength $pin_buffers] loads, expected its pin buffer alone"
}
set pin_buffer [lindex $pin_buffers 0]
set reset_net [[$pin_buffer findITerm Y] getNet]

set box [$reset_pin getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
set pin_y [expr {[$box yMin] + 2 * $row_height}]
$pin_buffer setLocation [expr {$pin_x - [[$pin_buffer getMaster] getWidth] / 2}] $pin_y
$pin_buffer setPlacementStatus PLACED

# the north loads, first found, then reached by a line of strong buffers up the spine, one about every 90 um, that
# repair leaves as they are; slew repair alone had built it of BUFx2 at 60 ps a stage
set north_loads {}
set south 0
foreach iterm [$reset_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [[$iterm getInst] getLocation] x y
  if {$y > $die_height / 2} {
    lappend north_loads $iterm
  } else {
    incr south
  }
}
if {![llength $north_loads] || !$south} {
  error "rst_n reaches $south loads in the south and [llength $north_loads] in the north, expected both"
}
set north_y [expr {round([tcl::mathop::+ {*}[lmap iterm $north_loads { lindex [[$iterm getInst] getLocation] 1 }]] \
  / double([llength $north_loads]))}]
set stages [expr {int(ceil(($north_y - $pin_y) / (90.0 * $dbu)))}]
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set previous $reset_net
set kept {}
for {set stage 0} {$stage < $stages} {incr stage} {
  set repeater [odb::dbInst_create $block $repeater_master rst_n_north_$stage]
  set y [expr {$pin_y + round(($north_y - $pin_y) * $stage / double($stages))}]
  $repeater setLocation [expr {$pin_x + [$repeater_master getWidth]}] $y
  $repeater setPlacementStatus PLACED
  set net [odb::dbNet_create $block rst_n_north_${stage}_output]
  [$repeater findITerm A] connect $previous
  [$repeater findITerm Y] connect $net
  lappend kept $repeater
  if {$stage < $stages - 1} {
    lappend kept $net
  }
  set previous $net
}
foreach iterm $north_loads {
  $iterm disconnect
  $iterm connect $previous
}
foreach object $kept {
  $object setDoNotTouch 1
}
puts "rst_n: pin buffer [$pin_buffer getName] at the pin with $south loads, [llength $north_loads] loads through\
  $stages buffers up the spine"
