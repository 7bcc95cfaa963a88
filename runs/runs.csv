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
