# the top's own chains: scan_in[80 + k] to scan_out[80 + k], each kept inside one region

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set delay_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set chains 20
set first_port 80
set max_length 400

# scan flops by region
set by_region {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set group [$inst getGroup]
  set place [expr {$group eq "NULL" ? "other" : [$group getName]}]
  lassign [$inst getLocation] x y
  dict lappend by_region $place [list $inst $x $y]
}
if {![dict size $by_region]} {
  error "scan stitch: no scan flops"
}

# ways to share the chains out over the regions, one at least each
proc chain_splits {places left} {
  if {[llength $places] == 1} {
    return [list [list $left]]
  }
  set splits {}
  for {set count 1} {$count <= $left - [llength $places] + 1} {incr count} {
    foreach rest [chain_splits [lrange $places 1 end] [expr {$left - $count}]] {
      lappend splits [concat $count $rest]
    }
  }
  return $splits
}

# chains per region, for the least spread of chain lengths
set places [lsort [dict keys $by_region]]
set best ""
foreach split [chain_splits $places $chains] {
  set lengths {}
  foreach place $places count $split {
    set flops [llength [dict get $by_region $place]]
    lappend lengths [expr {($flops + $count - 1) / $count}] [expr {$flops / $count}]
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$best eq "" || $spread < [lindex $best 0]} {
    set best [list $spread $split]
  }
}
set split [lindex $best 1]

# a snake through each region in bands of rows, cut into equal runs
set band [expr {round(2.16 * $dbu)}]
set chain 0
foreach place $places count $split {
  set ordered {}
  foreach flop [dict get $by_region $place] {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend ordered [list $row $key $inst]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  set flops [llength $ordered]

  for {set index 0} {$index < $count} {incr index} {
    set from [expr {$index * $flops / $count}]
    set to [expr {($index + 1) * $flops / $count - 1}]
    set members [lmap entry [lrange $ordered $from $to] { lindex $entry 2 }]
    if {[llength $members] > $max_length} {
      error "scan chain $chain has [llength $members] flops, more than $max_length"
    }
    set port [expr {$first_port + $chain}]

    # scan_in to the first flop, through a port buffer in the chain's region
    set group [[lindex $members 0] getGroup]
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_in_$port"]
      $scan_in connect $port_net
    }
    set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$port"]
    [$buffer findITerm A] connect $port_net
    set previous [odb::dbNet_create $block "scan_in_buffered_$port"]
    [$buffer findITerm Y] connect $previous
    $buffer setDoNotTouch 1
    if {$group ne "NULL"} {
      $group addInst $buffer
    }

    # two delay buffers after the port buffer: flat timing counts the input's budget from the mean clock arrival
    # of both levels, not of the top alone, and there the first flop missed hold by 5.4 ps at FF. The chain's
    # input has the whole shift period and no functional use, so the delay costs nothing.
    foreach step {0 1} {
      set delay [odb::dbInst_create $block $delay_buffer "scan_in_delay_${port}_$step"]
      [$delay findITerm A] connect $previous
      set previous [odb::dbNet_create $block "scan_in_delayed_${port}_$step"]
      [$delay findITerm Y] connect $previous
      $delay setDoNotTouch 1
      if {$group ne "NULL"} {
        $group addInst $delay
      }
    }

    # QN to SI along the run
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $output connect $previous
      }
    }

    # the last QN drives scan_out through a port buffer, in place of its tie cell
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_out_buffered_$port"]
    [$buffer findITerm Y] connect $previous
    $buffer setDoNotTouch 1
    if {$group ne "NULL"} {
      $group addInst $buffer
    }
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL"} {
      foreach iterm [$tied getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    $scan_out connect $previous

    puts "scan chain $chain: scan_in\[$port\] to scan_out\[$port\], [llength $members] flops in $place"
    incr chain
  }
}
