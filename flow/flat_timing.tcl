proc fail {message} {
  puts "flat: FAIL $message"
  exit 1
}

proc readable {name} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "[expr {[info exists ::env($name)] ? $::env($name) : $name}] can't be read"
  }
  return $::env($name)
}

set mode $::env(MODE)
set corner $::env(CORNER)
set top_netlist [readable TOP_NETLIST]
set engine_netlist [readable ENGINE_NETLIST]
set top_spef [readable TOP_SPEF]
set engine_spef [readable ENGINE_SPEF]
set sdc constraints/rte_top/$mode.sdc
if {![file readable $sdc]} {
  fail "$sdc can't be read"
}

# one corner a session, as sign-off times it. With both corners loaded, the fast corner's delays were computed
# without its named parasitics, so every wire counted as zero.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
switch $corner {
  SS - FF {}
  default { fail "CORNER is SS or FF, not $corner" }
}
# the clock gates come from a run-time copy of the sequential library without the condition on their clock arc,
# since with it a gate whose SE is held at 1 in shift passes no clock edge and leaves its registers untimed
set seq_dir [readable SEQ_LIB_DIR]
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
      SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
  read_liberty $seq_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# both levels' netlists, linked as one design
read_verilog $engine_netlist
read_verilog $top_netlist
if {[catch {link_design rte_top} message]} {
  fail "rte_top does not link: $message"
}
set references [lsort -unique [lmap inst [get_cells -hierarchical *] {
  expr {[get_property $inst is_hierarchical] ? [continue] : [get_property $inst ref_name]}
}]]
set unknown [lmap cell $references { expr {[llength [get_lib_cells -quiet */$cell]] ? [continue] : $cell} }]
if {[llength $unknown]} {
  fail "cells without a library: $unknown"
}
set placements [lsort [lmap inst [get_cells -filter "ref_name == rte_engine"] { get_full_name $inst }]]
if {[llength $placements] != 4} {
  fail "expected four placements of rte_engine, found [llength $placements]"
}

# parasitics of the top, and of the partition at each placement. A driver whose net has no load has no wire
# either, so only loaded nets must carry parasitics.
read_spef $top_spef
foreach inst $placements {
  read_spef -path $inst $engine_spef
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"]
  if {[llength $loads]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "[llength $missing] loaded nets without parasitics, such as [lrange $missing 0 4]"
}

# the top's constraints of the mode. The partitions' own BIST select registers are held as each partition's
# constraints hold them, since a constant does not pass through the register that copies the top's select.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set collar_select {}
foreach inst $placements {
  lappend collar_select {*}[get_pins -of_objects [get_cells $inst/u_collar.select*] -filter "direction == output"]
}
switch $mode {
  func { set_case_analysis 1 $collar_select }
  mbist { set_case_analysis 0 $collar_select }
}

# the delay calculation must see the wires: the clock root of the top and of each placement carries wire
# capacitance
foreach net [concat clk [lmap inst $placements { expr {"$inst/clk"} }]] {
  set root [get_nets -quiet $net]
  if {![llength $root]} {
    fail "no net $net"
  }
  set scratch [file join $::env(SCRATCH_DIR) net_report.txt]
  report_net -digits 4 [get_full_name $root] > $scratch
  set file [open $scratch]
  set report [read $file]
  close $file
  if {![regexp {Wire capacitance:\s*([0-9.]+)} $report -> wire] || ![string is double -strict $wire]} {
    fail "no wire capacitance reported for $net"
  }
  if {$wire <= 0.0} {
    fail "net $net has no wire capacitance in the delay calculation"
  }
}

# every endpoint is constrained
set setup_report [file join $::env(SCRATCH_DIR) check_setup.txt]
check_setup -verbose > $setup_report
set file [open $setup_report]
set checked [read $file]
close $file
if {[regexp {There are (\d+) unconstrained endpoints} $checked -> unconstrained]} {
  fail "$unconstrained unconstrained endpoints in $mode at $corner"
}

# worst setup and hold, and the worst paths
set misses {}
foreach side {max min} check {setup hold} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  set ends [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  set inside 0
  foreach path $ends {
    set total [expr {$total + [get_property $path slack]}]
    if {[regexp {^u_engine[0-3]/} [get_full_name [get_property $path endpoint]]]} {
      incr inside
    }
  }
  puts [format "flat %s %s %s worst %s tns %.1f failing %d inside partitions %d" $mode $corner $check \
    [expr {$worst eq "none" ? $worst : [format %.1f $worst]}] $total [llength $ends] $inside]
  if {$worst eq "none"} {
    lappend misses "no $check path"
  } elseif {$worst < 0} {
    lappend misses [format "%s %.1f ps" $check $worst]
  }
}

# paths that cross a partition's edge, which judge the balance of the top's clock against the partitions'
set edge_pins [get_pins -of_objects [get_cells $placements] -filter "direction != internal"]
set edge_pins [lsearch -all -inline -not -glob [lmap pin $edge_pins { get_full_name $pin }] */clk]
foreach side {max min} check {setup hold} {
  set paths [find_timing_paths -path_delay $side -through [get_pins $edge_pins] -group_path_count 1 -sort_by_slack]
  set worst [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  puts "flat $mode $corner $check across partition edges worst $worst"
}

report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay [expr {$corner eq "SS" ? "max" : "min"}] -format full_clock_expanded \
  -fields {slew cap input_pins nets} -digits 1

if {[llength $misses]} {
  puts "flat: FAIL $mode $corner [join $misses {, }]"
  exit 1
}
puts "flat: PASS $mode $corner"
