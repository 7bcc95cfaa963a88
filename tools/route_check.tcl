# routed_faults REPORT: the violations of laypnr's check of the whole routed layout, written to REPORT, and the
# faults of its wiring check; an empty report is a clean one, and one it cannot read fails
proc routed_faults {report} {
  detailed_route -check_only -output_drc $report
  set file [open $report]
  set text [read $file]
  close $file
  set violations [regexp -all -line {^\s*violation type:} $text]
  if {$violations == 0 && [string trim $text] ne ""} {
    puts "eco: FAIL the router's check report $report holds no violation it can read"
    exit 1
  }
  return [list $violations [check_wiring]]
}
