# usage: gatesyn tools/synth.tcl TOP OUT_DIR SDC PERIOD_PS [SOURCES..]
lassign $argv top out sdc period
set sources [lrange $argv 4 end]
file mkdir $out

set_thread_count $::env(NUM_CORES)

# setup corner, macros last since the first library sets the units
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
lappend libs $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib
read_liberty {*}$libs
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# DFFHQx4 has no scan twin, and the layout swaps every flop for SDFH
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers pair by name with the RTL, for the equivalence check and the sign-off RTL check
set_design_rules -same_polarity -keep_tap_names
set_register_policy keep
set_keep_registers

# at a given clock that an estimate finds out of reach, every path is relaxed and sums become ripple chains
# (FLOW-042); a free period that gains nothing below the clock builds for the clock instead
set_free_period -least $period

set options {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $module
  }
}
read_rtl -top $top -ignore_assertions {*}$options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# port budgets count from the registers' mean clock arrival, so the tree costs port paths nothing; with the
# estimated tree the partition's north outputs alone set a period of 1,269 ps and relaxed every other path
set_layout_estimate -figures {latency 0}

synthesize -tradeoff 3 -stages $out/stages
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/netlist.v
write_register_record $out/registers.tsv
