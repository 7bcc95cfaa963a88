# outline of rte_top from the size of the rte_engine abstract, for tclsh and the layout tools

namespace eval outline {
  variable site 0.054
  variable row 0.27

  # east-west pins of a partition sit on M4 (0.048 um) or M6 (0.064 um) tracks
  variable pin_pitch_y 0.192

  variable spine_target 12.0
  # the broadcast to both columns crosses the die in the south strip: at 15 and 20 um the global route overflowed
  variable south_target 25.0
  variable channel_target 12.0
  variable halo 1.0

  # the outline frozen with the RTL, which the derivation below must reproduce
  variable frozen [dict create engine_width 105.030 engine_height 126.090 die_width 222.048 die_height 433.890 \
    notch_x 166.536 notch_y 289.170]
}

proc outline::engine_size {lef} {
  set file [open $lef]
  set text [read $file]
  close $file
  if {![regexp {MACRO\s+rte_engine\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "outline: no SIZE of rte_engine in $lef"
  }
  list $width $height
}

proc outline::snap {value pitch mode} {
  set steps [expr {$value / $pitch}]
  switch $mode {
    up { set steps [expr {ceil($steps - 1e-6)}] }
    down { set steps [expr {floor($steps + 1e-6)}] }
    default { set steps [expr {round($steps)}] }
  }
  format %.3f [expr {$steps * $pitch}]
}

proc outline::compute {width height} {
  variable site
  variable row
  variable pin_pitch_y
  variable spine_target
  variable south_target
  variable channel_target
  variable halo
  variable frozen

  foreach key {engine_width engine_height} value [list $width $height] {
    if {abs($value - [dict get $frozen $key]) > 1e-6} {
      error "outline: the partition is $width x $height um, the frozen outline holds\
        [dict get $frozen engine_width] x [dict get $frozen engine_height] um"
    }
  }

  # rounded down, so that the spine stays within its 12 um once the east column moves onto the pin tracks
  set die_width [snap [expr {2 * $width + $spine_target}] $site down]
  set east_x [format %.3f [expr {$die_width - $width}]]
  set south_row_y [snap $south_target $pin_pitch_y nearest]
  set north_row_y [snap [expr {$south_row_y + $height + $channel_target}] $pin_pitch_y down]
  set north_top [format %.3f [expr {$north_row_y + $height}]]

  # notch of a third of the height, whose floor meets the north-east partition
  set notch_y [snap $north_top $row up]
  set die_height [snap [expr {1.5 * $notch_y}] $row up]
  set notch_x [format %.3f [expr {$die_width - [snap [expr {$die_width / 4.0}] $site nearest]}]]
  foreach key {die_width die_height notch_x notch_y} {
    if {abs([set $key] - [dict get $frozen $key]) > 1e-6} {
      error "outline: $key comes to [set $key] um, the frozen outline has [dict get $frozen $key] um"
    }
  }

  dict create \
    engine_width $width engine_height $height \
    die_width $die_width die_height $die_height \
    notch_x $notch_x notch_y $notch_y \
    spine [format %.3f [expr {$east_x - $width}]] \
    south $south_row_y \
    channel [format %.3f [expr {$north_row_y - $south_row_y - $height}]] \
    north [format %.3f [expr {$die_height - $north_top}]] \
    halo $halo \
    slots [list \
      u_engine0 [list 0.000 $south_row_y R0] \
      u_engine1 [list $east_x $south_row_y MY] \
      u_engine2 [list 0.000 $north_row_y R0] \
      u_engine3 [list $east_x $north_row_y MY]] \
    polygon [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] \
    core [list 0 $row $die_width $row $die_width $notch_y $notch_x $notch_y \
      $notch_x [format %.3f [expr {$die_height - $row}]] 0 [format %.3f [expr {$die_height - $row}]]]
}

# boxes {x1 y1 x2 y2} of the top's own regions
proc outline::regions {plan} {
  dict with plan {
    set south_strip [list 0 0 $die_width $south]
    set spine_box [list $engine_width $south [expr {$die_width - $engine_width}] [expr {$die_height - $north}]]
    set channel_y [expr {$south + $engine_height}]
    set channel_box [list 0 $channel_y $die_width [expr {$channel_y + $channel}]]
    set north_box [list 0 [expr {$die_height - $north}] $notch_x $die_height]
  }
  dict create south $south_strip spine $spine_box channel $channel_box north $north_box
}

# region beside the pin of a port: scan ports of the partitions' chains sit on the west edge beside their row
proc outline::port_region {name} {
  if {[regexp {^(cts|ack)_} $name] || $name in {clk rst_n}} {
    return south
  }
  if {[regexp {^(desc|cpl)_} $name]} {
    return north
  }
  if {$name in {scan_en test_mode}} {
    return channel
  }
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction bit]} {
    if {$bit < 40} {
      return south
    } elseif {$bit < 80} {
      return channel
    }
  }
  return ""
}

if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  set plan [outline::compute {*}[outline::engine_size [lindex $argv 1]]]
  switch [lindex $argv 0] {
    die { puts [dict get $plan polygon] }
    core { puts [dict get $plan core] }
    report {
      dict for {key value} $plan { puts "$key $value" }
      dict for {key value} [outline::regions $plan] { puts "$key $value" }
    }
  }
}
