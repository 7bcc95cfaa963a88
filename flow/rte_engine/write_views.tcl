# DEF and netlist of a saved stage, for pictures, early sign-off and the equivalence check
read_db $::env(DB)
write_def $::env(OUT).def
write_verilog $::env(OUT).v

# the scan outputs have no counterpart in the RTL, which ties them low: the equivalence check compares a copy
# without them
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(OUT).no_scan_out.v
