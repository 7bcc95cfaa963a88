# One hold path of the partition at FF, timed in OpenSTA either in a session of its own corner (as sign-off
# times it) or in a session with both corners loaded and named parasitics (as the flat script times it), so
# that the two reports can be read side by side.
proc fail {message} {
  puts "path: FAIL $message"
  exit 1
}
foreach name {NETLIST SPEF_FAST SDC ENDPOINT SESSION} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
proc libraries {suffix} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
        SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend files $::lib_dir/asap7sc7p5t_[format $group $vt $suffix]
    }
  }
  lappend files $::lib_dir/fakeregfile_128x64.lib $::lib_dir/fakeregfile_64x64.lib
}
switch $::env(SESSION) {
  one {
    foreach file [libraries FF] { read_liberty $file }
    read_verilog $::env(NETLIST)
    link_design rte_engine
    read_spef $::env(SPEF_FAST)
    set corner_args {}
  }
  two {
    define_corners slow fast
    foreach corner {slow fast} suffix {SS FF} {
      foreach file [libraries $suffix] { read_liberty -corner $corner $file }
    }
    read_verilog $::env(NETLIST)
    link_design rte_engine
    read_spef -name slow -corner slow $::env(SPEF_SLOW)
    read_spef -name fast -corner fast $::env(SPEF_FAST)
    set corner_args {-corner fast}
  }
  default { fail "SESSION is one or two" }
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set end [get_pins -quiet $::env(ENDPOINT)]
if {![llength $end]} { fail "no pin $::env(ENDPOINT)" }
report_checks -path_delay min {*}$corner_args -to $end -format full_clock_expanded \
  -fields {slew cap input_pins nets fanout} -digits 4
foreach lib_cell [get_lib_cells -quiet */fakeregfile_128x64] {
  puts "macro view [get_full_name $lib_cell]"
}
report_checks -path_delay min {*}$corner_args -group_path_count 1 -format end -digits 4
