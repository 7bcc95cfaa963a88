run,date,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),cells
engine_synthesis_given_clock,2026-12-22,rte_engine,synthesis,-425,,,,,4584.5,30881
engine_synthesis_free_period,2026-12-22,rte_engine,synthesis,0,,,,,4746.1,30035
top_synthesis_first,2026-12-22,rte_top,synthesis,0,,,,,3345.5,19426
engine_place_first,2026-12-22,rte_engine,detailed placement,34.3,0,,,,,
engine_place_checks,2026-12-22,rte_engine,detailed placement,30.4,0,,0.099,,5453.8,32604
engine_place_walker_choice,2026-12-22,rte_engine,detailed placement,21.6,0,,0.099,,5524.7,33278
