# pins by edge: flits and acknowledgments enter on the south edge, descriptors and completions leave on the
# north edge next to the spine, and everything else faces the spine on the east edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]
set core_width [expr {$core_east - $core_west}]

# the bits of a port, lowest first
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      return [list $name]
    }
    if {[string first "$name\[" $bterm_name] == 0 && [regexp {\[(\d+)\]$} $bterm_name -> index]} {
      lappend bits [list $index $bterm_name]
    }
  }
  if {![llength $bits]} {
    error "pins: no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# spread the pins evenly over a stretch of one edge, on the tracks of the layer
proc spread {pins layer edge from to offset pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
  set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
  set count [llength $pins]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along $die_height] }
      east { set location [list $die_width $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# south edge: acknowledgments under the merge in the western strip, flits under the decode lanes
set strip_east [expr {$core_west + $core_width / 3}]
set acks [concat ack_valid [port_bits ack_data]]
set flits [concat flit_valid [port_bits flit_data]]
spread $acks M5 south [expr {$core_west + 1}] [expr {$strip_east - 3}] 0.012 0.048
spread $flits M5 south $strip_east [expr {$core_east - 1}] 0.012 0.048

# north edge: completions and descriptors within 40 um of the corner at the spine
set outputs [concat cpl_valid [port_bits cpl_data] desc_valid [port_bits desc_data]]
spread $outputs M5 north [expr {$die_width - 40}] [expr {$core_east - 1}] 0.012 0.048

# east edge, north to south: credits from the egress, status, BIST, clock, reset and test, credits to the
# ingress, with the scan pairs spread evenly among them so that each chain starts and ends beside its band
set spine [concat desc_credit cpl_credit busy idle [lreverse [port_bits bist_fail]] \
  bist_select bist_write bist_read [port_bits bist_addr] bist_pattern [port_bits bist_write_invert] \
  [port_bits bist_expect_invert] [port_bits bist_mask] bist_c_only bist_clear \
  clk rst_n test_mode scan_en flit_credit ack_credit]
set scan_in [port_bits scan_in]
set scan_out [port_bits scan_out]
set chains [llength $scan_in]
set ranked {}
set index 0
foreach pin $spine {
  lappend ranked [list [expr {($index + 0.5) / [llength $spine]}] $pin]
  incr index
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set place [expr {($chain + 0.5) / $chains}]
  lappend ranked [list $place [lindex $scan_in $chain]] [list [expr {$place + 1e-6}] [lindex $scan_out $chain]]
}
set east [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}]
set core_south [expr {double([$core yMin]) / $dbu}]
set core_north [expr {double([$core yMax]) / $dbu}]
spread [lreverse $east] M4 east [expr {$core_south + 1}] [expr {$core_north - 1}] 0.012 0.048

# every port must have a place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] has no place"
  }
}
