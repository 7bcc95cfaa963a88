name,figure,value
rte_engine,bench_ack_to_completion_cycles,5
rte_engine,bench_cts_to_descriptor_cycles,7
rte_engine,bench_descriptors_per_kcycle,1000
rte_engine,bench_engine_descriptors_per_kcycle,999
rte_engine,bench_mbist_cycles,3144
rte_engine,bench_pool_extents_without_ack,254
rte_engine,cell_area_um2,5278.85
rte_engine,core_area_um2,12748.7
rte_engine,die_area_um2,13243.2
rte_engine,excepted_endpoints,0
rte_engine,exceptions,8
rte_engine,hold_slack_ns,0.008346
rte_engine,period_ns,1.25
rte_engine,power_mw,18.6567
rte_engine,setup_slack_ns,0.03024
rte_engine,synth_cells,26651
rte_engine,timed_endpoints,44049
rte_engine,wire_length_um,244294
rte_top,bench_ack_to_completion_cycles,5
rte_top,bench_cts_to_descriptor_cycles,7
rte_top,bench_descriptors_per_kcycle,1000
rte_top,bench_engine_descriptors_per_kcycle,999
rte_top,bench_mbist_cycles,3144
rte_top,bench_pool_extents_without_ack,254
rte_top,cell_area_um2,4893.06
rte_top,core_area_um2,96224.5
rte_top,die_area_um2,96344.4
rte_top,excepted_endpoints,0
rte_top,exceptions,8
rte_top,hold_slack_ns,0.016657
rte_top,period_ns,1.25
rte_top,power_mw,80.1134
rte_top,setup_slack_ns,0.058795
rte_top,synth_cells,14342
rte_top,timed_endpoints,45821
rte_top,wire_length_um,643452
rte_top_metal,bench_ack_to_completion_cycles,5
rte_top_metal,bench_cts_to_descriptor_cycles,7
rte_top_metal,bench_descriptors_per_kcycle,1000
rte_top_metal,bench_engine_descriptors_per_kcycle,999
rte_top_metal,bench_mbist_cycles,3144
rte_top_metal,bench_pool_extents_without_ack,254
rte_top_metal,cell_area_um2,4893.06
rte_top_metal,core_area_um2,96224.5
rte_top_metal,die_area_um2,96344.4
rte_top_metal,excepted_endpoints,0
rte_top_metal,exceptions,8
rte_top_metal,hold_slack_ns,0.016657
rte_top_metal,period_ns,1.25
rte_top_metal,power_mw,80.1148
rte_top_metal,setup_slack_ns,0.057527
rte_top_metal,synth_cells,14351
rte_top_metal,timed_endpoints,45824
rte_top_metal,wire_length_um,643521
