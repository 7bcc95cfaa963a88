# fails on an endpoint that the SDC leaves unconstrained
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(DB)
read_sdc $::env(SDC)

set report $::env(OUT)
check_setup -verbose -unconstrained_endpoints > $report
set text [string trim [read [set channel [open $report]]]]
close $channel
if {$text ne ""} {
  puts $text
  puts "FAIL endpoints: $::env(SDC) leaves endpoints unconstrained"
  exit 1
}
puts "PASS endpoints: every endpoint is constrained under $::env(SDC)"
