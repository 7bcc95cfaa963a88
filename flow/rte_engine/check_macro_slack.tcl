# fails where a path into or out of a macro pin keeps less than 60 ps of setup slack at the slow corner
set ::env(CORNERS_READ) slow
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set required 60.0
set macros [get_cells -filter "ref_name =~ fakeregfile_*"]
set gates [get_cells -filter "ref_name =~ ICG*" {u_a.* u_b.* u_c.* u_e0.* u_e1.*}]
if {[llength $macros] != 5 || [llength $gates] != 10} {
  puts "FAIL macro_slack: [llength $macros] macros and [llength $gates] macro clock gates, not 5 and 10"
  exit 1
}
set failed 0
# the gates' enables count as macro pins, since each gate opens its macro's clock for one operation
set inputs [concat [get_pins -of_objects $macros -filter "direction == input"] \
  [get_pins -of_objects $gates -filter "name == ENA"]]
foreach {side pins} [list into $inputs \
  out_of [get_pins -of_objects $macros -filter "direction == output"]] {
  if {$side eq "into"} {
    set paths [find_timing_paths -path_delay max -to $pins -group_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay max -through $pins -group_path_count 1]
  }
  set path [lindex $paths 0]
  set slack [expr {[$path slack] * 1e12}]
  set text [format "%.1f ps %s the macros, from %s to %s" $slack [string map {_ " "} $side] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  if {$slack < $required} {
    puts "FAIL macro_slack: $text, under $required ps"
    incr failed
  } else {
    puts "PASS macro_slack: $text"
  }
}
if {$failed} {
  exit 1
}
