# timing view of a routed level at one corner, in a session that loads that corner alone
set corner $::env(CORNER)
set suffix [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
      SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $suffix]
  }
}
foreach view $::env(MACRO_LIBS) {
  read_liberty $view
}
read_db $::env(DB)
read_spef $::env(SPEF)

# no driving cells, since the integrator's own cells drive the ports
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(LIBRARY) $::env(OUT)
