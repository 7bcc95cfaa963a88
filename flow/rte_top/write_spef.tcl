# parasitics of a routed stage, for its timing reports and the next stage
read_db $::env(DB)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(OUT)
