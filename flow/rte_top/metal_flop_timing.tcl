# timing of the spare flops that a metal-only change uses, in one mode at one corner, on the parasitics of the
# changed top's sign-off run: the paths into and out of each flop, and the clock arrivals at the flop and at the
# registers that launch into it and capture from it, each midway between its early and late arrival
proc fail {message} {
  puts "flop: FAIL $message"
  exit 1
}

set corner $::env(CORNER)
set suffix [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_2*.lib*]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty [dict get [list slow $::env(ENGINE_LIB) fast $::env(ENGINE_LIB_FAST)] $corner]
read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 1 [get_pins $pin]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no arrival of clk at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

proc clock_pin {pin} {
  set inst [get_full_name [get_cells -of_objects [get_pins $pin]]]
  return $inst/CLK
}

set file [open $::env(MAP)]
set flops {}
foreach line [split [read $file] "\n"] {
  regsub {#.*$} $line {} line
  if {[llength $line] == 2} {
    lappend flops [lindex $line 1]
  }
}
close $file
if {![llength $flops]} {
  fail "the map names no spare flop"
}

set mode [file rootname [file tail $::env(SDC)]]
foreach flop $flops {
  if {[llength [get_cells -quiet $flop]] != 1} {
    fail "no cell $flop"
  }
  # the leaf net must come from the clock port through buffers and inverters alone, never a clock gate
  set net [[[[ord::get_db_block] findInst $flop] findITerm CLK] getNet]
  set chain {}
  while {![llength [$net getBTerms]]} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      fail "[$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      fail "$flop is clocked through [$driver getName] ($master)"
    }
    lappend chain $master
    set net [[$driver findITerm A] getNet]
  }
  puts [format "flop %s: clock from port %s through %d buffers and inverters (%s)" $flop \
    [[lindex [$net getBTerms] 0] getName] [llength $chain] [join $chain " "]]
  puts [format "flop %s %s %s: clock net %s, arrival %.1f ps" $flop $mode $suffix \
    [get_full_name [get_nets -of_objects [get_pins $flop/CLK]]] [arrival $flop/CLK]]

  foreach {kind delay} {setup max hold min} {
    set into [find_timing_paths -to $flop/D -path_delay $delay -group_path_count 1]
    set out [find_timing_paths -from $flop/CLK -path_delay $delay -group_path_count 1]
    if {![llength $into] || ![llength $out]} {
      fail "$flop has no $kind path in or out in $mode at $suffix"
    }
    foreach path [list {*}$into {*}$out] direction {into out} {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set launch [arrival [clock_pin $start]]
      set capture [arrival [clock_pin $end]]
      puts [format "flop %s %s %s %s %s: slack %.1f ps, from %s (clock %.1f ps) to %s (clock %.1f ps), skew %.1f ps" \
        $flop $mode $suffix $kind $direction [expr {[get_property $path slack] * 1.0}] $start $launch $end $capture \
        [expr {$capture - $launch}]]
    }
  }
  report_checks -to $flop/D -path_delay min_max -digits 1
  report_checks -from $flop/CLK -path_delay min_max -digits 1
}
