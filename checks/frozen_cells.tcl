source checks/common.tcl

proc wire_entries {wire} {
  set entries {}
  for {set i 0} {$i < [$wire count]} {incr i} { lappend entries [$wire getOpcode $i] [$wire getData $i] }
  return $entries
}

run_check frozen_cells 0 {
  set block [open_block CHECKS_ODB]
  set base [open_block CHECKS_BASE]

  # FROZEN IN THE BASE
  # The macros and both refill stages keep their cell, place and orientation, and the clock nets their wires.
  set frozen {}
  foreach inst [$base getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend frozen $inst }
  }
  set macros [llength $frozen]
  foreach name {refill_north refill_south} {
    set group [$base findGroup $name]
    if {$group eq "NULL"} { error "no group $name in $::env(CHECKS_BASE)" }
    lappend frozen {*}[$group getInsts]
  }
  if {$macros != 6 || [llength $frozen] != 6 + 288} {
    error "expected 6 macros and 288 refill flops in the base, found $macros and [expr {[llength $frozen] - $macros}]"
  }

  # COMPARISON
  set changed {}
  foreach inst $frozen {
    set name [$inst getName]
    set now [$block findInst $name]
    if {$now eq "NULL"} {
      lappend changed "$name removed"
      continue
    }
    set was [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set is [list [[$now getMaster] getName] {*}[$now getLocation] [$now getOrient]]
    if {$was ne $is} { lappend changed "$name was $was, is $is" }
  }
  foreach line [lrange $changed 0 9] { puts "frozen_cells: $line" }
  puts "frozen_cells: [llength $changed] of [llength $frozen] macros and refill flops differ from the base"

  # CLOCK WIRES
  # Each routed clock net of the base keeps its wire in the flight, entry by entry.
  set wires 0
  set rewired {}
  foreach net [$base getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    incr wires
    set now [$block findNet [$net getName]]
    if {$now eq "NULL" || [$now getWire] eq "NULL"} {
      lappend rewired "[$net getName] has no wire"
    } elseif {[wire_entries [$net getWire]] ne [wire_entries [$now getWire]]} {
      lappend rewired "[$net getName] was routed again"
    }
  }
  if {$wires == 0} { error "no routed clock net in $::env(CHECKS_BASE)" }
  foreach line [lrange $rewired 0 9] { puts "frozen_cells: $line" }
  puts "frozen_cells: [llength $rewired] of $wires clock wires differ from the base"
  set differ [expr {[llength $changed] + [llength $rewired]}]
  finish frozen_cells [expr {$differ == 0}] $differ 0 \
    [dict create compared [llength $frozen] changed [llength $changed] clock_wires $wires clock_wires_changed [llength $rewired]]
}

