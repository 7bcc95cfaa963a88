set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
source [file join [file dirname [info script]] libraries.tcl]
read_lef $::env(ENGINE_LEF)
read_db $::env(TOP_RESULTS)/3_6_place_repair_timing.odb
read_sdc $::env(TOP_RESULTS)/3_place.sdc
source $platform/setRC.tcl

# global route of the placed top with the flow's layers and capacity margins
set reports $::env(TOP_REPORTS)
source [file join [file dirname [info script]] fastroute.tcl]
file delete $reports/congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt

# nets and tracks across cuts through the spine, the channel and the south strip
source [file join [file dirname [info script]] outline.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set engine [[ord::get_db] findMaster rte_engine]
set plan [outline::compute [expr {double([$engine getWidth]) / $dbu}] [expr {double([$engine getHeight]) / $dbu}]]
set boxes [outline::regions $plan]
lassign [dict get $boxes spine] spine_x1 spine_y1 spine_x2 spine_y2
lassign [dict get $boxes channel] channel_x1 channel_y1 channel_x2 channel_y2
lassign [dict get $boxes south] south_x1 south_y1 south_x2 south_y2

# name {direction position span_low span_high}; a cut across the spine counts vertical wires
set south_row_middle [expr {$spine_y1 + [dict get $plan engine_height] / 2.0}]
set north_row_middle [expr {$channel_y2 + [dict get $plan engine_height] / 2.0}]
set cuts [list \
  spine_south_row [list y $south_row_middle $spine_x1 $spine_x2] \
  spine_north_row [list y $north_row_middle $spine_x1 $spine_x2] \
  channel_middle [list x [expr {($spine_x1 + $spine_x2) / 2.0}] $channel_y1 $channel_y2] \
  south_middle [list x [expr {($spine_x1 + $spine_x2) / 2.0}] $south_y1 $south_y2] \
  over_south_row [list y $south_row_middle $south_x1 $south_x2] \
  over_north_row [list y $north_row_middle 0 [dict get $plan notch_x]]]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

foreach {name cut} $cuts {
  lassign $cut axis position low high
  set at [um $position]
  set from [um $low]
  set to [um $high]
  foreach layer {M2 M3 M4 M5 M6 M7} {
    set crossing($name,$layer) {}
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      if {$axis eq "y"} {
        set across [expr {[$box yMin] < $at && [$box yMax] > $at}]
        set inside [expr {[$box xMax] > $from && [$box xMin] < $to}]
      } else {
        set across [expr {[$box xMin] < $at && [$box xMax] > $at}]
        set inside [expr {[$box yMax] > $from && [$box yMin] < $to}]
      }
      if {$across && $inside && [info exists crossing($name,$layer)]} {
        lappend crossing($name,$layer) [$net getName]
      }
    }
  }
  set total {}
  set line [format "cut %-16s" $name]
  foreach layer {M2 M3 M4 M5 M6 M7} {
    set nets [lsort -unique $crossing($name,$layer)]
    set total [concat $total $nets]
    set tech_layer [$tech findLayer $layer]
    set pitch [expr {double([$tech_layer getPitch]) / $dbu}]
    set runs_across [expr {($axis eq "y") == ([$tech_layer getDirection] eq "VERTICAL")}]
    set tracks [expr {$runs_across ? int(($high - $low) / $pitch) : 0}]
    append line [format "  %s %4d/%-5d" $layer [llength $nets] $tracks]
  }
  puts "$line  nets [llength [lsort -unique $total]]"
}

# overflow of the global route by region, from the congestion report, which the router writes only where
# some gcell overflows
set text ""
if {[file exists $reports/congestion.rpt]} {
  set file [open $reports/congestion.rpt]
  set text [read $file]
  close $file
}
foreach place {south spine channel north partitions} {
  foreach direction {Horizontal Vertical} {
    set overflow($place,$direction) 0
  }
}
foreach line [split $text "\n"] {
  if {[regexp {violation type: (\w+) congestion} $line -> direction]} continue
  if {[regexp {congestion:(\d+)} $line -> amount]} continue
  if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x1 y1 x2 y2]} continue
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set place partitions
  foreach name {south spine channel north} {
    lassign [dict get $boxes $name] bx1 by1 bx2 by2
    if {$x >= $bx1 && $x < $bx2 && $y >= $by1 && $y < $by2} {
      set place $name
      break
    }
  }
  incr overflow($place,$direction) $amount
}
foreach place {south spine channel north partitions} {
  puts [format "overflow %-10s horizontal %6d  vertical %6d" $place $overflow($place,Horizontal) $overflow($place,Vertical)]
}
