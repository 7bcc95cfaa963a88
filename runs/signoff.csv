name,figure,value
rte_engine,bench_ack_to_completion_cycles,5
rte_engine,bench_cts_to_descriptor_cycles,7
rte_engine,bench_descriptors_per_kcycle,1000
rte_engine,bench_engine_descriptors_per_kcycle,997
rte_engine,bench_mbist_cycles,3144
rte_engine,bench_pool_extents_without_ack,254
rte_engine,cell_area_um2,5330.4
rte_engine,core_area_um2,12748.7
rte_engine,die_area_um2,13243.2
rte_engine,excepted_endpoints,0
rte_engine,exceptions,8
rte_engine,hold_slack_ns,0.008507
rte_engine,period_ns,1.111
rte_engine,power_mw,20.0824
rte_engine,setup_slack_ns,0.020308
rte_engine,synth_cells,27334
rte_engine,timed_endpoints,44067
rte_engine,wire_length_um,253207
rte_top,bench_ack_to_completion_cycles,5
rte_top,bench_cts_to_descriptor_cycles,7
rte_top,bench_descriptors_per_kcycle,1000
rte_top,bench_engine_descriptors_per_kcycle,997
rte_top,bench_mbist_cycles,3144
rte_top,bench_pool_extents_without_ack,254
rte_top,cell_area_um2,4621.74
rte_top,core_area_um2,96224.5
rte_top,die_area_um2,96344.4
rte_top,excepted_endpoints,0
rte_top,exceptions,8
rte_top,hold_slack_ns,0.011619
rte_top,period_ns,1.111
rte_top,power_mw,86.3555
rte_top,setup_slack_ns,0.031441
rte_top,synth_cells,14495
rte_top,timed_endpoints,45507
rte_top,wire_length_um,666077
