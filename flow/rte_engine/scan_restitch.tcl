# the chains are stitched again on the tree's leaves, so that most hops join two flops of one leaf and need no
# hold buffer
set block [ord::get_db_block]

# flops by leaf
set flops {}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    error "scan restitch: [$inst getName] has no clock"
  }
  set leaf [$clock getName]
  if {![dict exists $leaves $leaf]} {
    set parent {}
    foreach iterm [$clock getITerms] {
      if {![$iterm isOutputSignal]} continue
      set input [[$iterm getInst] findITerm CLK]
      if {$input eq "NULL"} {
        set input [[$iterm getInst] findITerm A]
      }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set parent [[$input getNet] getName]
      }
    }
    dict set leaves $leaf [list $parent 0 0 0]
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend flops [list $inst $x $y $leaf]
  lassign [dict get $leaves $leaf] parent size sum_x sum_y
  dict set leaves $leaf [list $parent [expr {$size + 1}] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set count [llength $flops]
if {$chains == 0 || $count > 400 * $chains} {
  error "scan restitch: $count flops do not fit $chains chains of at most 400"
}

# chains by the height of their scan_in port, north first
set ports {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set start [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set end [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  lappend ports [list $chain [expr {([$start xMin] + [$start xMax]) / 2}] [expr {([$start yMin] + [$start yMax]) / 2}] \
    [expr {([$end xMin] + [$end xMax]) / 2}] [expr {([$end yMin] + [$end yMax]) / 2}]]
}
set ports [lsort -integer -decreasing -index 2 $ports]

# the leaves are walked in rows from north to south, west along the upper row of each pair and back east along
# the lower one, and each pair of rows is one chain between its ports on the east edge
set ranked {}
foreach flop $flops {
  lassign $flop inst x y leaf
  lassign [dict get $leaves $leaf] parent leaf_count sum_x sum_y
  lappend ranked [list $inst $x $y $leaf [expr {double($sum_y) / $leaf_count}]]
}
set ranked [lsort -integer -decreasing -index 2 $ranked]
set ranked [lsort -real -decreasing -index 4 $ranked]

# the part of each leaf in a band, with its centroid
proc pieces {band} {
  set parts {}
  foreach flop $band {
    dict lappend parts [lindex $flop 3] $flop
  }
  set result {}
  dict for {leaf members} $parts {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      incr sum_x [lindex $flop 1]
      incr sum_y [lindex $flop 2]
    }
    set size [llength $members]
    lappend result [list $leaf [expr {double($sum_x) / $size}] [expr {double($sum_y) / $size}] $members]
  }
  return $result
}

# pieces of one row in order along x, those of one parent kept together
proc row_order {row leaves westward} {
  set parents {}
  foreach piece $row {
    set parent [lindex [dict get $leaves [lindex $piece 0]] 0]
    set size [llength [lindex $piece 3]]
    dict lappend parents $parent [list [expr {[lindex $piece 1] * $size}] $size]
  }
  set keyed {}
  foreach piece $row {
    set parent [lindex [dict get $leaves [lindex $piece 0]] 0]
    set weight 0
    set size 0
    foreach part [dict get $parents $parent] {
      set weight [expr {$weight + [lindex $part 0]}]
      incr size [lindex $part 1]
    }
    lappend keyed [list $piece [expr {$weight / $size}] [lindex $piece 1]]
  }
  set order [expr {$westward ? "-decreasing" : "-increasing"}]
  set keyed [lsort -real $order -index 2 $keyed]
  set keyed [lsort -real $order -index 1 $keyed]
  return [lmap entry $keyed {lindex $entry 0}]
}

# the piece with the flop nearest a port goes first
proc nearest_first {row x y} {
  set best 0
  set best_distance {}
  set index 0
  foreach piece $row {
    foreach flop [lindex $piece 3] {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  return [concat [lrange $row $best $best] [lreplace $row $best $best]]
}

# flops of a piece by nearest neighbour, from a given point
proc walk {members x y} {
  set order {}
  while {[llength $members]} {
    set best 0
    set best_distance {}
    set index 0
    foreach flop $members {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $members $best]
    set members [lreplace $members $best $best]
    lappend order $flop
    lassign $flop inst x y
  }
  return $order
}

# scan_in and scan_out are buffered at the ports since placement
proc port_net {port direction} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    error "scan restitch: [$port getName] has no net"
  }
  set buffer {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master] && ([$iterm isOutputSignal] == ($direction eq "out"))} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    return [list $net {}]
  }
  return [list [[$buffer findITerm Y] getNet] [$buffer findITerm A]]
}

# nets left without a sink go, with the buffers and inverters that drove only them
proc prune {name} {
  set block [ord::get_db_block]
  while {[set net [$block findNet $name]] ne "NULL"} {
    if {[llength [$net getBTerms]]} return
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} return
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      $driver disconnect
      odb::dbNet_destroy $net
      return
    }
    if {![regexp {^(BUF|INV|HB|CKINV|TIE)} $master]} return
    set name {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set name [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$name eq ""} return
  }
}

set stale {}
set lengths {}
set within 0
set across 0
set siblings 0
set band_index 0
foreach port $ports {
  lassign $port chain in_x in_y out_x out_y
  set first [expr {($band_index * $count) / $chains}]
  set last [expr {(($band_index + 1) * $count) / $chains - 1}]
  incr band_index
  set band [lsort -real -decreasing -index 2 [pieces [lrange $ranked $first $last]]]

  # upper and lower row by flop count, the row nearer scan_in first
  set half [expr {($last - $first + 1) / 2}]
  set upper {}
  set lower {}
  set taken 0
  foreach piece $band {
    if {$taken < $half} {
      lappend upper $piece
    } else {
      lappend lower $piece
    }
    incr taken [llength [lindex $piece 3]]
  }
  if {$in_y < $out_y} {
    lassign [list $lower $upper] upper lower
  }
  set rows [concat [nearest_first [row_order $upper $leaves 1] $in_x $in_y] \
    [lreverse [nearest_first [lreverse [row_order $lower $leaves 0]] $out_x $out_y]]]

  # each piece from where the chain stands, the last one back from scan_out
  set here_x $in_x
  set here_y $in_y
  set order {}
  foreach piece [lrange $rows 0 end-1] {
    lappend order {*}[walk [lindex $piece 3] $here_x $here_y]
    lassign [lindex $order end] inst here_x here_y
  }
  lappend order {*}[lreverse [walk [lindex $rows end 3] $out_x $out_y]]

  # rewire
  lassign [port_net [$block findBTerm "scan_in\[$chain\]"] in] net
  set previous {}
  foreach flop $order {
    lassign $flop inst x y leaf
    set input [$inst findITerm SI]
    if {[$input getNet] ne "NULL"} {
      lappend stale [[$input getNet] getName]
      $input disconnect
    }
    $input connect $net
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set net [$output getNet]
    if {$previous ne ""} {
      if {$previous eq $leaf} {
        incr within
      } else {
        incr across
        if {[lindex [dict get $leaves $previous] 0] eq [lindex [dict get $leaves $leaf] 0]} {
          incr siblings
        }
      }
    }
    set previous $leaf
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  lassign [port_net $port out] port_side buffer_input
  if {$buffer_input ne ""} {
    lappend stale [[$buffer_input getNet] getName]
    $buffer_input disconnect
    $buffer_input connect $net
  } else {
    lappend stale [$port_side getName]
    $port disconnect
    $port connect $net
  }
  lappend lengths [list $chain [llength $order]]
}

foreach name $stale {
  prune $name
}

set sizes [lmap entry $lengths {lindex $entry 1}]
puts [format "scan restitch: %d chains of %d to %d flops, %d hops within one leaf, %d across leaves (%d under one parent)" \
  $chains [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes] $within $across $siblings]
