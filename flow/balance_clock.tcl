# CLOCK LATENCY BALANCING
# The tree builder leaves each copy's gated flops 0.5 to 0.7 ns ahead of its free-running flops and copy 1's
# tree about 0.25 ns ahead of copies 0 and 2 (run 023 after the tree, slow corner). balance_clock_latency
# delays the early groups by clock delay cells until each group's mean arrival is within half a cell's delay
# of the latest branch's free-running flops: first each copy's whole branch, at its branch buffer's input, then
# each clock gate's flops, at the gate's clock input. The cells join the group of the copy they clock.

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

# One delay cell ahead of an input pin: the pin moves to a new net that the cell drives.
proc insert_clock_delay {iterm master index} {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  set name clock_delay_$index
  set cell [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$cell findITerm A] connect $old
  [$cell findITerm X] connect $net
  $cell setLocation {*}[$inst getLocation]
  $cell setPlacementStatus PLACED
  set group [$inst getGroup]
  if {$group ne "NULL"} { $group addInst $cell } else { mark_top_level $cell }
}

proc group_means {clock} {
  estimate_parasitics -placement
  set means [dict create]
  set groups [clock_groups $clock]
  dict for {source pins} $groups { dict set means $source [mean_arrival $pins] }
  return $means
}

# The target is the latest branch's mean at the start. One cell ahead of the group furthest behind measures
# what a cell adds; each group then gets as many cells as its gap rounds to, and later rounds mend the rest.
proc balance_clock_latency {clock delay_cell max_rounds} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $delay_cell]
  set index 0
  set means [group_means $clock]
  set target [tcl::mathfunc::max {*}[lmap b [lsearch -all -inline -glob [dict keys $means] ${clock}_branch_*] {dict get $means $b}]]
  set total 0
  foreach phase {branch gate} {
    set cell_delay 0.0
    for {set round 0} {$round < $max_rounds} {incr round} {
      set counts [dict create]
      dict for {source mean} $means {
        if {($phase eq "branch") != [string match ${clock}_branch_* $source]} continue
        set gap [expr {$target - $mean}]
        set count [expr {$cell_delay > 0 ? int(round($gap / $cell_delay)) : ($gap > 0.1 ? 1 : 0)}]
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
          insert_clock_delay $input $master $index
          incr index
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
  }
  set values [dict values $means]
  utl::info FLW 63 [format "%s: %d delay cells, group mean arrivals %.3f to %.3f ns over %d groups" $clock $total \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}
