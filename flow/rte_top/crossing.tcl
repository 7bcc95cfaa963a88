# buses that cross a partition row on M7 get a cell of the top at the foot of each climb. Left to the router,
# a bit for all four partitions climbs over one south partition and crosses the channel to the other column,
# which overfills the channel near the spine, so each bit gets one driver in the south strip under each column
# that it reaches. Each output of the south row gets a repeater in the channel, which drives the climb over the
# north row in place of the partition's own output, and a receiver at the foot of the north region, which drives
# the logic there. The climbs are kept from repair, since a repeater on them could only stand in the spine.
source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set engine [$db findMaster rte_engine]
set plan [outline::compute \
  [expr {double([$engine getWidth]) / $dbu}] \
  [expr {double([$engine getHeight]) / $dbu}]]
set edge [expr {round(1.0 * $dbu)}]
set height [$engine getHeight]

# the wire of a climb, 30 to 48 fF over a partition and the channel on dense M7, sets the driver's load more
# than the partition pin does: with BUFx6f one climb read 323 ps of slew at the far end in sign-off's extraction,
# against a limit of 320 ps and 260 ps in the flow's own, so climbs get BUFx10; a partition pin over 6 fF needs
# the stronger driver still. A receiver drives only the logic at the foot of the north region.
set driver_cell [$db findMaster BUFx10_ASAP7_75t_R]
set receiver_cell [$db findMaster BUFx6f_ASAP7_75t_R]
set strong_cell [$db findMaster BUFx12f_ASAP7_75t_R]
set strong_load 6.0

# column and row of each partition, from its slot
set column {}
set row {}
dict for {name slot} [dict get $plan slots] {
  dict set column $name [expr {[lindex $slot 2] eq "R0" ? "west" : "east"}]
  dict set row $name [expr {[lindex $slot 1] == [dict get $plan south] ? "south" : "north"}]
}

# the pins of a net on the partitions' south edges, by column, or nothing if it has others
proc south_pins {net engine edge column} {
  set pins {west {} east {}}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getMaster] ne $engine} continue
    if {[[[$iterm getMTerm] getBBox] yMin] >= $edge} {
      return {}
    }
    dict lappend pins [dict get $column [$inst getName]] $iterm
  }
  return $pins
}

proc pin_load {iterms} {
  set load 0.0
  foreach iterm $iterms {
    # the slow corner's view is read first
    set pin [lindex [get_lib_pins */rte_engine/[[$iterm getMTerm] getName]] 0]
    set load [expr {$load + [get_property $pin capacitance]}]
  }
  return $load
}

set drivers 0
set repeaters 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set name [$net getName]

  # inputs on the south edges: a driver for each column
  set pins [south_pins $net $engine $edge $column]
  if {[llength $pins] && [llength [concat {*}[dict values $pins]]]} {
    foreach side {west east} {
      set loads [dict get $pins $side]
      if {![llength $loads]} continue
      set cell [expr {[pin_load $loads] > $strong_load ? $strong_cell : $driver_cell}]
      set driver [odb::dbInst_create $block $cell "${name}_${side}_driver"]
      set branch [odb::dbNet_create $block "${name}_${side}"]
      [$driver findITerm A] connect $net
      [$driver findITerm Y] connect $branch
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $branch
      }
      $driver setDoNotTouch 1
      $branch setDoNotTouch 1
      incr drivers
    }
    continue
  }

  # outputs on the south row's north edges: a repeater in the channel, the climb, and a receiver
  set source ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getMaster] eq $engine && [$iterm isOutputSignal]
        && [dict get $row [$inst getName]] eq "south" && [[[$iterm getMTerm] getBBox] yMax] > $height - $edge} {
      set source $iterm
    }
  }
  # a partition output that the top does not read, such as the low tag bits that it replaces, needs neither
  if {$source eq "" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set repeater [odb::dbInst_create $block $driver_cell "${name}_repeater"]
  set receiver [odb::dbInst_create $block $receiver_cell "${name}_receiver"]
  set stub [odb::dbNet_create $block "${name}_stub"]
  set climb [odb::dbNet_create $block "${name}_climb"]
  $source disconnect
  $source connect $stub
  [$repeater findITerm A] connect $stub
  [$repeater findITerm Y] connect $climb
  [$receiver findITerm A] connect $climb
  [$receiver findITerm Y] connect $net
  $repeater setDoNotTouch 1
  $receiver setDoNotTouch 1
  $climb setDoNotTouch 1
  incr repeaters
}
puts "crossing: $drivers column drivers in the south strip, $repeaters repeaters in the channel and receivers\
  in the north region"
