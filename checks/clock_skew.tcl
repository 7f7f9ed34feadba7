source checks/common.tcl

run_check clock_skew 0.25ns {
  source flow/setup.tcl
  read_db [input_file CHECKS_ODB]
  set block [ord::get_db_block]

  # CLOCK TREE
  # Flops on a clock port's own net mean that no tree was built, and propagated timing would then report
  # the delay of one huge net.
  foreach clock {clk pclk} {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no $clock port" }
    set direct 0
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isSequential]} { incr direct }
    }
    if {$direct > 0} {
      puts "clock_skew: $direct register clock pins sit on the $clock port net, so the clocks are ideal"
      finish clock_skew 0 ideal 0.25ns [dict create error "no clock tree on $clock"]
    }
  }

  # TIMING
  read_sdc constraints/func.sdc
  source $platform/setRC.tcl
  set_propagated_clock [all_clocks]
  read_corner_spef {slow}
  report_worst_slack -max -digits 3

  # ARRIVALS AT THE SLOW CORNER
  # Each flop's arrival is taken midway between its early and late arrival, which takes the 5% derate out,
  # because clock OCV between copies has its own share of the vote-path budget.
  set arrivals [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set times [clock_arrivals $pin]
    if {![dict exists $times slow]} { error "no slow-corner arrival at [get_full_name $pin]" }
    dict for {clock nanoseconds} [dict get $times slow] {
      dict lappend arrivals "$clock [copy_of $inst]" $nanoseconds
    }
  }

  # SPREAD BETWEEN BRANCHES
  # For every two branches a and b, the latest flop of a against the earliest flop of b.
  set figures [dict create]
  set pass 1
  set worst {}
  foreach {clock branches} {clk {copy0 copy1 copy2 top} pclk {copy0 copy1 copy2}} {
    set spread 0.0
    foreach branch $branches {
      if {![dict exists $arrivals "$clock $branch"]} { error "no $clock flops in $branch" }
      set values [dict get $arrivals "$clock $branch"]
      set low($branch) [tcl::mathfunc::min {*}$values]
      set high($branch) [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
      puts [format "clock_skew: %-4s %-5s %5d flops, arrival min %.3f mean %.3f max %.3f ns" \
        $clock $branch [llength $values] $low($branch) $mean $high($branch)]
      foreach {key value} [list flops [llength $values] min_ns $low($branch) mean_ns $mean max_ns $high($branch)] {
        dict set figures ${clock}_${branch}_$key [format %.4g $value]
      }
    }
    foreach a $branches {
      foreach b $branches {
        if {$a ne $b} { set spread [expr {max($spread, $high($a) - $low($b))}] }
      }
    }
    dict set figures ${clock}_spread_ns [format %.4f $spread]
    if {$spread > 0.25} { set pass 0 }
    lappend worst [format "%s=%.3fns" $clock $spread]
  }
  finish clock_skew $pass [join $worst ,] 0.25ns $figures
}
