# fails on a constraint of the SDC that matches nothing
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(DB)

# every query notes what it was asked for when it finds nothing
namespace eval unmatched {
  variable queries {}
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::unmatched::$command
  proc $command {args} "
    set found \[::unmatched::$command {*}\$args\]
    if {!\[llength \$found\] && {-quiet} ni \$args} {
      lappend ::unmatched::queries \[list $command {*}\$args\]
    }
    return \$found
  "
}

read_sdc $::env(SDC)
foreach query $::unmatched::queries {
  puts "FAIL constraints: $::env(SDC): $query matches nothing"
}
if {[llength $::unmatched::queries]} {
  exit 1
}
puts "PASS constraints: every query of $::env(SDC) matches"
