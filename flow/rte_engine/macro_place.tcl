# two back-to-back columns a third of the width in from the west edge: E0, E1 and A to the east with their
# pins facing the decode lanes and the walker, C and B to the west with their pins facing the merge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# the one macro of a master whose instance path holds a given level
proc find_macro {master level} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {$level in [split [$inst getName] ./]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro placement: [llength $found] instances of $master under $level"
  }
  return [lindex $found 0]
}

set e0 [find_macro fakeregfile_128x64 u_e0]
set e1 [find_macro fakeregfile_128x64 u_e1]
set a [find_macro fakeregfile_64x64 u_a]
set c [find_macro fakeregfile_128x64 u_c]
set b [find_macro fakeregfile_64x64 u_b]

proc height {inst} {
  return [[$inst getMaster] getHeight]
}

# y on a multiple of the M4 pitch, so that the macros' M4 pins sit on tracks
set site [expr {round(0.054 * $dbu)}]
set m4_pitch [expr {round(0.048 * $dbu)}]
set core_west [$core xMin]
set core_south [$core yMin]
set core_width [$core dx]
set core_height [$core dy]

set west_column [expr {$core_west + round(($core_width / 3.0) / $site) * $site}]

# each pin column lies midway between two M5 tracks: with a track right over the pins the router drops vias
# onto them, and their M4 enclosures break the end-of-line rules against the macros' own M4 supply rails
set m5_pitch [expr {round(0.048 * $dbu)}]
set m5_offset [expr {round(0.012 * $dbu)}]
set pin_centre [expr {round(0.012 * $dbu)}]
proc between_tracks {pin_x pitch offset} {
  return [expr {($offset + $pitch / 2 - $pin_x) % $pitch}]
}
incr west_column [between_tracks [expr {$west_column + $pin_centre}] $m5_pitch $m5_offset]
set east_column [expr {$west_column + [[$c getMaster] getWidth]}]
set east_pins [expr {$east_column + [[$e0 getMaster] getWidth] - $pin_centre}]
set gap [between_tracks $east_pins $m5_pitch $m5_offset]

# the gap between the columns must also clear the 0.018 um spacing of the macros' M1 to M3 obstructions
if {$gap < round(0.018 * $dbu)} {
  incr gap $m5_pitch
}
incr east_column $gap

# both columns centred on the core, E0 and C at the south where the flits and acknowledgments enter
proc stack {insts x orient core_south core_height m4_pitch} {
  set total 0
  foreach inst $insts {
    incr total [height $inst]
  }
  set y [expr {$core_south + ($core_height - $total) / 2}]
  set y [expr {($y / $m4_pitch) * $m4_pitch}]
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $x $y
    # FIRM rather than FIXED, which the database refuses here; no placer moves either
    $inst setPlacementStatus FIRM
    incr y [height $inst]
  }
}
stack [list $e0 $e1 $a] $east_column MY $core_south $core_height $m4_pitch
stack [list $c $b] $west_column R0 $core_south $core_height $m4_pitch

foreach inst [list $e0 $e1 $a $c $b] {
  set box [$inst getBBox]
  puts [format "macro placement: %s %s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
