# floorplan and scan targets on a placed DEF
# env: CHECK_LEVEL (rte_engine or rte_top), CHECK_DEF, CHECK_LEFS (technology first), CHECK_CONFIG (flow config.mk)

set level $::env(CHECK_LEVEL)
source [file join [file dirname [info script]] $level layout_targets.tcl]

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set passes 0

proc result {ok name text} {
  global failures passes
  if {$ok} {
    incr passes
    puts "PASS $name: $text"
  } else {
    incr failures
    puts "FAIL $name: $text"
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_xmin [um [$die xMin]]
set die_ymin [um [$die yMin]]
set die_xmax [um [$die xMax]]
set die_ymax [um [$die yMax]]

# routing layers of the flow settings
set config_text [read [open $::env(CHECK_CONFIG)]]
set max_layer ""
regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $config_text -> max_layer
result [expr {$max_layer eq $targets(max_routing_layer)}] routing_layers \
  "MAX_ROUTING_LAYER is '$max_layer', target $targets(max_routing_layer)"

# signal wires as the DEF gives them, since a routed database keeps them in encoded form
set above 0
set top_level [[[ord::get_db_tech] findLayer $targets(max_routing_layer)] getRoutingLevel]
set def_text [read [open $::env(CHECK_DEF)]]
set nets_start [string first "\nNETS " $def_text]
set nets_end [string first "\nEND NETS" $def_text]
if {$nets_start >= 0 && $nets_end > $nets_start} {
  set nets_text [string range $def_text $nets_start $nets_end]
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(M[0-9]+)} $nets_text] {
    set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
    if {$level > $top_level} {
      incr above
    }
  }
}
result [expr {$above == 0}] signal_layers "$above signal wire segments lie above $targets(max_routing_layer)"

# utilization and macros
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set cell_area [expr {$cell_area + $area}]
  } elseif {[$master isCore] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
result [expr {$utilization <= $targets(max_utilization_pct)}] utilization \
  [format "%.1f%% of a %.0f um2 core, at most %.1f%%" $utilization $core_area $targets(max_utilization_pct)]

foreach {pattern orientation} $targets(macro_orientation) {
  set found 0
  foreach inst $macros {
    if {![string match $pattern [$inst getName]]} continue
    incr found
    set seen [$inst getOrient]
    result [expr {$seen eq $orientation}] macro_orientation "[$inst getName] is $seen, target $orientation"
  }
  result [expr {$found > 0}] macro_found "$found macros match $pattern"
}

# keep-outs: no standard cell within the halo of a macro
set halo [expr {round($targets(macro_halo_um) * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set xmin [expr {[$box xMin] - $halo}]
  set ymin [expr {[$box yMin] - $halo}]
  set xmax [expr {[$box xMax] + $halo}]
  set ymax [expr {[$box yMax] + $halo}]
  set intruders 0
  foreach cell [$block getInsts] {
    set master [$cell getMaster]
    if {![$master isCore] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    set other [$cell getBBox]
    if {[$other xMax] > $xmin && [$other xMin] < $xmax && [$other yMax] > $ymin && [$other yMin] < $ymax} {
      incr intruders
    }
  }
  result [expr {$intruders == 0}] keepout "[$inst getName]: $intruders cells inside its $targets(macro_halo_um) um halo"
}

# pin sides
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  foreach {pattern wanted} $targets(pin_sides) {
    if {[string match $pattern $name]} {
      set side $wanted
      break
    }
  }
  if {$side eq ""} {
    result 0 pin_side "$name matches no pin rule"
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set edge_ok [pin_on_side $side $x $y]
  if {!$edge_ok} {
    result 0 pin_side [format "%s at (%.2f, %.2f) is not on side %s" $name $x $y $side]
  } else {
    incr passes
  }
}
puts "pin_side: [llength [$block getBTerms]] pins checked"

# next scan flop fed from a net, directly or through a few buffers; "end" at the chain's output port
proc next_in_chain {net out_name depth} {
  global targets
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $out_name} {
      return end
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match $targets(scan_cell) [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
  }
  if {$depth == 0} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal]} continue
      set found [next_in_chain [$out getNet] $out_name [expr {$depth - 1}]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

# scan chains
set chain_lengths {}
set chained {}
for {set index 0} {$index < $targets(chains)} {incr index} {
  set port [$block findBTerm "$targets(scan_in)\[[expr {$index + $targets(chain_offset)}]\]"]
  if {$port eq "NULL"} {
    result 0 chain "no port $targets(scan_in)\[[expr {$index + $targets(chain_offset)}]\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set ended 0
  set out_name "$targets(scan_out)\[[expr {$index + $targets(chain_offset)}]\]"
  while {$net ne "NULL" && $length < 100000} {
    set step [next_in_chain $net $out_name 16]
    if {$step eq "end"} {
      set ended 1
      break
    }
    if {$step eq "NULL"} break
    incr length
    lappend chained [$step getName]
    set net [[$step findITerm QN] getNet]
  }
  result $ended chain "chain $index reaches $targets(scan_out)\[[expr {$index + $targets(chain_offset)}]\] through $length flops"
  lappend chain_lengths $length
}
if {[llength $chain_lengths]} {
  set longest [tcl::mathfunc::max {*}$chain_lengths]
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
  result [expr {$longest <= $targets(max_chain)}] chain_length "longest chain $longest flops, at most $targets(max_chain)"
  set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
  result [expr {$spread <= $targets(max_chain_spread_pct)}] chain_balance \
    [format "chains of %d to %d flops, %.1f%% apart, at most %.0f%%" $shortest $longest $spread $targets(max_chain_spread_pct)]
}
set flops 0
set unchained 0
array set in_chain {}
foreach name $chained {
  set in_chain($name) 1
}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF)} $master_name] && ![string match spare_* [$inst getName]]} {
    incr flops
    if {![info exists in_chain([$inst getName])]} {
      incr unchained
    }
  }
}
result [expr {$unchained == 0}] chain_cover "$unchained of $flops flops are in no chain"

level_checks

puts "layout check: $passes passed, $failures failed"
if {$failures} {
  exit 1
}
exit 0
