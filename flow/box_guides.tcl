# BOX GUIDES
# A net that the global route leaves through a macro, such as one that it takes from a crowded stripe through an
# SRAM to the die's edge and back, gets in place of its guides above li1 one box over its pins on each routing
# layer, when that box clears every macro; the detailed router then finds its way inside the box. Run 067 tried
# this on one such net: the router's first two iterations routed it clean of the macro, with one short to a
# neighbour in the stripe, as elsewhere in a crowded area. Needs flow/detours.tcl.
#   box_guides_through_macros depth   such nets' guides replaced, returns how many
proc box_guides_through_macros {depth_um} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set spans [macro_spans]
  set boxed 0
  foreach net [guides_in_macros $depth_um] {
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    foreach g [$net getGuides] {
      if {![$g isConnectedToTerm]} continue
      set b [$g getBox]
      set x0 [expr {min($x0, [$b xMin])}]; set y0 [expr {min($y0, [$b yMin])}]
      set x1 [expr {max($x1, [$b xMax])}]; set y1 [expr {max($y1, [$b yMax])}]
    }
    set clear 1
    foreach span $spans {
      lassign $span name mx0 my0 mx1 my1
      if {$x1 > $mx0 && $x0 < $mx1 && $y1 > $my0 && $y0 < $my1} { set clear 0 }
    }
    if {!$clear} { utl::warn FLW 96 "[$net getName]: its pins' box meets a macro, guides kept"; continue }
    foreach g [$net getGuides] {
      if {[[$g getLayer] getName] eq "li1"} continue
      odb::dbGuide_destroy $g
    }
    set below [$tech findLayer li1]
    foreach name {met1 met2 met3 met4} {
      set layer [$tech findLayer $name]
      odb::dbGuide_create $net $layer $below [odb::new_Rect [expr {int($x0)}] [expr {int($y0)}] [expr {int($x1)}] [expr {int($y1)}]] 0
      set below $layer
    }
    incr boxed
    utl::info FLW 97 "[$net getName]: guides replaced by the box ([expr {$x0/1000.}], [expr {$y0/1000.}]) - ([expr {$x1/1000.}], [expr {$y1/1000.}])"
  }
  return $boxed
}
