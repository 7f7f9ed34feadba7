source checks/common.tcl

# The own capture takes each macro's dout at the edge at which the macro starts its next read, which no Liberty
# arc covers, so every corner must clock each copy's capture flops no later than that copy's macros.
run_check capture_clock 0ns {
  set corners {slow typical fast}
  read_corners $corners
  read_db [input_file CHECKS_ODB]
  set block [ord::get_db_block]
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  read_corner_spef $corners
  report_worst_slack -min -digits 3

  # CAPTURE FLOPS
  # The registers below each copy's two capture gates, found by walking their clock nets up through buffers.
  set gates [dict create]
  foreach copy {0 1 2} {
    foreach word {tag trans} {
      set name u_copy$copy/u_engine.u_lookup.u_gate_$word.u_gate
      set gate [$block findInst $name]
      if {$gate eq "NULL" || ![string match *dlclkp* [[$gate getMaster] getName]]} { error "no clock gate $name" }
      dict set gates $name copy$copy
    }
  }
  set flops [dict create]
  set macros [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      if {![regexp {^u_copy([012])/} [$inst getName] -> copy]} { error "macro [$inst getName] is in no copy" }
      dict lappend macros copy$copy $pin
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
      if {$driver eq ""} break
      set master [[$driver getMaster] getName]
      if {[dict exists $gates [$driver getName]]} {
        dict lappend flops [$driver getName] $pin
        break
      }
      if {![regexp {clkbuf|clkdlybuf|__buf_|dlygate} $master]} break
      set net [[$driver findITerm A] getNet]
    }
  }
  dict for {gate copy} $gates {
    set count [expr {[dict exists $flops $gate] ? [llength [dict get $flops $gate]] : 0}]
    if {$count != 64} { error "$count flops below $gate, where the RTL has 64" }
  }
  foreach copy {copy0 copy1 copy2} {
    if {![dict exists $macros $copy] || [llength [dict get $macros $copy]] != 4} { error "$copy has no four macro clock pins" }
  }

  # MACRO AGAINST ITS CAPTURE, AT EVERY CORNER
  set figures [dict create]
  set worst 1e9
  set where ""
  foreach copy {copy0 copy1 copy2} {
    set capture {}
    dict for {gate owner} $gates {
      if {$owner eq $copy} { lappend capture {*}[dict get $flops $gate] }
    }
    foreach corner $corners {
      set latest [tcl::mathfunc::max {*}[lmap pin $capture {dict get [clock_arrivals $pin] $corner clk}]]
      set macro [tcl::mathfunc::min {*}[lmap pin [dict get $macros $copy] {dict get [clock_arrivals $pin] $corner clk}]]
      set margin [expr {$macro - $latest}]
      puts [format "capture_clock: %s %-7s macro clock %.3f ns, latest capture flop %.3f ns, margin %+.3f ns" \
        $copy $corner $macro $latest $margin]
      dict set figures ${copy}_${corner}_margin_ns [format %.4f $margin]
      if {$margin < $worst} { set worst $margin; set where "$copy $corner" }
    }
  }
  foreach corner {typical fast} {
    if {[dict get $figures copy0_slow_margin_ns] != 0 && [dict get $figures copy0_${corner}_margin_ns] == [dict get $figures copy0_slow_margin_ns]} {
      error "the $corner corner gives the slow corner's figure"
    }
  }
  dict set figures worst_at $where
  finish capture_clock [expr {$worst >= 0.0}] [format %.3fns $worst] 0ns $figures
}
