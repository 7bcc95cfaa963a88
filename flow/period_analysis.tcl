proc fail {message} {
  puts "period: FAIL $message"
  exit 1
}

proc readable {path} {
  if {![file readable $path]} {
    fail "$path can't be read"
  }
  return $path
}

set level $::env(LEVEL)
set mode $::env(MODE)
set period $::env(PERIOD)
set scratch $::env(SCRATCH_DIR)
file mkdir $scratch

# slow corner only, one session a level, mode and period
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set seq_dir [readable $::env(SEQ_LIB_DIR)]
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
      SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
  read_liberty $seq_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# netlists and parasitics of the level; the top alone times each placement by the partition's slow view
switch $level {
  engine {
    read_verilog [readable $::env(ENGINE_NETLIST)]
    link_design rte_engine
    read_spef [readable $::env(ENGINE_SPEF)]
    set sdc constraints/rte_engine/$mode.sdc
    set placements {}
  }
  top {
    read_liberty [readable $::env(ENGINE_LIB)]
    read_verilog [readable $::env(TOP_NETLIST)]
    link_design rte_top
    read_spef [readable $::env(TOP_SPEF)]
    set sdc constraints/rte_top/$mode.sdc
    set placements {}
  }
  flat {
    read_verilog [readable $::env(ENGINE_NETLIST)]
    read_verilog [readable $::env(TOP_NETLIST)]
    link_design rte_top
    read_spef [readable $::env(TOP_SPEF)]
    set placements [lsort [lmap inst [get_cells -filter "ref_name == rte_engine"] { get_full_name $inst }]]
    if {[llength $placements] != 4} {
      fail "expected four placements of rte_engine, found [llength $placements]"
    }
    foreach inst $placements {
      read_spef -path $inst [readable $::env(ENGINE_SPEF)]
    }
    set sdc constraints/rte_top/$mode.sdc
  }
  default { fail "LEVEL is engine, top or flat, not $level" }
}

# the mode's constraints with the clock at the period under study; every other figure stays absolute
set file [open [readable $sdc]]
set text [read $file]
close $file
set count [regsub -all -- {(create_clock -name clk -period )[0-9.]+} $text "\\1$period" text]
if {$count != 1} {
  fail "$sdc has $count functional clock definitions, expected 1"
}
set copy [file join $scratch [file tail $sdc]]
set file [open $copy w]
puts -nonewline $file $text
close $file
set ::clock_tree_built 1
read_sdc $copy
set_propagated_clock [all_clocks]
set collar_select {}
foreach inst $placements {
  lappend collar_select {*}[get_pins -of_objects [get_cells $inst/u_collar.select*] -filter "direction == output"]
}
if {[llength $collar_select]} {
  switch $mode {
    func { set_case_analysis 1 $collar_select }
    mbist { set_case_analysis 0 $collar_select }
  }
}

# every endpoint under the limit, with its launch clock path, for flow/period_classes.py
set limit [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}]
set worst [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
if {![llength $worst]} {
  fail "no setup path in $mode"
}
puts [format "period %s %s %s worst %.1f" $level $mode $period [get_property [lindex $worst 0] slack]]
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit -format json \
  > [file join $scratch endpoints.json]

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
puts "period: PASS $level $mode $period"
