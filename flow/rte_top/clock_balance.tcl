namespace eval clock_balance {}

# a new buffer at (x, y) in dbu, driven by net, and its output net. The net must not take the buffer's name,
# which the netlist written for sign-off can't keep for both.
proc clock_balance::add_buffer {master name net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_output]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setDoNotTouch 1
  return $output
}

# a buffer between the net of the pins and the pins
proc clock_balance::insert_before {master name pins x y} {
  set net [[lindex $pins 0] getNet]
  set output [add_buffer $master $name $net $x $y]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $output
  }
}

# a buffer between the clock port, or the delay before it, and the root of the top's own tree, which leaves the
# trunk where it is
proc clock_balance::delay_tree {master port_net name x y} {
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clock_trunk_foot"} {
      lappend loads $iterm
    }
  }
  set output [add_buffer $master $name $port_net $x $y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

# arrival of the rising clock edge at a pin at one corner, midway between early and late, in ps
proc clock_balance::arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no arrival of clk at $pin: $text"
  }
  expr {($early + $late) / 2.0}
}

# insertion delay of the partition's clock pin in its timing view at a clock slew of slew ps, midway between its
# shortest and longest clock tree path
proc clock_balance::view_insertion {library {slew 10.0}} {
  set file [open $library]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "no clk pin in $library"
  }
  set paths {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path;" $text $start]
    set group [string range $text $at [expr {$at + 400}]]
    if {$at < 0 || ![regexp {cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $group -> template values]} {
      error "no ${kind}_clock_tree_path on clk in $library"
    }
    set values [split $values ,]
    set slews [list 0.0]
    if {$template ne "scalar"} {
      set pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"\)} $template]
      regexp $pattern $text -> slews
      set slews [split $slews ,]
    }
    lappend paths [interpolate $slews $values $slew]
  }
  expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}
}

proc clock_balance::interpolate {points values at} {
  if {[llength $points] == 1 || $at <= [lindex $points 0]} {
    return [lindex $values 0]
  }
  for {set index 1} {$index < [llength $points]} {incr index} {
    set low [lindex $points [expr {$index - 1}]]
    set high [lindex $points $index]
    if {$at <= $high || $index == [llength $points] - 1} {
      set share [expr {($at - $low) / ($high - $low)}]
      set first [lindex $values [expr {$index - 1}]]
      return [expr {$first + $share * ([lindex $values $index] - $first)}]
    }
  }
}
