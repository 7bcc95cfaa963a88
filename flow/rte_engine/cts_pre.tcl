# clock wires are priced on M5, which has a third of the resistance that the platform assumes for them
set_wire_rc -clock -layer M5

# the macros' clock gates leave the clock net while the tree is built, so that the builder does not give them
# a tree of their own; the post-tree hook hangs them on the register tree
set ::macro_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set net [[$inst findITerm $pin] getNet]
    set gate {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} {
      error "clock tree: [$inst getName]/$pin is not driven by a clock gate"
    }
    lappend ::macro_gates [list $gate $inst $pin]
    [$gate findITerm CLK] disconnect
  }
}
puts "clock tree: [llength $::macro_gates] macro clock gates held off the tree"
