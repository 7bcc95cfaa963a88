# the partition's LEF and slow-corner timing view for the top; the SDC has no driving cells, since the top's
# own cells drive the ports
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name rte_engine_ss $::env(OUT)_ss.lib
write_abstract_lef -bloat_occupied_layers $::env(OUT).lef
