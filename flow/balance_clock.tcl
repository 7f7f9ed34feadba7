# CLOCK LATENCY BALANCING
# The tree builder leaves each copy's gated flops 0.5 to 0.7 ns ahead of its free-running flops and copy 1's
# tree about 0.25 ns ahead of copies 0 and 2 (run 023 after the tree, slow corner). After the branch and gate
# rounds of run 023's balance, the flops' arrivals still spread over 0.79 ns in run 040 (5.77 to 6.55 ns over
# 647 leaf nets), while the flops on one leaf net lay within 11 ps of each other: the spread is between leaf
# nets. Some gated groups also came out later than the branches (copy 1's queue entries by 0.35 ns, their gate
# hung on a leaf net), which delay cells cannot mend.
#
# balance_clock_latency therefore works in five steps: each copy's whole branch is delayed at its branch
# buffer's input; a clock gate whose flops are late is moved one level up its tree; the flops of each clock gate
# are delayed at the gate's clock input; every leaf net's flops are delayed at the leaf driver's input to the
# latest leaf net's mean arrival, by cells whose measured delay fits the gap; and last, each macro's clock pins
# are delayed to follow the flops that capture its dout. A leaf driver that also
# feeds clock gates or buffers first hands them to a twin of itself, since a cell ahead of it would delay them
# too. Delay cells and twins join the group of the copy they clock.

# The clock gate or branch buffer that a register's clock comes through, found by walking the clock net
# upwards through buffers and inverters.
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} { return "" }
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver ""
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set driver $it } }
    if {$driver eq ""} { return "" }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match *dlclkp* $master] || [string match *_branch_* [$source getName]]} { return $source }
    if {![string match *clkbuf* $master] && ![string match *clkinv* $master] && ![string match *__buf_* $master] \
        && ![string match *clkdlybuf* $master]} { return "" }
    set input [$source findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Registers of one clock grouped by the clock gate or branch buffer they hang from: a dict from the source
# instance's name to the list of their clock pins (STA objects).
proc clock_groups {clock} {
  set groups [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set source [clock_source $inst]
    if {$source eq ""} { utl::error FLW 60 "no clock gate or branch buffer above [$inst getName]" }
    dict lappend groups [$source getName] $pin
  }
  return $groups
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

# One delay cell ahead of input pins on one net: the pins move to a new net that the cell drives. The cell
# starts at the first pin's instance unless a place is given, and joins that instance's group unless a group
# is given.
proc insert_clock_delay {iterms master index {location {}} {group {}}} {
  set block [ord::get_db_block]
  set inst [[lindex $iterms 0] getInst]
  set name clock_delay_$index
  set cell [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set old [[lindex $iterms 0] getNet]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$cell findITerm A] connect $old
  [$cell findITerm X] connect $net
  if {$location eq ""} { set location [$inst getLocation] }
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  if {$group eq ""} { set group [$inst getGroup] }
  if {$group ne "NULL"} { $group addInst $cell } else { mark_top_level $cell }
}

proc group_means {clock} {
  estimate_parasitics -placement
  set means [dict create]
  set groups [clock_groups $clock]
  dict for {source pins} $groups { dict set means $source [mean_arrival $pins] }
  return $means
}

# The driver of a net: its output instance pin, or "" for a port or an undriven net.
proc net_driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}

proc is_clock_buffer {master} {
  foreach pattern {*clkbuf* *clkinv* *__buf_* *clkdlybuf*} { if {[string match $pattern $master]} { return 1 } }
  return 0
}

# A count of cells that brings a group up to the target without passing it by more than a quarter cell.
proc cells_for_gap {gap cell_delay} {
  if {$cell_delay <= 0.0} { return [expr {$gap > 0.1 ? 1 : 0}] }
  return [expr {max(0, int(floor($gap / $cell_delay + 0.25)))}]
}

# Branches and clock gates: the target is the latest branch's mean at the start. One cell ahead of the group
# furthest behind measures what a cell adds; each group then gets as many cells as its gap holds, and later
# rounds mend the rest.
proc balance_clock_groups {clock delay_cell max_rounds means target phase} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $delay_cell]
  set total 0
  set cell_delay 0.0
  for {set round 0} {$round < $max_rounds} {incr round} {
    set counts [dict create]
    dict for {source mean} $means {
      if {($phase eq "branch") != [string match ${clock}_branch_* $source]} continue
      set count [cells_for_gap [expr {$target - $mean}] $cell_delay]
      if {$count > 0} { dict set counts $source $count }
    }
    if {$cell_delay == 0.0 && [dict size $counts] > 0} {
      # calibration: the group furthest behind alone
      set furthest [lindex [lsort -real -index 1 [lmap s [dict keys $counts] {list $s [dict get $means $s]}]] 0 0]
      set counts [dict create $furthest 1]
    }
    set inserted 0
    dict for {source count} $counts {
      set inst [$block findInst $source]
      set input [$inst findITerm [expr {$phase eq "branch" ? "A" : "CLK"}]]
      for {set i 0} {$i < $count} {incr i} {
        insert_clock_delay $input $master $::clock_delay_index
        incr ::clock_delay_index
        incr inserted
      }
    }
    utl::info FLW 61 [format "%s %s round %d: target %.3f ns, %d delay cells" $clock $phase $round $target $inserted]
    if {$inserted == 0} break
    set previous $means
    set means [group_means $clock]
    if {$cell_delay == 0.0} {
      set source [lindex [dict keys $counts] 0]
      set cell_delay [expr {[dict get $means $source] - [dict get $previous $source]}]
      utl::info FLW 62 [format "%s: one %s adds %.3f ns" $clock $delay_cell $cell_delay]
      if {$cell_delay <= 0.01} { utl::error FLW 64 "a clock delay cell added no delay" }
    }
    incr total $inserted
  }
  return [list $means $total]
}

# Late clock gates: a gate whose flops' mean arrival is more than the tolerance after the target takes its
# clock from the input of the buffer that drives it now, one level up the tree. It never goes above its copy's
# branch buffer, so that no clock net below the pin serves two copies.
proc raise_late_gates {clock target tolerance max_rounds} {
  set block [ord::get_db_block]
  set raised 0
  for {set round 0} {$round < $max_rounds} {incr round} {
    set moved 0
    dict for {source mean} [group_means $clock] {
      if {[string match ${clock}_branch_* $source] || $mean <= $target + $tolerance} continue
      set gate [$block findInst $source]
      set clock_pin [$gate findITerm CLK]
      set driver [net_driver [$clock_pin getNet]]
      if {$driver eq ""} continue
      set upper [$driver getInst]
      if {[string match *_branch_* [$upper getName]] || ![is_clock_buffer [[$upper getMaster] getName]]} continue
      set input [$upper findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
      set net [$input getNet]
      $clock_pin disconnect
      $clock_pin connect $net
      incr moved
    }
    utl::info FLW 65 [format "%s late gates round %d: %d gates raised one level" $clock $round $moved]
    incr raised $moved
    if {$moved == 0} break
  }
  return $raised
}

# Leaf nets: register clock pins grouped by the instance that drives their clock net. A driver that also
# feeds a clock gate or buffer is marked mixed.
proc leaf_means {clock} {
  estimate_parasitics -placement
  set pins [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set driver [net_driver [[$inst findITerm CLK] getNet]]
    if {$driver eq ""} { utl::error FLW 66 "no driver on the clock net of [$inst getName]" }
    dict lappend pins [[$driver getInst] getName] $pin
  }
  set means [dict create]
  dict for {name group} $pins { dict set means $name [mean_arrival $group] }
  return $means
}

proc leaf_is_mixed {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} continue
      set master [[$load getInst] getMaster]
      if {[$master isBlock] || [is_clock_buffer [$master getName]] || [string match *dlclkp* [$master getName]]} { return 1 }
    }
  }
  return 0
}

# The leaf driver's clock input: A on a buffer or delay cell, CLK on a clock gate.
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

# A leaf driver that also feeds clock cells hands them to a twin of itself on the same input, so that a delay
# cell ahead of it delays its flops alone. A clock gate that drives flops and clock cells keeps both.
proc split_mixed_leaves {clock names} {
  set block [ord::get_db_block]
  set split 0
  foreach name $names {
    set inst [$block findInst $name]
    if {![is_clock_buffer [[$inst getMaster] getName]]} continue
    set input [clock_input $inst]
    set output ""
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set output $iterm } }
    set moved {}
    foreach load [[$output getNet] getITerms] {
      if {$load eq $output} continue
      set master [[$load getInst] getMaster]
      if {[$master isBlock] || [is_clock_buffer [$master getName]] || [string match *dlclkp* [$master getName]]} {
        lappend moved $load
      }
    }
    # The twin and its net take different names: a Verilog netlist declares both in one scope.
    set twin_name ${name}_clock_cells
    set net_name ${twin_name}_net
    if {[$block findInst $twin_name] ne "NULL" || [$block findNet $twin_name] ne "NULL" ||
        [$block findInst $net_name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
      utl::error FLW 82 "name of the twin of $name or of its net is taken"
    }
    set twin [odb::dbInst_create $block [$inst getMaster] $twin_name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$twin findITerm [[$input getMTerm] getName]] connect [$input getNet]
    [$twin findITerm [[$output getMTerm] getName]] connect $net
    foreach load $moved {
      $load disconnect
      $load connect $net
    }
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus PLACED
    set group [$inst getGroup]
    if {$group ne "NULL"} { $group addInst $twin } else { mark_top_level $twin }
    incr split
  }
  return $split
}

# The delay cell that a leaf round put directly ahead of a leaf driver is taken out again: the driver goes back
# on the cell's input net.
proc remove_clock_delay {inst cell} {
  set block [ord::get_db_block]
  set input [clock_input $inst]
  set upper [[$cell findITerm A] getNet]
  set net [$input getNet]
  $input disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  $input connect $upper
}

# Each leaf net is brought to the latest leaf net's mean, the target. The first round measures each cell type
# ahead of a leaf of its own. In each later round, a leaf without a cell of this step gets the cell whose delay
# comes nearest its gap if the gap is at least half that delay. A leaf whose last cell passed the target by more
# than the tolerance gets the cell type with less delay instead, once, and loses the cell if it is still more
# than half the cell's delay past the target; one that is still behind by more than the tolerance gets the type
# with more delay, once, or another cell. A leaf's own measured delay replaces the first round's figure, since
# a cell ahead of a large driver adds more. Each round is legalized before it is measured, since a cell that
# the legalizer moves drives a longer wire.
proc balance_clock_leaves {clock cells max_rounds tolerance} {
  set block [ord::get_db_block]
  set means [leaf_means $clock]
  set mixed {}
  dict for {name mean} $means {
    if {[leaf_is_mixed [$block findInst $name]]} { lappend mixed $name }
  }
  set split [split_mixed_leaves $clock $mixed]
  detailed_placement -max_displacement {1500 300}
  set means [leaf_means $clock]
  set mixed {}
  dict for {name mean} $means {
    if {[leaf_is_mixed [$block findInst $name]]} { lappend mixed $name }
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  utl::info FLW 67 [format "%s leaves: %d leaf nets, means %.3f to %.3f ns, %d split from their clock cells, %d still feed clock cells" \
    $clock [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] $target $split [llength $mixed]]
  # cell types in order of delay, least first
  set short [lindex $cells 0]
  set long [lindex $cells end]
  set delays [dict create]
  set last [dict create]
  set own [dict create]
  set swapped [dict create]
  set removed [dict create]
  set total 0
  for {set round 0} {$round < $max_rounds} {incr round} {
    set choice [dict create]
    set removals {}
    set swaps [dict create]
    if {[dict size $delays] == 0} {
      set order [lsort -real -index 1 [lmap n [dict keys $means] {list $n [dict get $means $n]}]]
      set free {}
      foreach item $order {
        if {[lsearch -exact $mixed [lindex $item 0]] < 0} { lappend free [lindex $item 0] }
      }
      foreach cell $cells name [lrange $free 0 [expr {[llength $cells] - 1}]] { dict set choice $name $cell }
    } else {
      dict for {name mean} $means {
        if {[lsearch -exact $mixed $name] >= 0} continue
        set gap [expr {$target - $mean}]
        if {[dict exists $last $name]} {
          set cell [$block findInst [dict get $last $name]]
          set type [[$cell getMaster] getName]
          if {$gap < -$tolerance} {
            if {$type ne $short && ![dict exists $swapped $name]} {
              dict set swaps $name $short
            } elseif {$gap < -[dict get $own $name] / 2} {
              lappend removals $name
            }
            continue
          }
          if {$gap > $tolerance && $type ne $long && ![dict exists $swapped $name] && $gap < [dict get $own $name] / 2} {
            dict set swaps $name $long
            continue
          }
        }
        if {[dict exists $removed $name]} continue
        set best ""
        set best_error 1e9
        dict for {cell delay} $delays {
          set error [expr {abs($gap - $delay)}]
          if {$error < $best_error} { set best $cell; set best_error $error }
        }
        set estimate [expr {[dict exists $own $name] ? [dict get $own $name] : [dict get $delays $best]}]
        if {$gap >= $estimate / 2} { dict set choice $name $best }
      }
    }
    foreach name $removals {
      remove_clock_delay [$block findInst $name] [$block findInst [dict get $last $name]]
      dict unset last $name
      dict set removed $name 1
      incr total -1
    }
    dict for {name type} $swaps {
      [$block findInst [dict get $last $name]] swapMaster [[ord::get_db] findMaster $type]
      dict set swapped $name 1
    }
    dict for {name cell} $choice {
      dict set last $name clock_delay_$::clock_delay_index
      dict unset swapped $name
      insert_clock_delay [clock_input [$block findInst $name]] [[ord::get_db] findMaster $cell] $::clock_delay_index
      incr ::clock_delay_index
    }
    set inserted [dict size $choice]
    utl::info FLW 68 [format "%s leaf round %d: target %.3f ns, %d delay cells, %d swapped, %d taken out" $clock $round \
      $target $inserted [dict size $swaps] [llength $removals]]
    if {$inserted == 0 && [llength $removals] == 0 && [dict size $swaps] == 0} break
    incr total $inserted
    detailed_placement -max_displacement {1500 300}
    set previous $means
    set means [leaf_means $clock]
    dict for {name cell} $choice {
      dict set own $name [expr {[dict get $means $name] - [dict get $previous $name]}]
    }
    if {[dict size $delays] == 0} {
      dict for {name cell} $choice {
        dict set delays $cell [dict get $own $name]
        utl::info FLW 62 [format "%s: one %s adds %.3f ns ahead of a leaf" $clock $cell [dict get $delays $cell]]
        if {[dict get $delays $cell] <= 0.01} { utl::error FLW 64 "a clock delay cell added no delay" }
      }
    }
  }
  set values [dict values $means]
  utl::info FLW 69 [format "%s leaves: %d delay cells, leaf means %.3f to %.3f ns" $clock $total \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  return $total
}

# MACRO CLOCK PINS
# The own capture takes a macro's dout at the rising edge at which the macro starts its next read, and the
# Liberty has no arc from that edge, so static timing cannot check this hold. The balance delays the flops and
# leaves the macros on undelayed twins of their leaf drivers, which would clock the capture later than its macro.
# Each macro clock pin therefore gets delay cells of its own, until it is the margin later than the latest flop
# that takes the macro's dout.
proc capture_flops {macro} {
  set flops {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  for {set depth 0} {[llength $nets] > 0 && $depth < 8} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isSequential]} {
          lappend flops $inst
        } elseif {[is_clock_buffer $master] || [string match *__inv_* $master] || [string match *__dly* $master]} {
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $flops]
}

# Clock pins of every register and macro of a clock, by instance name.
proc clock_pins_by_inst {clock} {
  set pins [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    dict lappend pins [[sta::sta_to_db_inst [$pin instance]] getName] $pin
  }
  return $pins
}

# {pin arrival latest_flop_arrival} for each clock pin of each macro, keyed by macro name.
proc macro_capture_arrivals {clock captures} {
  estimate_parasitics -placement
  set pins [clock_pins_by_inst $clock]
  set arrivals [dict create]
  dict for {name flops} $captures {
    if {![dict exists $pins $name]} { utl::error FLW 121 "no $clock pin on macro $name" }
    set latest {}
    foreach flop $flops { lappend latest {*}[lmap pin [dict get $pins $flop] {get_property $pin arrival_max_rise}] }
    set latest [tcl::mathfunc::max {*}$latest]
    set rows {}
    foreach pin [dict get $pins $name] {
      lappend rows [list [lindex [split [get_full_name $pin] /] end] [get_property $pin arrival_max_rise] $latest]
    }
    dict set arrivals $name $rows
  }
  return $arrivals
}

# A place just outside the macro's outline, across the edge nearest the pin.
proc beside_macro {macro box} {
  set outline [$macro getBBox]
  set gap [expr {round(2.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set sides [list \
    [list [expr {$x - [$outline xMin]}] [expr {[$outline xMin] - $gap}] $y] \
    [list [expr {[$outline xMax] - $x}] [expr {[$outline xMax] + $gap}] $y] \
    [list [expr {$y - [$outline yMin]}] $x [expr {[$outline yMin] - $gap}]] \
    [list [expr {[$outline yMax] - $y}] $x [expr {[$outline yMax] + $gap}]]]
  return [lrange [lindex [lsort -integer -index 0 $sides] 0] 1 2]
}

# The two clock pins of a macro sit at opposite corners, so each gets its own cells, placed beside it. The macro
# belongs to no group, so its cells join the group of its capture flops, whose fence holds the macro and its
# edges: as top-level cells they were legalized out of the fence, up to 600 um from the pin, and the global
# route stage upsized the clkbuf_2 cells that then drove those wires, taking back their delay (run 075).
proc delay_macro_clocks {clock cell margin max_rounds} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set pins [clock_pins_by_inst $clock]
  set captures [dict create]
  set capture_group [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set flops [lmap flop [capture_flops $inst] {$flop getName}]
    if {[llength $flops] == 0} { utl::error FLW 122 "no capture flop behind macro [$inst getName]" }
    foreach flop $flops {
      if {![dict exists $pins $flop]} { utl::error FLW 123 "capture flop $flop behind [$inst getName] is not on $clock" }
    }
    dict set captures [$inst getName] $flops
    set groups [lsort -unique [lmap flop $flops {[$block findInst $flop] getGroup}]]
    if {[llength $groups] != 1 || [lindex $groups 0] eq "NULL"} {
      utl::error FLW 131 "capture flops behind [$inst getName] are not in one group"
    }
    dict set capture_group [$inst getName] [lindex $groups 0]
  }
  # The first round puts one cell ahead of each pin that is short and measures what it adds there, since a cell
  # ahead of a macro pin adds more than ahead of a flop's leaf; later rounds add as many as the gap holds.
  set own [dict create]
  set total 0
  set arrivals [macro_capture_arrivals $clock $captures]
  for {set round 0} {$round < $max_rounds} {incr round} {
    set inserted 0
    set delayed {}
    dict for {name rows} $arrivals {
      set inst [$block findInst $name]
      foreach row $rows {
        lassign $row pin_name macro latest
        set gap [expr {$latest + $margin - $macro}]
        if {$gap <= 0.0} continue
        set key "$name/$pin_name"
        if {[dict exists $own $key]} {
          set count [expr {max(1, int(floor($gap / [dict get $own $key] + 0.5)))}]
        } else {
          set count 1
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { utl::error FLW 128 "no clock net on $key" }
        set place [beside_macro $inst [$iterm getBBox]]
        for {set i 0} {$i < $count} {incr i} {
          insert_clock_delay [list $iterm] $master $::clock_delay_index $place [dict get $capture_group $name]
          incr ::clock_delay_index
          incr inserted
        }
        dict set delayed $key $count
      }
    }
    utl::info FLW 125 [format "%s macro round %d: %d delay cells ahead of %d macro clock pins" $clock $round $inserted \
      [dict size $delayed]]
    if {$inserted == 0} break
    incr total $inserted
    detailed_placement -max_displacement {1500 300}
    set previous $arrivals
    set arrivals [macro_capture_arrivals $clock $captures]
    dict for {name rows} $arrivals {
      foreach row $rows was [dict get $previous $name] {
        set key "$name/[lindex $row 0]"
        if {![dict exists $delayed $key] || [dict exists $own $key]} continue
        set added [expr {[lindex $row 1] - [lindex $was 1]}]
        if {$added <= 0.01} { utl::error FLW 129 "a delay cell ahead of $key added no delay" }
        dict set own $key $added
        utl::info FLW 130 [format "%s: one %s adds %.3f ns ahead of %s" $clock $cell $added $key]
      }
    }
  }
  set worst 1e9
  dict for {name rows} $arrivals {
    foreach row $rows {
      lassign $row pin_name macro latest
      set worst [expr {min($worst, $macro - $latest)}]
      utl::info FLW 126 [format "%s: %s/%s at %.3f ns, its latest capture flop at %.3f ns" $clock $name $pin_name $macro $latest]
    }
  }
  if {$worst < $margin - 0.02} {
    utl::warn FLW 127 [format "%s: a macro clock pin is only %.3f ns after its capture flops, below the %.3f ns margin" \
      $clock $worst $margin]
  }
  return $total
}

proc balance_clock_latency {clock delay_cell max_rounds leaf_cells leaf_rounds late_tolerance leaf_tolerance} {
  set ::clock_delay_index 0
  set means [group_means $clock]
  set target [tcl::mathfunc::max {*}[lmap b [lsearch -all -inline -glob [dict keys $means] ${clock}_branch_*] {dict get $means $b}]]
  lassign [balance_clock_groups $clock $delay_cell $max_rounds $means $target branch] means branch_cells
  set raised [raise_late_gates $clock $target $late_tolerance 3]
  set means [group_means $clock]
  lassign [balance_clock_groups $clock $delay_cell $max_rounds $means $target gate] means gate_cells
  set values [dict values $means]
  utl::info FLW 63 [format "%s: %d delay cells, %d gates raised, group mean arrivals %.3f to %.3f ns over %d groups" \
    $clock [expr {$branch_cells + $gate_cells}] $raised [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [llength $values]]
  balance_clock_leaves $clock $leaf_cells $leaf_rounds $leaf_tolerance
  delay_macro_clocks $clock $::clock_macro_cell $::clock_macro_margin $::clock_macro_rounds
}
