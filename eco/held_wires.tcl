# HELD WIRES
# The detailed router takes a net whose first wire path is FIXED as fixed: it routes round it and never rips it
# up. The ECO marks the clock nets that it does not touch so, and gives each its exact base wire back after the
# route.
#   hold_wires nets     saves each net's wire and re-encodes it as FIXED; returns the saved copies by net
#   release_wires held  gives each net its saved wire back, entry for entry, and checks that it is the base's

proc wire_entries {wire} {
  set entries {}
  for {set i 0} {$i < [$wire count]} {incr i} { lappend entries [$wire getOpcode $i] [$wire getData $i] }
  return $entries
}

# The wire's operations in order. A RECT's offsets cannot be read from Tcl, so it is named without them.
proc wire_operations {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set operations {}
  while {1} {
    set op [$decoder next]
    switch $op {
      0 { lappend operations [list path [$decoder getLayer]] }
      4 { lappend operations [list point {*}[$decoder getPoint]] }
      5 { lappend operations [list point_ext {*}[$decoder getPoint_ext]] }
      6 { lappend operations [list via [$decoder getVia]] }
      7 { lappend operations [list tech_via [$decoder getTechVia]] }
      8 { lappend operations [list rect] }
      12 { break }
      default { utl::error FLW 140 "wire operation $op on [$net getName] is not re-encoded" }
    }
  }
  return $operations
}

proc encode_wire {net operations type} {
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  foreach operation $operations {
    set args [lrange $operation 1 end]
    switch [lindex $operation 0] {
      path { $encoder newPath {*}$args $type }
      point { $encoder addPoint {*}$args }
      point_ext { $encoder addPoint {*}$args }
      via { $encoder addVia {*}$args }
      tech_via { $encoder addTechVia {*}$args }
      default { utl::error FLW 141 "wire operation [lindex $operation 0] on [$net getName] is not re-encoded" }
    }
  }
  $encoder end
}

proc hold_wires {nets} {
  set block [ord::get_db_block]
  set held [dict create]
  foreach net $nets {
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    dict set held $net [list $copy [wire_entries [$net getWire]]]
    set operations [wire_operations $net]
    if {[lsearch -index 0 $operations rect] < 0} {
      encode_wire $net $operations FIXED
    } else {
      # A wire with patches keeps them: its first path, up to the next path or patch, is written again as FIXED
      # ahead of the whole wire.
      set end [llength $operations]
      for {set i 1} {$i < [llength $operations]} {incr i} {
        if {[lindex $operations $i 0] in {path rect}} { set end $i; break }
      }
      encode_wire $net [lrange $operations 0 [expr {$end - 1}]] FIXED
      [$net getWire] append $copy
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    $decoder next
    if {[$decoder getWireType] ne "FIXED"} { utl::error FLW 142 "[$net getName]: the held wire reads [$decoder getWireType]" }
  }
  return $held
}

proc release_wires {held} {
  set differ 0
  dict for {net saved} $held {
    lassign $saved copy entries
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set wire [odb::dbWire_create $net]
    $wire append $copy
    odb::dbWire_destroy $copy
    if {[wire_entries $wire] ne $entries} { incr differ }
  }
  if {$differ} { utl::error FLW 143 "$differ held wires differ from the base after their release" }
  return [dict size $held]
}

# Clock nets whose wires pass within the margin of a changed cell, on any layer, and the rest. A held wire over
# a resized or new cell can meet its pins, and the router, which checks no fixed shape against another, leaves
# that short in place (run 076's first flight: four shorts on vias and met1 over resized cells). Such a net keeps
# its wire unfixed, and the router may mend it. Returns {held released}.
proc clock_nets_clear_of {nets cells margin} {
  set bin 20000
  set boxes [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend boxes $bx,$by [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set held {}
  set released {}
  foreach net $nets {
    set near 0
    set last {}
    foreach operation [wire_operations $net] {
      switch [lindex $operation 0] {
        path { set last {} }
        point - point_ext {
          set here [lrange $operation 1 2]
          if {$last eq ""} { set last $here }
          lassign $last ax ay
          lassign $here bx by
          set sx0 [expr {min($ax, $bx)}]
          set sx1 [expr {max($ax, $bx)}]
          set sy0 [expr {min($ay, $by)}]
          set sy1 [expr {max($ay, $by)}]
          for {set gx [expr {$sx0 / $bin}]} {$gx <= $sx1 / $bin && !$near} {incr gx} {
            for {set gy [expr {$sy0 / $bin}]} {$gy <= $sy1 / $bin && !$near} {incr gy} {
              if {![dict exists $boxes $gx,$gy]} continue
              foreach box [dict get $boxes $gx,$gy] {
                lassign $box x0 y0 x1 y1
                if {$sx0 <= $x1 && $sx1 >= $x0 && $sy0 <= $y1 && $sy1 >= $y0} { set near 1; break }
              }
            }
          }
          set last $here
        }
      }
      if {$near} break
    }
    if {$near} { lappend released $net } else { lappend held $net }
  }
  return [list $held $released]
}
