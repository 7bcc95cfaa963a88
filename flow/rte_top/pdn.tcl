# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the top's rows: rails on M1 and M2, M5 straps up and M6 straps across, as in the partition
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps over the whole die, one VSS and one VDD in every 10.8 um (twice the partitions' M6 pitch), which
# leaves 85% of the M7 tracks to the buses that climb over the partitions
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.416 -pitch 10.8 -offset 2.0

# mesh of M8 and M9 over the whole die, fed by the bumps on M9, at the widest strap that the technology allows.
# At a 10 um pitch the drop to the north-east partition, which the notch leaves without bumps to its north and
# east, was 1.96% against the top's 2%.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# cut pitches that keep the V6 and V8 arrays within the kit's spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins join the M7 straps that cross them
define_pdn_grid -name engine -macro -cells rte_engine -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078

# the technology LEF gives M8 and M9 no resistance, which the grid's drop analysis needs; the value is the one
# that sign-off takes
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
