# the changed top's netlist for the equivalence check: the scan outputs go, since the RTL ties them low, and each
# spare flop that a change uses takes the name of its register in the synthesis of the patched RTL
read_db $::env(DB)
set block [ord::get_db_block]

foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

set file [open $::env(MAP)]
foreach line [split [read $file] "\n"] {
  regsub {#.*$} $line {} line
  if {[llength $line] == 0} continue
  if {[llength $line] != 2} {
    puts "map: FAIL '$line' is no pair of a register and a spare flop"
    exit 1
  }
  lassign $line register spare
  set inst [$block findInst $spare]
  if {$inst eq "NULL"} {
    puts "map: FAIL no cell $spare"
    exit 1
  }
  if {[$block findInst $register] ne "NULL"} {
    puts "map: FAIL a cell $register stands already"
    exit 1
  }
  $inst rename $register
  puts "map: $spare is $register"
}
close $file
write_verilog $::env(OUT)
