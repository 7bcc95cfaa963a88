source flow/rte_top/corners.tcl
read_db $::env(DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
# the flow's list: no scan twin for DFFHQx4, and no scan flops or clock gates from repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# repair on extracted wires, routed and extracted again each round; a round that loses is undone
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $rules] -route_args [list -or_seed 1]
check_placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(OUT).odb
write_sdc -no_timestamp $::env(OUT).sdc
