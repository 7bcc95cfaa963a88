set block [ord::get_db_block]

# a net of the register tree without a clock gate between it and the clock port
proc ungated {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq ""} {
      return 0
    }
  }
}

# leaf nets: driven by a tree buffer and clocking flops
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves $net]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      if {[ungated $net]} {
        dict set leaves $net [$iterm getInst]
      }
    }
  }
}

# each macro clock gate is placed beside its macro pin and fed from the net that feeds the nearest leaf buffer,
# so that the macro is clocked with the registers; it is sized up, since its output drives the 25 fF pin alone
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach entry $::macro_gates {
  lassign $entry gate macro pin
  lassign [[$macro findITerm $pin] getAvgXY] found x y
  set best {}
  set best_distance {}
  dict for {net driver} $leaves {
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  $gate swapMaster $gate_master
  [$gate findITerm CLK] connect [[$best findITerm A] getNet]
  $gate setLocation [expr {int($x)}] [expr {int($y)}]
  $gate setPlacementStatus PLACED
  puts [format "clock tree: %s/%s on %s, fed beside %s" [$macro getName] $pin [$gate getName] [$best getName]]
}
detailed_placement

source [file join [file dirname [info script]] scan_restitch.tcl]

# port budgets follow the tree, so the constraints are read again before the repair
set ::clock_tree_built 1
source $::env(ENGINE_FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] macro_margin.tcl]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
