# the partition's abstract and netlist for the top
read_db $::env(DB)
write_abstract_lef -bloat_occupied_layers $::env(OUT).lef
write_verilog -remove_cells [list TAPCELL* FILLER* DECAP*] $::env(OUT).v
