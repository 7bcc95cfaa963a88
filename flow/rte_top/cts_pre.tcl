# the tree is routed on M5, which has a third of the resistance that the platform assumes for clock wires
set_wire_rc -clock -layer M5

# the partitions' clock pins leave the clock net while the tree is built, so that the tree serves the top's
# registers alone and later repairs of it leave the partitions' clock where it was. The post-tree hook gives
# the pins a trunk of their own up the spine.
set ::partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "rte_engine"} continue
  set iterm [$inst findITerm clk]
  lappend ::partition_clock_pins $iterm
  $iterm disconnect
}
puts "clock tree: [llength $::partition_clock_pins] partition clock pins held off the tree"
