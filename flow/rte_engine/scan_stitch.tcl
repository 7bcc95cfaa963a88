# a first global placement, then 20 chains stitched by location: the flops are cut into bands from north to
# south, one band a chain, and each chain runs west along the upper half of its band and back east along
# the lower half, from scan_in to scan_out on the east edge
global_placement -density $::env(PLACE_DENSITY)

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set count [llength $flops]
if {$chains == 0 || $count > 400 * $chains} {
  error "scan stitch: $count flops do not fit $chains chains of at most 400"
}

# scan_out is tied low in the RTL: the tie goes, and the port joins the net of the chain's last QN
proc drive_port {port net} {
  set old [$port getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {![string match TIE* [[$inst getMaster] getName]]} {
        error "scan stitch: [$port getName] is driven by [$inst getName], not by a tie"
      }
      odb::dbInst_destroy $inst
    }
    $port disconnect
    if {[llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $port connect $net
}

set by_height [lsort -integer -decreasing -index 2 $flops]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {($chain * $count) / $chains}]
  set last [expr {(($chain + 1) * $count) / $chains - 1}]
  set band [lrange $by_height $first $last]
  set half [expr {[llength $band] / 2}]
  set order [concat \
    [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]] \
    [lsort -integer -increasing -index 1 [lrange $band $half end]]]

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    error "scan stitch: scan_in\[$chain\] has no net"
  }
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set net [$output getNet]
  }
  drive_port [$block findBTerm "scan_out\[$chain\]"] $net
  lappend lengths [llength $order]
}

puts "scan stitch: $count flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
