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

# each macro gets a tree buffer of its own beside its clock pins, fed from the net that feeds the nearest
# leaf buffer, so that it is clocked with the registers; on the leaf itself its two 25 fF pins took the
# leaf's slew at the registers past the 60 ps limit
set tree_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macro_pins {}
foreach iterm $::macro_clock_pins {
  dict lappend macro_pins [$iterm getInst] $iterm
}
dict for {macro pins} $macro_pins {
  lassign [[lindex $pins 0] getAvgXY] found x y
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
  set name [string map {. _} [$macro getName]]
  set buffer [odb::dbInst_create $block $tree_buffer clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  lassign [$best getLocation] best_x best_y
  $buffer setLocation [expr {($best_x + $x) / 2}] [expr {($best_y + $y) / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s on %s, beside %s" [$macro getName] [$buffer getName] [$best getName]]
}
detailed_placement

# port budgets follow the tree, so the constraints are read again before the repair
set ::clock_tree_built 1
source $::env(ENGINE_FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] macro_margin.tcl]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
