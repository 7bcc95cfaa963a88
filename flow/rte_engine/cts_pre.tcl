# clock wires are priced on M5, which has a third of the resistance that the platform assumes for them
set_wire_rc -clock -layer M5

# the macros' clock pins leave the clock net while the tree is built, so that the builder does not give them
# a tree of their own; the post-tree hook hangs them on the register tree
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend ::macro_clock_pins $iterm
    $iterm disconnect
  }
}
puts "clock tree: [llength $::macro_clock_pins] macro clock pins held off the tree"
