# the chains as stitched and buffered: each must run from scan_in[i] to scan_out[i], at most 400 flops long and
# within 10% of the others, and every flop must sit in exactly one of them
read_db $::env(DB)
set block [ord::get_db_block]

# the next scan data pin or port behind a net, through buffers and inverters only; the inversions count too
proc next_hop {net port} {
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [list port $port $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [$iterm getInst] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB|CKINV)} $master]} continue
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$inversions + [regexp {^(CK)?INV} $master]}]]
        }
      }
    }
  }
  return {}
}

set failed 0
set lengths {}
array set chained {}
set chain 0
while {[set start [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set port "scan_out\[$chain\]"
  set net [$start getNet]
  set length 0
  set inversions 0
  set ended 0
  while {$net ne "NULL" && $length <= 10000} {
    set hop [next_hop $net $port]
    if {![llength $hop]} break
    lassign $hop kind object through
    incr inversions $through
    if {$kind eq "port"} {
      set ended 1
      break
    }
    if {[info exists chained([$object getName])]} {
      puts "FAIL scan: [$object getName] sits in two chains"
      incr failed
      break
    }
    set chained([$object getName]) $chain
    incr length
    incr inversions
    set net [[$object findITerm QN] getNet]
  }
  if {!$ended} {
    puts "FAIL scan: chain $chain stops after $length flops without reaching $port"
    incr failed
  }
  puts [format "chain %2d: %3d flops, %s from scan_in to scan_out" $chain $length \
    [expr {$inversions % 2 ? "inverted" : "upright"}]]
  lappend lengths $length
  incr chain
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr flops
    if {![info exists chained([$inst getName])]} {
      incr failed
      if {$failed < 10} {
        puts "FAIL scan: [$inst getName] is in no chain"
      }
    }
  }
}

# the scan enable reaches every SE pin through a tree of buffers; repair after the tree may take clock
# inverters (CKINVDC) for it too
set level [list [[$block findBTerm scan_en] getNet]]
set depth 0
set buffers 0
set enables 0
set widest 0
while {[llength $level]} {
  set next {}
  foreach net $level {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SE"} {
        incr enables
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        incr buffers
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set level $next
  incr depth
}
puts "scan enable: $enables SE pins behind $buffers buffers in $depth levels, at most $widest loads a net"
if {$enables != $flops} {
  puts "FAIL scan: scan_en reaches $enables of $flops SE pins through buffers"
  incr failed
}

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
puts [format "scan: %d chains, %d of %d flops, %d to %d flops a chain, %.1f%% apart" \
  $chain [array size chained] $flops $shortest $longest $spread]
if {$chain != 20 || $longest > 400 || $spread > 10.0} {
  puts "FAIL scan: the chains must be 20, at most 400 flops long and within 10%"
  incr failed
}
if {$failed} {
  exit 1
}
puts "PASS scan: 20 chains cover every flop"
