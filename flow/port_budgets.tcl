proc stop {message} {
  puts "budget: FAIL $message"
  exit 1
}

proc input_file {name} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
  if {![file readable $::env($name)]} {
    stop "$::env($name) can't be read"
  }
  return $::env($name)
}

foreach name {MODE CORNER FLOW_HOME} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  stop "CORNER is SS or FF, not $corner"
}
set top_sdc [expr {[info exists ::env(TOP_SDC)] ? $::env(TOP_SDC) : "constraints/rte_top/$mode.sdc"}]
set engine_sdc [expr {[info exists ::env(ENGINE_SDC)] ? $::env(ENGINE_SDC) : "constraints/rte_engine/$mode.sdc"}]
foreach file [list $top_sdc $engine_sdc] {
  if {![file readable $file]} {
    stop "$file can't be read"
  }
}

# libraries of the one corner, the clock gates from the same copy as flat timing's, whose clock arc has no
# condition on the enables
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set seq_dir [input_file SEQ_LIB_DIR]
foreach vt {RVT LVT SLVT} {
  foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
      SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $pattern $vt $corner]
  }
  read_liberty $seq_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# both netlists as one design
read_verilog [input_file ENGINE_NETLIST]
read_verilog [input_file TOP_NETLIST]
if {[catch {link_design rte_top} message]} {
  stop "rte_top does not link: $message"
}
set placements [lsort [lmap cell [get_cells -filter "ref_name == rte_engine"] { get_full_name $cell }]]
if {[llength $placements] != 4} {
  stop "four placements of rte_engine expected, [llength $placements] found"
}

# parasitics, the partition's once at each placement
read_spef [input_file TOP_SPEF]
set engine_spef [input_file ENGINE_SPEF]
foreach placement $placements {
  read_spef -path $placement $engine_spef
}

# parasitics on every loaded net. Drivers without loads have no wire and are skipped.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set driver [get_pins -quiet [string trim $line]]
  if {![llength $driver]} continue
  if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]]} {
    lappend bare [get_full_name $driver]
  }
}
if {[llength $bare]} {
  stop "[llength $bare] loaded nets have no parasitics, among them [lrange $bare 0 3]"
}

# the top's constraints, and each partition's BIST select held as its own constraints hold it
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] != 1} {
  stop "one clock expected, [llength [all_clocks]] found"
}
set clock [get_full_name [lindex [all_clocks] 0]]
set period [get_property [lindex [all_clocks] 0] period]
set selects {}
foreach placement $placements {
  set register [get_cells -quiet $placement/u_collar.select*]
  lappend selects {*}[get_pins -quiet -of_objects $register -filter "direction == output"]
}
if {[llength $selects] != [llength $placements]} {
  stop "one BIST select register expected in each placement, [llength $selects] outputs found"
}
switch $mode {
  func { set_case_analysis 1 $selects }
  mbist { set_case_analysis 0 $selects }
}

# wire capacitance in the delay calculation at every clock root
foreach net [concat $clock [lmap placement $placements { expr {"$placement/$clock"} }]] {
  if {![llength [get_nets -quiet $net]]} {
    stop "no net $net"
  }
  with_output_to_variable text [list report_net -digits 4 $net]
  if {![regexp {Wire capacitance:\s*([0-9.]+)} $text -> wire] || ![string is double -strict $wire] || $wire <= 0} {
    stop "net $net has no wire capacitance in the delay calculation"
  }
}

# ports of the partition, from its first placement
set ports {}
set prefix [lindex $placements 0]/
foreach pin [get_pins -of_objects [get_cells [lindex $placements 0]]] {
  dict set ports [string range [get_full_name $pin] [string length $prefix] end] [get_property $pin direction]
}

# The partition's constraints of the mode are run in a child interpreter whose SDC commands only record the
# port delays, so that the budgets checked here are the ones its sign-off timed.
proc sdc_ports {direction patterns} {
  set found {}
  dict for {name side} $::ports {
    if {$direction ne "" && $side ne $direction} continue
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
        lappend found $name
        break
      }
    }
  }
  return $found
}

proc sdc_get_ports {args} {
  set direction ""
  set patterns {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -quiet {}
      -filter {
        incr i
        if {![regexp {^direction\s*==\s*(input|output)$} [string trim [lindex $args $i]] -> direction]} {
          error "filter [lindex $args $i] is not read here"
        }
      }
      default { lappend patterns {*}$word }
    }
  }
  set found [sdc_ports $direction $patterns]
  if {![llength $found]} {
    error "get_ports $args matches no port"
  }
  return $found
}

proc sdc_all_inputs {args} {
  set found [sdc_ports input *]
  if {"-no_clocks" in $args} {
    set found [lmap name $found { expr {$name in $::engine_clock_ports ? [continue] : $name} }]
  }
  return $found
}

proc sdc_all_outputs {args} {
  sdc_ports output *
}

proc sdc_create_clock {args} {
  set ::engine_period [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
  lappend ::engine_clock_ports {*}[lindex $args end]
}

proc sdc_delay {kind args} {
  set sides {}
  set words {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -clock - -reference_pin { incr i }
      -max - -min { lappend sides [string range $word 1 end] }
      -rise - -fall - -add_delay - -clock_fall - -network_latency_included - -source_latency_included {}
      default { lappend words $word }
    }
  }
  if {[llength $words] != 2 || ![string is double -strict [lindex $words 0]]} {
    error "set_${kind}_delay $args is not read here"
  }
  lassign $words delay names
  foreach name $names {
    foreach side [expr {[llength $sides] ? $sides : {max min}}] {
      dict set ::budgets $name $side $delay
    }
  }
}

set budgets {}
set engine_clock_ports {}
set engine_period ""
set reader [interp create]
$reader eval {
  proc unknown {name args} {
    if {![llength $args] && [regexp {^(\*|[0-9]+(:[0-9]+)?)$} $name]} {
      return "\[$name\]"
    }
    return ""
  }
  proc source {args} {}
  proc at_mean_arrival {clock} { list -clock $clock }
}
foreach command {get_ports all_inputs all_outputs create_clock} {
  $reader alias $command sdc_$command
}
$reader alias set_input_delay sdc_delay input
$reader alias set_output_delay sdc_delay output
set file [open $engine_sdc]
set text [read $file]
close $file
if {[catch { $reader eval $text } message]} {
  stop "$engine_sdc can't be read for its budgets: $message"
}
interp delete $reader
if {![string is double -strict $engine_period] || abs($engine_period - $period) > 1e-3} {
  stop "the partition's clock period ($engine_period) differs from the top's ($period)"
}
dict for {name side} $ports {
  if {$name in $engine_clock_ports} continue
  foreach bound {max min} {
    if {![dict exists $budgets $name $bound]} {
      stop "$engine_sdc gives $name no $bound delay"
    }
  }
}

# port groups
set groups {
  south input {flit_* ack_*}
  north output {desc_* cpl_*}
  east_in input {desc_credit cpl_credit}
  east_out output {flit_credit ack_credit idle busy}
  bist_in input {bist_*}
  bist_out output {bist_fail*}
  test input {rst_n scan_en test_mode scan_in*}
  scan_out output {scan_out*}
}
set members {}
dict for {name side} $ports {
  if {$name in $engine_clock_ports} continue
  set owner ""
  foreach {group direction patterns} $groups {
    if {$name in [sdc_ports $direction $patterns]} {
      set owner $group
      break
    }
  }
  if {$owner eq ""} {
    stop "port $name of the partition is in no group"
  }
  dict lappend members $owner $name
}
foreach {group direction patterns} $groups {
  if {![dict exists $members $group]} {
    stop "group $group matches no port of the partition"
  }
}

# The mean clock arrival at each placement's registers is taken as sign-off's SDC procs take it, midway
# between the early and the late arrival at the clock pin of every rising-edge register, with the memories
# left out. Those procs average every register of the session, which here would mix the placements and the
# top. Registers that the clock does not reach are left out of the mean, as those procs leave them out, but
# they fail the session, since paths into them go untimed.
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

if {[llength [all_registers -fall_clock $clock -clock_pins]]} {
  stop "registers on the falling edge of $clock are not counted here"
}
set sinks {}
set spreads {}
set unclocked {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_memory]} continue
  set owner [lindex [split [get_full_name $pin] /] 0]
  if {$owner ni $placements} {
    set owner top
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![finite $early] || ![finite $late]} {
    dict incr unclocked $owner
    continue
  }
  dict lappend sinks $owner [expr {($early + $late) / 2.0}]
  dict lappend spreads $owner [expr {$late - $early}]
}
proc average {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
set mean {}
dict for {owner times} $sinks {
  dict set mean $owner [average $times]
}
foreach placement $placements {
  if {![dict exists $mean $placement]} {
    stop "no register of $placement is clocked"
  }
  puts [format "budget %s %s %s clock: mean %.1f ps over %d registers, late less early %.1f ps on average, %d\
    registers without a clock" $mode $corner $placement [dict get $mean $placement] \
    [llength [dict get $sinks $placement]] [average [dict get $spreads $placement]] \
    [expr {[dict exists $unclocked $placement] ? [dict get $unclocked $placement] : 0}]]
}
set every [concat {*}[dict values $sinks]]
puts [format "budget %s %s top clock: mean %.1f ps over %d registers, %.1f ps over all %d of the session" $mode \
  $corner [dict get $mean top] [llength [dict get $sinks top]] [average $every] [llength $every]]

# Times at a partition pin are read on the partition's own leaf pins of that net: the first loads of an
# input, the driver of an output. The wire across the edge therefore counts to the top.
proc leaf_pins {net direction} {
  get_pins -quiet -of_objects $net -filter "is_hierarchical == 0 && direction == $direction"
}

# The required time at an output is read on the worst path through it for each edge, as its arrival at the
# driver plus or less its slack. The pins' own slack can't be used, since it may carry the reconvergence credit
# of another launch into the same endpoint.
proc path_time {pin cell side edge} {
  set paths [find_timing_paths -path_delay $side -${edge}_through $pin -group_path_count 1]
  if {![llength $paths]} {
    return none
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq $cell} {
      set arrival [get_property $point arrival]
      return [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
    }
  }
  stop "the worst path through [get_full_name $pin] does not pass $cell"
}

proc constant {pin} {
  with_output_to_variable text [list report_constant $pin]
  expr {[lindex $text 1] in {0 1}}
}

# {time edge} of the latest (max) or earliest (min) of {time edge} pairs, or {none {}}
proc extreme {function pairs} {
  set best {none {}}
  foreach pair $pairs {
    lassign $pair time edge
    if {![finite $time]} continue
    if {[lindex $best 0] eq "none" || [tcl::mathfunc::$function $time [lindex $best 0]] == $time} {
      set best $pair
    }
  }
  return $best
}

# an output that the top gates with a constant, as scan_en gates the chains in operation: every load of the
# net outside the placement, followed through buffers and inverters, drives only constant outputs
proc blocked_load {pin depth} {
  set cell [get_cells -of_objects $pin]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {![llength $outputs]} {
    return 0
  }
  set open {}
  foreach output $outputs {
    if {![constant $output]} {
      lappend open $output
    }
  }
  if {![llength $open]} {
    return 1
  }
  if {$depth >= 8 || ![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
    return 0
  }
  foreach output $open {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {![llength $loads]} {
      return 0
    }
    foreach load $loads {
      if {![blocked_load $load [expr {$depth + 1}]]} {
        return 0
      }
    }
  }
  return 1
}

proc blocked {pin} {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] \
    -filter "is_hierarchical == 0 && direction == input"]
  if {![llength $loads]} {
    return 0
  }
  foreach load $loads {
    if {![blocked_load $load 0]} {
      return 0
    }
  }
  return 1
}

# latest and earliest arrival at the loads of an input, or the top's setup and hold required times at the
# driver of an output, with the edge of each
proc pin_times {placement name direction} {
  set pin [get_pins $placement/$name]
  set net [get_nets -quiet $placement/$name]
  if {![llength $net]} {
    stop "no net $placement/$name inside the partition"
  }
  set times {constant 0 setup none setup_edge {} hold none hold_edge {} cell none}
  set inside [leaf_pins $net $direction]
  if {![llength $inside]} {
    return $times
  }
  dict set times cell [get_full_name [lindex $inside 0]]
  if {[constant [lindex $inside 0]]} {
    dict set times constant 1
    return $times
  }
  set late {}
  set early {}
  if {$direction eq "input"} {
    foreach load $inside {
      foreach edge {rise fall} {
        if {[finite [get_property $load slack_max_$edge]]} {
          lappend late [list [get_property $load arrival_max_$edge] $edge]
        }
        if {[finite [get_property $load slack_min_$edge]]} {
          lappend early [list [get_property $load arrival_min_$edge] $edge]
        }
      }
    }
    lassign [extreme max $late] setup setup_edge
    lassign [extreme min $early] hold hold_edge
  } else {
    foreach edge {rise fall} {
      lappend late [list [path_time $pin [dict get $times cell] max $edge] $edge]
      lappend early [list [path_time $pin [dict get $times cell] min $edge] $edge]
    }
    lassign [extreme min $late] setup setup_edge
    lassign [extreme max $early] hold hold_edge
    if {$setup eq "none" && $hold eq "none" && [blocked $pin]} {
      dict set times constant 1
      return $times
    }
  }
  dict set times setup $setup
  dict set times setup_edge $setup_edge
  dict set times hold $hold
  dict set times hold_edge $hold_edge
  return $times
}

# margin, figure and limit of one pin and check, the margin negative on a miss. An output's -min delay is
# the negative of the latest time that the top may require the old value to stay: -min -35 lets it require 35 ps.
proc judge {direction check times base max min} {
  set time [dict get $times $check]
  if {$time eq "none"} {
    return {}
  }
  set figure [expr {$time - $base}]
  switch $direction,$check {
    input,setup { set limit $max; set margin [expr {$limit - $figure}] }
    input,hold { set limit $min; set margin [expr {$figure - $limit}] }
    output,setup { set limit [expr {$::period - $max}]; set margin [expr {$figure - $limit}] }
    output,hold { set limit [expr {-$min}]; set margin [expr {$limit - $figure}] }
  }
  list $margin $figure $limit
}

proc names {list} {
  expr {[llength $list] <= 4 ? [join $list " "] : "[llength $list] pins"}
}

set wording {
  input,setup {latest max} input,hold {earliest min}
  output,setup {leaves needs} output,hold {requires "at most"}
}

# one line a placement and group
set misses {}
dict for {owner count} $unclocked {
  lappend misses "$count registers of $owner without a clock"
}
set session_worst {}
set lines 0
set failing 0
foreach placement $placements {
  set base [dict get $mean $placement]
  foreach {group direction patterns} $groups {
    set names [lsort -dictionary [dict get $members $group]]
    set constants {}
    set untimed {}
    set worst {}
    foreach name $names {
      set times [pin_times $placement $name $direction]
      if {[dict get $times constant]} {
        lappend constants $name
        continue
      }
      if {[dict get $times setup] eq "none" && [dict get $times hold] eq "none"} {
        lappend untimed $name
        continue
      }
      foreach check {setup hold} {
        set result [judge $direction $check $times $base [dict get $budgets $name max] \
          [dict get $budgets $name min]]
        if {![llength $result]} continue
        lappend result $name [dict get $times cell] [dict get $times ${check}_edge]
        if {![dict exists $worst $check] || [lindex $result 0] < [lindex [dict get $worst $check] 0]} {
          dict set worst $check $result
        }
      }
    }

    set fields [list [format "mean %.1f" $base]]
    set verdict PASS
    if {[llength $constants] == [llength $names]} {
      set verdict CONSTANT
    }
    foreach check {setup hold} {
      lassign [dict get $wording $direction,$check] word relation
      if {![dict exists $worst $check]} {
        lappend fields "$check none"
        if {$verdict ne "CONSTANT"} {
          set verdict FAIL
          lappend misses "$placement $group without a constrained $check path"
        }
        continue
      }
      lassign [dict get $worst $check] margin figure limit name cell edge
      lappend fields [format "%s %s %+.1f (%s %.1f, margin %.1f at %s)" $check $word $figure $relation $limit \
        $margin $name]
      if {$margin < 0} {
        set verdict FAIL
        lappend misses [format "%s %s %s %.1f ps" $placement $group $check $margin]
      }
      set key $direction,$check
      if {![dict exists $session_worst $key] || $margin < [lindex [dict get $session_worst $key] 0]} {
        dict set session_worst $key [list $margin $figure $placement/$name $cell $edge $base]
      }
    }
    if {[llength $constants]} {
      lappend fields "constant [names $constants]"
    }
    if {[llength $untimed]} {
      lappend fields "untimed [names $untimed]"
    }
    puts [format "budget %s %s %s %s (%d %ss) %s: %s" $mode $corner $placement $group [llength $names] $direction \
      [join $fields ", "] $verdict]
    incr lines
    if {$verdict eq "FAIL"} {
      incr failing
    }
  }
}

# the worst pin of each kind, to be read by hand in the reports that follow its line
dict for {key worst} $session_worst {
  lassign [split $key ,] direction check
  lassign $worst margin figure pin cell edge base
  set side [expr {$check eq "setup" ? "max" : "min"}]
  switch $direction,$check {
    input,setup - input,hold { set reading "arrival at $cell" }
    output,setup { set reading "arrival at $cell plus the path's slack" }
    output,hold { set reading "arrival at $cell less the path's slack" }
  }
  puts [format "budget worst %s %s at %s: %.2f ps (%s, %s), mean %.2f ps, figure %+.2f ps" $direction $check $pin \
    [expr {$figure + $base}] $reading $edge $base $figure]
  if {$direction eq "input"} {
    report_arrival -digits 2 [get_pins $cell]
  }
  report_checks -path_delay $side -${edge}_through [get_pins $pin] -fields {input_pins} -digits 2
}

if {[llength $misses]} {
  puts "budget: FAIL $mode $corner, $failing of $lines lines, [llength $misses] misses: [join $misses {; }]"
  exit 1
}
puts "budget: PASS $mode $corner, $lines lines"
