# BOX GUIDES
# A net that the global route leaves through a macro, such as one that it takes from a crowded stripe through an
# SRAM to the die's edge and back, gets new guides above its pins: one box over all its pins on each routing
# layer when that box clears every macro, or else, for each branch of a spanning tree of its pins, one of the two
# L-shaped paths that clears every macro, or the shortest U round a macro's end, three global-routing cells wide
# where there is room. The guides that
# reach its pins stay. The detailed router then finds its way inside them. Run 067 tried the box on one such net:
# the router's first two iterations routed it clean of the macro, with one short to a neighbour in the stripe,
# as elsewhere in a crowded area. A box may overlap a macro by one global-routing cell, as a pin's cell at the
# macro's edge does. Needs flow/detours.tcl.
#   box_guides_through_macros depth   such nets' guides replaced, returns how many
#   box_guides_detoured ratio extra   the same for nets whose global route is much longer than their pins' box

proc box_clears_macros {box spans margin} {
  lassign $box x0 y0 x1 y1
  foreach span $spans {
    lassign $span name mx0 my0 mx1 my1
    if {$x1 > $mx0 + $margin && $x0 < $mx1 - $margin && $y1 > $my0 + $margin && $y0 < $my1 - $margin} { return 0 }
  }
  return 1
}

# Two pins' cells joined by an L: the first leg runs along the first pin's row or column.
proc l_path {p q horizontal_first} {
  lassign $p px0 py0 px1 py1
  lassign $q qx0 qy0 qx1 qy1
  if {$horizontal_first} {
    return [list [list [expr {min($px0, $qx0)}] $py0 [expr {max($px1, $qx1)}] $py1] \
                 [list $qx0 [expr {min($py0, $qy0)}] $qx1 [expr {max($py1, $qy1)}]]]
  }
  return [list [list $px0 [expr {min($py0, $qy0)}] $px1 [expr {max($py1, $qy1)}]] \
               [list [expr {min($px0, $qx0)}] $qy0 [expr {max($px1, $qx1)}] $qy1]]
}

# Two pins' cells joined through the line x = w (axis x) or y = w (axis y), one cell wide.
proc u_path {p q axis w gcell} {
  lassign $p px0 py0 px1 py1
  lassign $q qx0 qy0 qx1 qy1
  set w1 [expr {$w + $gcell}]
  if {$axis eq "x"} {
    return [list [list [expr {min($px0, $w)}] $py0 [expr {max($px1, $w1)}] $py1] \
                 [list $w [expr {min($py0, $qy0)}] $w1 [expr {max($py1, $qy1)}]] \
                 [list [expr {min($qx0, $w)}] $qy0 [expr {max($qx1, $w1)}] $qy1]]
  }
  return [list [list $px0 [expr {min($py0, $w)}] $px1 [expr {max($py1, $w1)}]] \
               [list [expr {min($px0, $qx0)}] $w [expr {max($px1, $qx1)}] $w1] \
               [list $qx0 [expr {min($qy0, $w)}] $qx1 [expr {max($qy1, $w1)}]]]
}

proc centre_distance {p q} {
  lassign $p px0 py0 px1 py1
  lassign $q qx0 qy0 qx1 qy1
  expr {abs(($px0 + $px1) - ($qx0 + $qx1)) / 2 + abs(($py0 + $py1) - ($qy0 + $qy1)) / 2}
}

# Boxes that join every pin cell without crossing a macro, or an empty list.
proc clear_guide_boxes {pins spans gcell} {
  set x0 1e15; set y0 1e15; set x1 -1e15; set y1 -1e15
  foreach p $pins {
    lassign $p a b c d
    set x0 [expr {min($x0, $a)}]; set y0 [expr {min($y0, $b)}]
    set x1 [expr {max($x1, $c)}]; set y1 [expr {max($y1, $d)}]
  }
  set whole [list [expr {wide($x0)}] [expr {wide($y0)}] [expr {wide($x1)}] [expr {wide($y1)}]]
  if {[box_clears_macros $whole $spans $gcell]} { return [list $whole] }
  # Prim's tree over the pin cells, each branch an L that clears the macros.
  set boxes {}
  set joined [list [lindex $pins 0]]
  set left [lrange $pins 1 end]
  while {[llength $left]} {
    set best ""
    foreach q $left {
      foreach p $joined {
        set d [centre_distance $p $q]
        if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $p $q] }
      }
    }
    lassign $best d p q
    set path {}
    foreach horizontal_first {1 0} {
      set legs [l_path $p $q $horizontal_first]
      set clear 1
      foreach leg $legs { if {![box_clears_macros $leg $spans $gcell]} { set clear 0 } }
      if {$clear} { set path $legs; break }
    }
    # Else the shortest U round a macro's end: out along one pin's row or column to a line two cells past the
    # macro, along that line, and back along the other pin's.
    if {![llength $path]} {
      set shortest ""
      foreach span $spans {
        lassign $span name mx0 my0 mx1 my1
        foreach {axis w} [list x [expr {$mx0 - 3 * $gcell}] x [expr {$mx1 + 2 * $gcell}] \
                               y [expr {$my0 - 3 * $gcell}] y [expr {$my1 + 2 * $gcell}]] {
          set w [expr {$w / $gcell * $gcell}]
          set legs [u_path $p $q $axis $w $gcell]
          set clear 1
          foreach leg $legs { if {![box_clears_macros $leg $spans $gcell]} { set clear 0 } }
          if {!$clear} continue
          set length 0
          foreach leg $legs { lassign $leg a b c d; set length [expr {$length + ($c - $a) + ($d - $b)}] }
          if {$shortest eq "" || $length < $shortest} { set shortest $length; set path $legs }
        }
      }
    }
    if {![llength $path]} { return {} }
    foreach leg $path {
      lassign $leg a b c d
      set wide [list [expr {$a - $gcell}] [expr {$b - $gcell}] [expr {$c + $gcell}] [expr {$d + $gcell}]]
      lappend boxes [expr {[box_clears_macros $wide $spans $gcell] ? $wide : $leg}]
    }
    lappend joined $q
    set left [lsearch -all -inline -not -exact $left $q]
  }
  return $boxes
}

# New guides for one net: the pins' cells are read from the guides that reach its pins, which stay.
proc replace_guides {net spans gcell} {
  set tech [[ord::get_db] getTech]
  set pins {}
  foreach g [$net getGuides] {
    if {![$g isConnectedToTerm]} continue
    set b [$g getBox]
    lappend pins [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
  set pins [lsort -unique $pins]
  if {[llength $pins] < 2} { return 0 }
  set boxes [clear_guide_boxes $pins $spans $gcell]
  if {![llength $boxes]} { return 0 }
  foreach g [$net getGuides] {
    if {![$g isConnectedToTerm]} { odb::dbGuide_destroy $g }
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set below [$tech findLayer li1]
    foreach name {met1 met2 met3 met4} {
      set layer [$tech findLayer $name]
      odb::dbGuide_create $net $layer $below [odb::new_Rect $x0 $y0 $x1 $y1] 0
      set below $layer
    }
  }
  return [llength $boxes]
}

proc box_guides_through_macros {depth_um} {
  set block [ord::get_db_block]
  set gcell [expr {round(6.9 * [$block getDbUnitsPerMicron])}]
  set spans [macro_spans]
  set boxed 0
  foreach net [guides_in_macros $depth_um] {
    set n [replace_guides $net $spans $gcell]
    if {!$n} { utl::warn FLW 114 "[$net getName]: no box or L-shaped path clears the macros, guides kept"; continue }
    incr boxed
    utl::info FLW 115 "[$net getName]: guides replaced by $n boxes clear of the macros"
  }
  return $boxed
}

# Nets whose guides on met1 to met4 add up to more than ratio times their pins' half-perimeter plus extra um:
# the global route took them round congestion that the detailed router may not meet. In run 068, 100 nets
# were routed so, up to 3.9 mm for 632 um, and two of them, of 0.70 pF and 0.46 pF, put 4.5 ns into the worst
# setup path at sign-off.
proc detoured_nets {ratio extra_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gcell [expr {round(6.9 * $dbu)}]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set x0 1e15; set y0 1e15; set x1 -1e15; set y1 -1e15
    set pins 0
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      incr pins
      set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
    }
    if {$pins < 2} continue
    set length 0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] eq "li1"} continue
      set box [$guide getBox]
      set length [expr {$length + max([$box dx], [$box dy]) - $gcell}]
    }
    if {$length > $ratio * (($x1 - $x0) + ($y1 - $y0)) + $extra_um * $dbu} { lappend nets $net }
  }
  return $nets
}

proc box_guides_detoured {ratio extra_um} {
  set block [ord::get_db_block]
  set gcell [expr {round(6.9 * [$block getDbUnitsPerMicron])}]
  set spans [macro_spans]
  set nets [detoured_nets $ratio $extra_um]
  set boxed 0
  foreach net $nets {
    if {[replace_guides $net $spans $gcell]} { incr boxed }
  }
  utl::info FLW 118 "$boxed of [llength $nets] nets routed round congestion given their pins' box or paths clear of the macros"
  return $boxed
}
