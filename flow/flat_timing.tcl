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
set top_netlist [readable TOP_NETLIST]
set engine_netlist [readable ENGINE_NETLIST]
foreach corner {SLOW FAST} {
  set top_spef([string tolower $corner]) [readable TOP_SPEF_$corner]
  set engine_spef([string tolower $corner]) [readable ENGINE_SPEF_$corner]
}
set sdc constraints/rte_top/$mode.sdc
if {![file readable $sdc]} {
  fail "$sdc can't be read"
}

# libraries: cells in three threshold voltages and the macros' typical view, at each corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach corner {slow fast} suffix {SS FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
        SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $suffix]
    }
  }
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}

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

# parasitics of the top, and of the partition at each placement, at each corner. A driver whose net has no
# load has no wire either, so only loaded nets must carry parasitics.
foreach corner {slow fast} {
  read_spef -name $corner -corner $corner $top_spef($corner)
  foreach inst $placements {
    read_spef -name $corner -corner $corner -path $inst $engine_spef($corner)
  }
  with_output_to_variable annotation { report_parasitic_annotation -name $corner -report_unannotated }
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
    fail "[llength $missing] loaded nets without parasitics at $corner, such as [lrange $missing 0 4]"
  }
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

# worst setup and hold at each corner, and the worst paths
foreach corner {slow fast} {
  foreach side {max min} check {setup hold} {
    set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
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
  }
}
# paths that cross a partition's edge, which judge the balance of the top's clock against the partitions'
set edge_pins [get_pins -of_objects [get_cells $placements] -filter "direction != internal"]
set edge_pins [lsearch -all -inline -not -glob [lmap pin $edge_pins { get_full_name $pin }] */clk]
foreach corner {slow fast} {
  foreach side {max min} check {setup hold} {
    set paths [find_timing_paths -path_delay $side -corner $corner -through [get_pins $edge_pins] \
      -group_path_count 1 -sort_by_slack]
    set worst [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    puts "flat $mode $corner $check across partition edges worst $worst"
  }
}

foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format end -digits 1
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end -digits 1
}
report_checks -path_delay min -corner fast -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format end \
  -digits 1
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
