# a change of connections alone on a routed database: the change list's pins are cut and connected, the touched
# nets are routed again, and the database must keep every cell of the base where it was

proc fail {message} {
  puts "eco: FAIL $message"
  exit 1
}

read_db $::env(DB)
set block [ord::get_db_block]
set_routing_layers -signal $::env(ECO_LAYERS)

# every cell as the base has it
proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $state
}
set base_cells [cell_state $block]

# change list: one edit a line
#   cut INST/PIN            the pin leaves its net
#   connect INST/PIN NET    a free pin joins a net
#   loads NET OTHER         every load of NET moves to OTHER
#   net NAME                a new net, for a cut that a spare cell bridges
proc find_pin {block text line} {
  if {![regexp {^(.+)/([^/]+)$} $text -> inst_name pin_name]} {
    fail "line $line: '$text' is no INST/PIN"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "line $line: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    fail "line $line: cell $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    fail "line $line: $text is a supply pin"
  }
  return $iterm
}

proc find_net {block name line} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "line $line: no net $name"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    fail "line $line: $name is a supply net"
  }
  return $net
}

proc has_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

# kept cells and nets refuse edits: each is freed for the change and kept again at its end
set freed {}
proc free_for_edit {args} {
  global freed
  foreach object $args {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend freed $object
    }
  }
}

proc join_net {iterm net line} {
  if {[$iterm getNet] ne "NULL"} {
    fail "line $line: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is still on [[$iterm getNet] getName]; cut it first"
  }
  if {[$iterm isOutputSignal] && [has_driver $net]} {
    fail "line $line: [$net getName] has a driver already"
  }
  free_for_edit [$iterm getInst] $net
  $iterm connect $net
}

set file [open $::env(CHANGES)]
set lines [split [read $file] "\n"]
close $file

# the whole list is read and its cells, pins and nets found before anything is edited
set edits {}
set number 0
foreach text $lines {
  incr number
  regsub {#.*$} $text {} text
  set words [regexp -all -inline {\S+} $text]
  if {![llength $words]} continue
  set arguments [lassign $words verb]
  switch -- $verb {
    cut { set arity 1 }
    connect - loads { set arity 2 }
    net { set arity 1 }
    add - insert - remove - delete - resize - size - swap - move - place - replace - rename {
      fail "line $number: '$verb' changes a cell, and a metal-only change connects only"
    }
    default {
      fail "line $number: unknown edit '$verb'"
    }
  }
  if {[llength $arguments] != $arity} {
    fail "line $number: $verb takes $arity names, not [llength $arguments]"
  }
  lappend edits [list $number $verb {*}$arguments]
}
if {![llength $edits]} {
  fail "the change list $::env(CHANGES) holds no edit"
}
set created {}
foreach edit $edits {
  set arguments [lassign $edit number verb]
  switch -- $verb {
    cut { find_pin $block [lindex $arguments 0] $number }
    connect {
      find_pin $block [lindex $arguments 0] $number
      if {[string first / [lindex $arguments 1]] >= 0} {
        find_pin $block [lindex $arguments 1] $number
      } elseif {[lindex $arguments 1] ni $created} {
        find_net $block [lindex $arguments 1] $number
      }
    }
    loads {
      foreach name $arguments {
        if {$name ni $created} {
          find_net $block $name $number
        }
      }
    }
    net {
      if {[$block findNet [lindex $arguments 0]] ne "NULL" || [lindex $arguments 0] in $created} {
        fail "line $number: net [lindex $arguments 0] exists"
      }
      lappend created [lindex $arguments 0]
    }
  }
}

global_route -start_incremental

# a connection names its net, or a pin whose net it joins
set touched {}
foreach edit $edits {
  set arguments [lassign $edit number verb]
  switch -- $verb {
    cut {
      set iterm [find_pin $block [lindex $arguments 0] $number]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fail "line $number: [lindex $arguments 0] is on no net"
      }
      dict set touched [$net getName] 1
      free_for_edit [$iterm getInst] $net
      $iterm disconnect
    }
    connect {
      set iterm [find_pin $block [lindex $arguments 0] $number]
      if {[string first / [lindex $arguments 1]] >= 0} {
        set net [[find_pin $block [lindex $arguments 1] $number] getNet]
        if {$net eq "NULL"} {
          fail "line $number: [lindex $arguments 1] is on no net"
        }
      } else {
        set net [find_net $block [lindex $arguments 1] $number]
      }
      join_net $iterm $net $number
      dict set touched [$net getName] 1
    }
    loads {
      set from [find_net $block [lindex $arguments 0] $number]
      set to [find_net $block [lindex $arguments 1] $number]
      if {[llength [$from getBTerms]]} {
        fail "line $number: [lindex $arguments 0] reaches a port, whose pin a change of cells' connections can't move"
      }
      set moved 0
      foreach iterm [$from getITerms] {
        if {![$iterm isInputSignal]} continue
        free_for_edit [$iterm getInst] $from
        $iterm disconnect
        join_net $iterm $to $number
        incr moved
      }
      if {$moved == 0} {
        fail "line $number: [lindex $arguments 0] has no loads to move"
      }
      dict set touched [$from getName] 1
      dict set touched [$to getName] 1
    }
    net {
      odb::dbNet_create $block [lindex $arguments 0]
      dict set touched [lindex $arguments 0] 1
    }
  }
}
foreach object $freed {
  $object setDoNotTouch 1
}

# a net that the edits leave without a driver or without a load would be an open in the metal
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  if {![has_driver $net] && $loads} {
    fail "net $name has loads and no driver"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental
detailed_route -or_seed 1 -output_drc $::env(OUT).drc.rpt -verbose 0 \
  -bottom_routing_layer [lindex [split $::env(ECO_LAYERS) -] 0] -top_routing_layer [lindex [split $::env(ECO_LAYERS) -] 1]

# the router's own check of the whole layout and of its wiring, from the tool's folder
source $::env(ROUTE_CHECK)
lassign [routed_faults $::env(OUT).check.rpt] violations opens

# the cells must stand as in the base, master, place and status
set changed 0
set after [cell_state $block]
foreach name [lsort [dict keys $base_cells]] {
  if {![dict exists $after $name]} {
    puts "eco: cell $name removed"
    incr changed
  } elseif {[dict get $after $name] ne [dict get $base_cells $name]} {
    puts "eco: cell $name changed from [dict get $base_cells $name] to [dict get $after $name]"
    incr changed
  }
}
foreach name [dict keys $after] {
  if {![dict exists $base_cells $name]} {
    puts "eco: cell $name added"
    incr changed
  }
}

puts [format "eco: %d edits, %d nets touched, %d cells changed, %s routing violations, %s wiring faults" \
  [llength $edits] [dict size $touched] $changed $violations $opens]
if {$changed} {
  fail "$changed cells differ from the base"
}
if {$violations ne "0" || $opens ne "0"} {
  fail "routing left $violations violations and $opens wiring faults"
}

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
puts "eco: PASS"
