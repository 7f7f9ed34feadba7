# TIE CELL SPACING
# A conb_1 tie cell that abuts some cells breaks the deck's npc.2 rule. The legalizer's own padding stopped with
# the copy fences, so after the last legalization each tie cell that abuts another cell moves to the nearest
# place, in its own fence (or outside every fence for a top-level cell), with a free site on each side.
#   space_tie_cells ?master? ?rows?   rows: how many rows above and below to search (default 40)

proc space_tie_cells {{tie_master sky130_fd_sc_hd__conb_1} {search_rows 40}} {
  set block [ord::get_db_block]

  # Rows by their y: the line's x span, site width and orientation. A line that macros or halos split into
  # several rows gets its gaps between them as taken spans.
  set rows [dict create]
  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    dict lappend segments $y [list [$box xMin] [$box xMax]]
    if {[dict exists $rows $y]} {
      lassign [dict get $rows $y] x0 x1
      dict set rows $y [list [expr {min($x0, [$box xMin])}] [expr {max($x1, [$box xMax])}] \
        [[$row getSite] getWidth] [$row getOrient] [$box yMax]]
    } else {
      dict set rows $y [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] [$box yMax]]
    }
  }
  set row_ys [lsort -integer [dict keys $rows]]

  # Occupied x spans in each row: every placed cell and macro that overlaps the row, every blockage, and the
  # gaps between a line's rows.
  set taken [dict create]
  foreach y $row_ys {
    set spans {}
    set edge [lindex [dict get $rows $y] 0]
    foreach segment [lsort -integer -index 0 [dict get $segments $y]] {
      lassign $segment x0 x1
      if {$x0 > $edge} { lappend spans [list $edge $x0 ""] }
      set edge [expr {max($edge, $x1)}]
    }
    dict set taken $y $spans
  }
  proc_spans_add taken $row_ys $rows [lmap inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    list [$inst getBBox] $inst
  }]
  proc_spans_add taken $row_ys $rows [lmap blockage [$block getBlockages] { list [$blockage getBBox] "" }]

  # Fence boxes by group name, and all fence boxes for top-level cells.
  set fences [dict create]
  set all_fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      dict lappend fences [$region getName] $corners
      lappend all_fences $corners
    }
  }

  set moved 0
  set stuck {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master || [$inst getPlacementStatus] ni {PLACED LEGALIZED}} continue
    set box [$inst getBBox]
    set y0 [$box yMin]
    set x0 [$box xMin]
    set width [$box getDX]
    if {![tie_abuts [dict get $taken $y0] $inst $x0 [$box xMax]]} continue
    set group [$inst getGroup]
    set inside [expr {$group eq "NULL" ? {} : [dict get $fences [$group getName]]}]

    # Nearest free span, searching rows outward from the cell's own.
    set best ""
    set best_cost 1e18
    set index [lsearch -exact -integer $row_ys $y0]
    for {set step 0} {$step <= $search_rows} {incr step} {
      foreach row_index [lsort -unique [list [expr {$index - $step}] [expr {$index + $step}]]] {
        if {$row_index < 0 || $row_index >= [llength $row_ys]} continue
        set y [lindex $row_ys $row_index]
        lassign [dict get $rows $y] row_x0 row_x1 site orient row_y1
        set dy [expr {abs($y - $y0)}]
        if {$dy >= $best_cost} continue
        set free_from $row_x0
        foreach span [concat [dict get $taken $y] [list [list $row_x1 $row_x1 ""]]] {
          lassign $span span_x0 span_x1 owner
          if {$owner eq $inst} continue
          # A gap from free_from to span_x0 must hold a site, the cell and a site.
          set low [expr {$free_from + $site}]
          set high [expr {$span_x0 - $site - $width}]
          if {$high >= $low} {
            set x [expr {min(max($x0, $low), $high)}]
            set x [expr {$row_x0 + (($x - $row_x0 + $site - 1) / $site) * $site}]
            if {$x <= $high} {
              set cost [expr {abs($x - $x0) + $dy}]
              if {$cost < $best_cost && [tie_fits $x $y [expr {$x + $width}] $row_y1 $inside $all_fences [expr {$group eq "NULL"}]]} {
                set best [list $x $y $orient]
                set best_cost $cost
              }
            }
          }
          set free_from [expr {max($free_from, $span_x1)}]
        }
      }
    }
    if {$best eq ""} {
      lappend stuck [$inst getName]
      continue
    }
    lassign $best x y orient
    dict set taken $y0 [lsearch -all -inline -not -index 2 -exact [dict get $taken $y0] $inst]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set taken $y [lsort -integer -index 0 [concat [dict get $taken $y] [list [list $x [expr {$x + $width}] $inst]]]]
    incr moved
  }
  utl::info FLW 93 "$moved tie cells moved to a free site on each side, [llength $stuck] without room [lrange $stuck 0 4]"
  return [llength $stuck]
}

# Adds each box to the spans of the rows it overlaps; each item is {box owner}.
proc proc_spans_add {taken_name row_ys rows items} {
  upvar 1 $taken_name taken
  foreach item $items {
    lassign $item box owner
    foreach y $row_ys {
      set row_y1 [lindex [dict get $rows $y] 4]
      if {[$box yMin] >= $row_y1 || [$box yMax] <= $y} continue
      dict lappend taken $y [list [$box xMin] [$box xMax] $owner]
    }
  }
  foreach y $row_ys { dict set taken $y [lsort -integer -index 0 [dict get $taken $y]] }
}

# True when a cell abuts or overlaps another span of its row.
proc tie_abuts {spans inst x0 x1} {
  foreach span $spans {
    lassign $span span_x0 span_x1 owner
    if {$owner eq $inst} continue
    if {$span_x0 <= $x1 && $span_x1 >= $x0} { return 1 }
  }
  return 0
}

# A fenced cell must lie inside one of its fence's boxes; a top-level cell outside all of them.
proc tie_fits {x0 y0 x1 y1 inside all_fences top_level} {
  if {$top_level} {
    foreach fence $all_fences {
      lassign $fence fx0 fy0 fx1 fy1
      if {$x0 < $fx1 && $x1 > $fx0 && $y0 < $fy1 && $y1 > $fy0} { return 0 }
    }
    return 1
  }
  foreach fence $inside {
    lassign $fence fx0 fy0 fx1 fy1
    if {$x0 >= $fx0 && $x1 <= $fx1 && $y0 >= $fy0 && $y1 <= $fy1} { return 1 }
  }
  return 0
}
