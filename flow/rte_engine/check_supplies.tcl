# fails on an unconnected supply: a cell or macro supply pin off VDD or VSS, or a part of either grid that
# does not reach the partition's supply pins
read_db $::env(DB)
set block [ord::get_db_block]
set failed 0

set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      if {$open < 10} {
        puts "FAIL supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      }
      incr open
    }
  }
}
if {$open} {
  puts "FAIL supplies: $open supply pins are not connected"
  incr failed
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(OUT).$net.rpt} message]} {
    puts "FAIL supplies: $net grid is not whole: $message"
    incr failed
  }
}

if {$failed} {
  exit 1
}
puts "PASS supplies: every supply pin is on VDD or VSS, and both grids are whole"
