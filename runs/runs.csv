run,date,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),cells
engine_synthesis_given_clock,2026-12-22,rte_engine,synthesis,-425,,,,,4584.5,30881
engine_synthesis_free_period,2026-12-22,rte_engine,synthesis,0,,,,,4746.1,30035
top_synthesis_first,2026-12-22,rte_top,synthesis,0,,,,,3345.5,19426
engine_place_first,2026-12-22,rte_engine,detailed placement,34.3,0,,,,,
engine_place_checks,2026-12-22,rte_engine,detailed placement,30.4,0,,0.099,,5453.8,32604
engine_place_walker_choice,2026-12-22,rte_engine,detailed placement,21.6,0,,0.099,,5524.7,33278
top_south_strip_15um,2026-12-22,rte_top,placement and global route,104.9,0,14.1,19143,,,
top_south_strip_25um,2026-12-22,rte_top,placement and global route,138.2,0,31.6,5,,,
top_crossing_one_net,2026-12-22,rte_top,placement and global route,-96.7,-267.4,28.0,1642,,,
top_crossing_drivers,2026-12-22,rte_top,placement and global route,-3.1,-5.6,27.1,0,,4324.2,26010
top_feedthrough_budgets,2026-12-22,rte_top,placement and global route,-97.2,-378.2,28.8,3,,4332.2,26103
top_place_views_109458,2026-12-22,rte_top,placement and global route,-21.4,-42.1,32.0,2,,4350.2,26344
engine_clock_tree_first,2026-12-22,rte_engine,clock tree,39.2,0,14.2,,,5840.3,36723
engine_grt_density_062,2026-12-22,rte_engine,global route,30.9,0,15.0,11,,,
engine_grt_density_056,2026-12-22,rte_engine,global route,22.4,0,13.9,7,,,
engine_route_pins_on_track,2026-12-22,rte_engine,detailed route,,,,7,873,,
engine_route_columns_8nm,2026-12-22,rte_engine,detailed route,,,,4,12,,
engine_route_columns_56nm,2026-12-22,rte_engine,detailed route,66.1,0,9.3,10,0,,
engine_eco_hold,2026-12-22,rte_engine,ECO,65.6,0,14.7,10,0,5941.0,38246
engine_signoff_first,2026-12-22,rte_engine,sign-off timing,-20.2,-38.1,14.1,10,0,5941.0,38246
engine_macro_clock_buffers,2026-12-23,rte_engine,sign-off timing,75.9,0,12.9,33,0,5894.1,37346
engine_four_lanes_first,2026-12-23,rte_engine,final,24.4,0,14.9,8,0,5465.9,34282
engine_macro_clock_hold15,2026-12-23,rte_engine,final,45.0,0,13.6,8,0,5476.9,34654
engine_routed,2026-12-23,rte_engine,sign-off,52.1,0,8.4,8,0,5384.4,33818
top_grt_crosstalk_buffering,2026-12-23,rte_top,global route (stopped),,,,3835,,,
top_grt_no_crosstalk_buffering,2026-12-23,rte_top,detailed route,69.6,0,8.9,7,0,,
top_cts_partitions_on_tree,2026-12-23,rte_top,clock tree (no repair),-25.3,,-27.1,,,,
top_cts_own_trunk,2026-12-23,rte_top,clock tree,4.7,0,15.0,,,4303.1,26593
top_signoff_trunk_net_names,2026-12-23,rte_top,sign-off timing,64.1,0,12.6,,,4520.4,28546
top_routed_views_105030,2026-12-23,rte_top,GDS,62.0,0,16.9,1,0,4487.4,28782
top_mesh_2um,2026-12-23,rte_top,sign-off drop check,,,,,,,
top_mesh_2um_spine_11964,2026-12-23,rte_top,sign-off,67.9,0,16.8,3,0,4507.8,28547
top_signoff_pass,2026-12-23,rte_top,sign-off,67.9,0,16.8,3,0,4507.8,28547
flat_one_corner_a_session,2026-12-23,both levels,flat timing,52.1,0,9.3,,,,
engine_merge_s6,2026-12-23,rte_engine,sign-off,50.6,0,6.9,,,5400.4,33470
top_regions_most_neighbours,2026-12-23,rte_top,GDS,-150.9,,12.7,,,,
top_regions_cells_driven,2026-12-23,rte_top,sign-off,93.4,0,15.2,,0,4531.8,28773
top_mesh_8um,2026-12-23,rte_top,sign-off drop check,,,,,,,
closure_engine,2026-12-23,rte_engine,sign-off (make signoff from an empty build),50.6,0,6.9,,0,5400.4,33470
closure_top,2026-12-23,rte_top,sign-off (make signoff from an empty build),90.0,0,12.7,,0,4519.4,28547
closure_flat,2026-12-23,both levels,flat timing,50.6,0,6.9,,,,
release_1_0_engine,2026-12-23,rte_engine,sign-off --release,50.6,0,6.9,,0,5400.4,33470
release_1_0_top,2026-12-23,rte_top,sign-off --release,90.0,0,12.7,,0,4519.4,28547
port_budgets_func,2026-12-23,both levels,port budget check,,,,,,,
engine_floorplan_budgets,2026-12-23,rte_engine,sign-off,32.3,0,7.3,,0,5436.8,33651
top_climbs_bufx6f,2026-12-23,rte_top,sign-off,90.3,0,16.1,,0,4609.4,
top_climbs_bufx10,2026-12-23,rte_top,sign-off,62.4,0,13.5,,0,4599.6,28471
port_budgets_floorplan,2026-12-23,both levels,port budget check (188 of 192 lines),-43.6,,,,,,
budget_faults,2026-12-23,both levels,port budget check on two faults (both rejected),,,,,,,
closure_1_1_engine,2026-12-23,rte_engine,sign-off (make signoff from an empty build),32.3,0,7.3,,0,5436.8,33651
closure_1_1_top,2026-12-23,rte_top,sign-off (make signoff from an empty build),62.4,0,13.5,,0,4599.6,28471
closure_1_1_flat,2026-12-23,both levels,flat timing,32.3,0,7.3,,,,
release_1_1_engine,2026-12-23,rte_engine,sign-off --release,32.3,0,7.3,,0,5436.8,33651
release_1_1_top,2026-12-23,rte_top,sign-off --release,62.4,0,13.5,,0,4599.6,28471
top_budget_views,2026-12-23,rte_top,sign-off (flow on budget views),71.0,0,13.4,,0,4652.4,28926
port_budgets_budget_views,2026-12-23,both levels,port budget check (192 of 192 lines),95.4,,23.7,,,,
flat_budget_views,2026-12-23,both levels,flat timing,32.3,0,7.3,,,,
closure_1_2_engine,2026-12-23,rte_engine,sign-off (make signoff from an empty build),32.3,0,7.3,,0,5436.8,33651
closure_1_2_top,2026-12-23,rte_top,sign-off (make signoff from an empty build),71.0,0,13.4,,0,4652.4,28926
closure_1_2_flat,2026-12-23,both levels,flat timing,32.3,0,7.3,,,,
closure_1_2_budgets,2026-12-23,both levels,port budget check (192 of 192 lines),95.4,,23.7,,,,
release_1_2_engine,2026-12-23,rte_engine,sign-off --release,32.3,0,7.3,,0,5436.8,33651
release_1_2_top,2026-12-23,rte_top,sign-off --release,71.0,0,13.4,,0,4652.4,28926
budget_faults_budget_views,2026-12-23,both levels,port budget check on two faults (both rejected),,,,,,,
engine_spares_3rows_4flops,2026-12-24,rte_engine,GDS (layout check),32.9,0,6.5,,0,,34421
engine_spares_3rows_2flops,2026-12-24,rte_engine,GDS (layout check),35.3,0,7.9,,0,,34955
engine_spares_1row_4flops,2026-12-24,rte_engine,GDS (layout check),36.2,0,8.7,,0,,34642
engine_spares_1row_2flops,2026-12-24,rte_engine,sign-off,52.5,0,7.1,,0,5466.4,33389
closure_1_3_engine,2026-12-24,rte_engine,sign-off (make signoff from an empty build),52.5,0,7.1,,0,5466.4,33389
closure_1_3_top,2026-12-24,rte_top,sign-off (make signoff from an empty build),88.2,0,16.0,,0,4798.9,30376
metal_demo_top,2026-12-24,rte_top,sign-off --only frozen timing routing (scratch spare gate),88.0,0,16.0,,0,,30376
metal_demo_engine,2026-12-24,rte_engine,sign-off --only frozen timing routing (scratch spare gate),51.7,0,7.1,,0,,33389
metal_revision_02,2026-12-24,rte_top,sign-off (metal-only change),88.2,0,16.0,,0,4798.9,30376
closure_1_4_engine,2026-12-24,rte_engine,sign-off (make signoff from an empty build),52.5,0,7.1,,0,5466.4,33389
closure_1_4_top,2026-12-24,rte_top,sign-off of the metal-only change (make signoff from an empty build),88.2,0,16.0,,0,4798.9,30376
release_1_4_engine,2026-12-24,rte_engine,sign-off --release,52.5,0,7.1,,0,5466.4,33389
release_1_4_top,2026-12-24,rte_top,sign-off --release (metal-only change),88.2,0,16.0,,0,4798.9,30376
engine_macro_gates,2026-12-24,rte_engine,sign-off --only power (working build of bc600f4),43.8,0,8.3,,,5395.4,33962
top_macro_gates,2026-12-24,rte_top,sign-off --only power slack electrical clocks (working build of 036e84f; one climb slew 322 ps over 320),33.0,0,14.7,,,,
engine_register_gates,2026-12-24,rte_engine,sign-off --only power (working build of efca8b3),41.2,0,7.6,,,5251.4,31844
top_register_gates,2026-12-24,rte_top,sign-off --only power (working build of efca8b3),6.8,0,15.0,,,,
engine_restitch_cts_before,2026-12-24,rte_engine,clock tree (stitched at placement),29.1,0,7.0,,,5284.9,32649
engine_restitch_cts_after,2026-12-24,rte_engine,clock tree (stitched again after the tree),11.5,0,6.9,,,5197.1,31238
engine_1_5_working,2026-12-24,rte_engine,whole sign-off (working build of 43e9a0a),30.2,0,8.3,,0,5278.8,32220
top_1_5_working,2026-12-24,rte_top,whole sign-off (working build of 43e9a0a),58.8,0,16.7,,0,4893.1,30965
closure_1_5_first,2026-12-24,both,make signoff from an empty build (commit 9fa530e; power breakdown fault item failed on its log name),58.8,0,16.7,,0,4893.1,30965
closure_1_5,2026-12-24,both,make signoff with the release bars from an empty build (commit 8fe40e1; 20 of 20 items),58.8,0,16.7,,0,4893.1,30965
metal_1_6_working,2026-12-24,rte_top,metal-only change and whole sign-off of the changed top (working build of 08c7000; record rows missing then recorded),57.5,0,16.7,,0,4893.1,30965
closure_1_6,2026-12-24,both,make signoff with the release bars from an empty build: 1.5 base then 1.6 metal-only change (commit 69c0293; 25 of 25 items),57.5,0,16.7,,0,4893.1,30965
period_1111_study,2026-12-24,both (flat),sign-off timing at 1111 ps (release 1.5 base),-95.3,,,,,,
grade_1111_engine,2026-12-24,rte_engine,sign-off timing (1111 ps),13.2,,8.5,,,,33072
grade_1111_top_first,2026-12-24,rte_top,sign-off timing (1111 ps),-81.7,,14.4,,,,
grade_1111_top_reset_pin_buffer,2026-12-24,rte_top,sign-off timing (1111 ps),-48.5,,11.4,,,,
grade_1111_top_reset_line,2026-12-24,rte_top,sign-off timing (1111 ps),3.0,,10.9,,,,
closure_2_0,2026-12-25,both,make signoff with the release bars as the first run (commit e4f4d7b; 22 of 25 items; SIGNOFF PASS at both levels),16.5,0,14.4,,0,5075.7,31938
grade_1111_pins_1_6_first,2026-12-25,rte_top,sign-off timing (1111 ps),20.6,,11.7,,,,
grade_1111_pins_1_6,2026-12-25,rte_top,sign-off timing (1111 ps),3.7,,12.0,,,,
grade_1111_flow_test_ports,2026-12-25,rte_top,sign-off timing (1111 ps),28.7,,11.5,,,,
closure_2_0_release,2026-12-25,both,make signoff with the release bars from an empty build (commit 5d722b2; 25 of 25 items; SIGNOFF PASS at both levels),28.7,0,11.5,,0,4589.2,28250
open_wait_16_engine,2026-12-25,rte_engine,sign-off timing (1111 ps),20.3,,8.5,,,5330.4,32717
open_wait_16_top_first,2026-12-25,rte_top,sign-off timing (1111 ps),-0.1,,11.6,,,,
open_wait_16_top_chains_repair,2026-12-25,rte_top,sign-off timing (1111 ps),31.4,,11.6,,,4621.7,28664
open_wait_16_top_chains_from_placement,2026-12-25,rte_top,detailed route (extraction refused 37 shorts),,,,,57,,
closure_2_1_release,2026-12-25,both,make signoff with the release bars from an empty build (commit 41f789c; 27 of 27 items; SIGNOFF PASS at both levels),31.4,0,11.6,,0,4621.7,28664
