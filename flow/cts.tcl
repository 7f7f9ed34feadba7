source flow/setup.tcl
source flow/settings/cts.tcl
source flow/groups.tcl
source flow/space_ties.tcl
source flow/balance_clock.tcl
open_stage $out/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UNBUFFERED OUTPUTS
# buffer_ports takes outputs whose voters see constant inputs for constants and leaves them unbuffered, so
# the voter drives the pin over a long wire. Each such pin gets a buffer beside it.
set core [$block getCoreArea]
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  if {$driver eq "" || [string match *buf* [[[$driver getInst] getMaster] getName]]} continue
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 3000) / double($dbu)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 3000) / double($dbu)}]
  set name [string map {[ _ ] ""} [$bterm getName]]
  set pin_name [[$driver getInst] getName]/[[$driver getMTerm] getName]
  insert_buffer -net [get_nets -of_objects [get_pins $pin_name]] -buffer_cell $output_buffer \
    -location [list $x $y] -buffer_name output_$name
  foreach iterm [[$bterm getNet] getITerms] { if {[$iterm isOutputSignal]} { mark_top_level [$iterm getInst] } }
  incr buffered
}
utl::info FLW 52 "$buffered outputs buffered at their pins"
detailed_placement -max_displacement {1500 300}

# CLOCK BRANCHES
# Each clock splits at its pin into one branch per copy and one for the top-level flops, so that no clock
# buffer after the pin serves two copies. A copy's branch buffer stands at the centre of its sinks and joins the
# copy's group, so that the copy's own tree starts there and the builder balances the trunks from the pin to the
# three centres (run 019: setup skew 3.0 ns against 4.2, copies' median latencies within 0.32 ns against 0.97).
# The top branch stays in the north corridor under the pin, between the refill stages it serves.
proc sink_owner {inst} {
  if {[regexp {^(u_copy[012])/} [$inst getName] -> owner]} { return $owner }
  return top
}

set branch_master [[ord::get_db] findMaster $clock_branch_buffer]
foreach clock {clk pclk} {
  set pin [$block findBTerm $clock]
  set root_net [$pin getNet]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set sinks [dict create]
  foreach iterm [$root_net getITerms] {
    dict lappend sinks [sink_owner [$iterm getInst]] $iterm
  }
  set index 0
  foreach owner [lsort [dict keys $sinks]] {
    set buffer [odb::dbInst_create $block $branch_master ${clock}_branch_$owner]
    set net [odb::dbNet_create $block ${clock}_$owner]
    $net setSigType CLOCK
    foreach iterm [dict get $sinks $owner] {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm X] connect $net
    set x [expr {$pin_x - round(10.0 * $dbu)}]
    set y [expr {[$pin_box yMin] - round(($clock_branch_depth + 6.0 * $index) * $dbu)}]
    if {$owner eq "top"} {
      mark_top_level $buffer
    } else {
      set x 0
      set y 0
      foreach iterm [dict get $sinks $owner] {
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set x [expr {$x / [llength [dict get $sinks $owner]]}]
      set y [expr {$y / [llength [dict get $sinks $owner]]}]
      [$block findGroup [string range $owner 2 end]] addInst $buffer
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 50 "$clock branch $owner: [llength [dict get $sinks $owner]] sinks, buffer at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
    incr index
  }
}

# CLOCK TREE
# The builder follows the clock from its pins through the branch buffers and the clock gates, and balances the
# gated branches against the others. Built from the branch nets alone, it left the gated branches 3 ns late.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -apply_ndr none
set_propagated_clock [all_clocks]
assign_new_cells

# CLOCK PORT BUFFERS
# The builder's root buffer stands at the centre of the branch buffers, so the clock port drove a long net
# itself: 0.22 pF, 1.24 ns and a 1.65 ns slew at the slow corner from the SDC's driving cell (run 027). A root
# buffer beside each clock pin now drives that net. It feeds the builder's root alone, the clock's single
# point of entry as the pin is.
set inset [expr {round(8.0 * $dbu)}]
set port_master [[ord::get_db] findMaster $clock_root_buffer]
foreach clock {clk pclk} {
  set bterm [$block findBTerm $clock]
  set port_net [$bterm getNet]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  set buffer [odb::dbInst_create $block $port_master ${clock}_port_buffer]
  set net [odb::dbNet_create $block ${clock}_port]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  mark_top_level $buffer
}

# SHARED TRUNK BUFFERS
# The builder's tree from the pin to the branch buffers can give one buffer the branches of two copies, a
# single point of failure for both (the own check shared_logic, run 023). Such a buffer gets a twin for each
# further copy beside it, on the same input, and each twin takes one copy's loads.
proc load_owner {iterm} {
  set group [[$iterm getInst] getGroup]
  if {$group ne "NULL" && [regexp {^copy[012]$} [$group getName]]} { return [$group getName] }
  return top
}
set twins 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  if {$driver eq ""} continue
  set inst [$driver getInst]
  if {[$inst getGroup] ne "NULL" || [regexp {^u_copy[012]/} [$inst getName]] || [[$inst getMaster] isBlock]} continue
  set loads [dict create]
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} { dict lappend loads [load_owner $iterm] $iterm }
  }
  set copies [lsort [lsearch -all -inline -not -exact [dict keys $loads] top]]
  if {[llength $copies] < 2} continue
  set input ""
  foreach iterm [$inst getITerms] { if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm } }
  foreach copy [lrange $copies 1 end] {
    set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$copy]
    set twin_net [odb::dbNet_create $block [$net getName]_$copy]
    $twin_net setSigType CLOCK
    [$twin findITerm [[$input getMTerm] getName]] connect [$input getNet]
    [$twin findITerm [[$driver getMTerm] getName]] connect $twin_net
    foreach iterm [dict get $loads $copy] {
      $iterm disconnect
      $iterm connect $twin_net
    }
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus PLACED
    mark_top_level $twin
    incr twins
  }
}
utl::info FLW 58 "$twins twins of clock buffers that served two copies"
detailed_placement -max_displacement {1500 300}

# LATENCY BALANCE
# Delay cells bring each copy's branch and each clock gate's flops to the latest branch's mean arrival (run 023:
# gated flops 0.5 to 0.7 ns ahead of the free-running ones, copy 1 0.26 ns ahead; on its database the flops'
# arrivals then spread over 0.68 ns instead of 1.25), and then each leaf net to the latest leaf net (run 044:
# 0.232 ns between copies by the own check on placement parasitics, against 0.692 in run 037).
balance_clock_latency clk $clock_delay_cell $clock_delay_rounds $clock_leaf_cells $clock_leaf_rounds \
  $clock_late_tolerance $clock_leaf_tolerance
detailed_placement -max_displacement {1500 300}

# CLOCK CELLS HELD
# The tree's buffers, delay cells and clock gates stay where the balance measured them. Legalized again after
# repair, delay cells in the crowded west ends of the east boxes moved by up to 70 um, and the leaves behind
# them came up to 0.4 ns late (run 045: 0.501 ns between copies after repair, against 0.232 ns before it).
# Only cells whose owner is settled, a copy's group or the top level, are held: the legalizer must still be
# free to move a builder's buffer that belongs to neither out of a fence (run 046 stopped on two such).
set held 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[$inst getGroup] eq "NULL" && ![is_top_level $inst]} continue
  set clock_cell [string match *dlclkp* [$master getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock_cell 1 }
  }
  if {!$clock_cell} continue
  $inst setPlacementStatus FIRM
  incr held
}
utl::info FLW 53 "$held clock cells held in place"
estimate_parasitics -placement

# PORT BUDGETS AFTER THE TREE
# Port delays follow the mean clock arrival, so the SDC is read again now that the tree exists.
set ::clock_tree_built 1
read_flow_sdc
# scan_en and test_mode stay free in the flow's view, so that their nets get buffered and the shift paths get
# hold repair. Sign-off times scan_en's setup at the shift period of 40 ns and holds test_mode constant in every
# mode, so their setup paths are left out here.
set_false_path -setup -from [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
set_max_transition $max_slew_repair [current_design]
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns
repair_timing -hold -hold_margin $hold_margin
assign_new_cells
detailed_placement -max_displacement {1500 300}
space_tie_cells
estimate_parasitics -placement
check_placement -verbose

# REPORTS
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_clock_skew -digits 3
report_checks -path_delay max -scenes slow -group_path_count 100 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $out/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 100 -endpoint_path_count 1 -digits 3 > $out/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/cts_electrical.rpt
report_design_area

write_db $out/cts.odb
