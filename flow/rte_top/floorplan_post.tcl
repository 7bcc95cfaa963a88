# the partition flow's scan swap serves the top's flops as it is
source [file join [file dirname [info script]] .. rte_engine scan_swap.tcl]

# port buffers come before the fences, so that each joins the region of the logic behind it; later steps
# must neither remove nor move them
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

source [file join [file dirname [info script]] crossing.tcl]
source [file join [file dirname [info script]] regions.tcl]
