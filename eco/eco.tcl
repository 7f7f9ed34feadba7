source flow/setup.tcl
source flow/settings/route.tcl
source flow/settings/detail_route.tcl
source flow/settings/finish.tcl
source flow/groups.tcl
source flow/space_ties.tcl
source flow/detours.tcl
source flow/box_guides.tcl
source eco/held_wires.tcl
set base $::env(ECO_BASE)
set out $::env(ECO_OUT)
set_thread_count $::env(THREADS)

set eco_hold_margin 0.03             ;# estimation error only, since the SDC now carries the 60 ps

# BASE DATABASE
read_db $base/route.odb
set block [ord::get_db_block]
finish_setup

# PARASITICS
# Both corners of the base are extracted with the max and min rules that sign-off uses, so that the ECO reads
# nothing but the base database and gives the same result whether or not the base's sign-off run has ended. The
# extraction runs in a session of its own (flow/extract.tcl): in this one it would order the base's wires, and the
# detailed router then stops on wires that it reads as non-orthogonal (DRT-1010, run 070).
exec env EXTRACT_ODB=$base/route.odb EXTRACT_SPEF=$out/base openroad -no_init -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} { read_spef -corner $corner $out/base_$corner.spef }

# FLIGHT CONSTRAINTS
# scan_en and test_mode stay free, as in the flow, so that shift paths get hold repair.
set ::clock_tree_built 1
read_sdc constraints/flight/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports {scan_en test_mode}]
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -violators > $out/eco_slew_before.rpt

# SETUP BOUND
# The ECO keeps setup where the base left it. On a base that meets setup, every endpoint is held at zero slack. On a
# base that misses it, only endpoints that the repair pushes below the base's worst slack are repaired: resizing
# the base's own failing paths is the base's closure, and in run 048's ECO it was 2,400 of the 3,471 changed cells.
set base_setup_wns [sta::worst_slack_cmd max]
set eco_setup_margin [expr {min(0.0, $base_setup_wns)}]
utl::info FLW 83 "base worst setup slack [format %.3f [sta::time_sta_ui $base_setup_wns]] ns; setup repaired below [format %.3f [sta::time_sta_ui $eco_setup_margin]] ns"

# FROZEN CELLS
# The clock network, the macros and the refill stages must not change. The resizer leaves a don't-touch net alone,
# so every clock net is marked. Cells are not marked, since the resizer stops (RSZ-3006) on a net with a don't-touch
# load, such as an enable into a clock gate or the scan enable into a refill flop: each cell on a clock net, driver
# or sink, and each refill flop keeps its master here and gets it back after repair, and legalization leaves
# unchanged cells in place. A resized flop would change its clock net's pins, whose wire must then be routed again
# (run 075's flight: 49 flops resized, 42 clock nets routed again), so no flop or latch master is offered to the
# repair.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__df* */sky130_fd_sc_hd__sdf* */sky130_fd_sc_hd__edf* */sky130_fd_sc_hd__sedf*
  */sky130_fd_sc_hd__dlx* */sky130_fd_sc_hd__dlr* */sky130_fd_sc_hd__dlclkp* */sky130_fd_sc_hd__sdlclkp*}]
set frozen {}
set frozen_masters [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend frozen $net
  }
  foreach iterm [$net getITerms] { dict set frozen_masters [$iterm getInst] [[$iterm getInst] getMaster] }
}
foreach group {refill_north refill_south} {
  foreach inst [[$block findGroup $group] getInsts] { dict set frozen_masters $inst [$inst getMaster] }
}
utl::info FLW 86 "[llength $frozen] clock nets marked, [dict size $frozen_masters] cells on clock nets and refill flops kept"

# BASE SNAPSHOT
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

set base_cells [dict create]
foreach inst [$block getInsts] { dict set base_cells [$inst getName] [cell_state $inst] }
set base_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set base_nets [$net getName] [net_pins $net] }
}

# REPAIR
# Transition first, then hold with the flight uncertainty, and setup so that the ss slack is kept, all on the base's
# extraction; then transition again on placement estimates.
remove_fillers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Each global_route call sets the rip-up iterations, and without the option FastRoute takes 50: on this design's
# overflow the incremental route of run 054's 2,603 touched nets was still in its maze passes after 25 minutes.
global_route -start_incremental -congestion_iterations $congestion_iterations
repair_design
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin [sta::time_sta_ui $eco_setup_margin]
repair_timing -setup -setup_margin [sta::time_sta_ui $eco_setup_margin] -skip_buffer_removal
# The resizer has no extracted figures for the nets that it makes and reads them as unloaded (EST-0027): in a trial
# on run 075's base, a clkbuf_1 that it put at a miss port's root drove 1,100 um at a 7.5 ns transition, and setup
# on the flight's extraction read -6.48 ns. A last transition round on placement estimates, which cover the new
# nets too, took that trial to -2.37 ns (base -2.14 ns on the same reading).
estimate_parasitics -placement
repair_design
assign_new_cells

# The marks set above are taken off once repair is done, and frozen cells that the repair resized get their master
# back.
foreach object $frozen { $object setDoNotTouch 0 }
set restored 0
dict for {inst master} $frozen_masters {
  if {[$inst getMaster] ne $master} {
    $inst swapMaster $master
    incr restored
  }
}
utl::info FLW 89 "$restored cells on clock nets and refill flops given their master back"

# LEGALIZATION
# Cells the repair left alone are locked, so only new and resized cells move.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name] || [dict get $base_cells $name] ne [cell_state $inst]} {
    dict set changed $name 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {1500 300}
foreach inst $locked { $inst setPlacementStatus PLACED }
space_tie_cells
check_placement -verbose

# CHANGE LIST
set counts [dict create added 0 resized 0 moved 0 removed 0]
set list [open $out/eco_changes.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $base_cells $name]} {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set kind added
  } else {
    lassign [dict get $base_cells $name] was_master x y orient
    if {$was_master ne $master} {
      set kind resized
    } elseif {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      set kind moved
    } else {
      continue
    }
  }
  dict incr counts $kind
  puts $list "$kind $name $master"
}
dict for {name state} $base_cells {
  set master [[ord::get_db] findMaster [lindex $state 0]]
  if {[$block findInst $name] eq "NULL" && [$master getType] eq "CORE"} {
    dict incr counts removed
    puts $list "removed $name [lindex $state 0]"
  }
}
close $list
utl::info FLW 87 "changed cells: $counts"

# TOUCHED NETS
# The router keeps old wires on a net whose pins changed or moved, so those wires are destroyed and routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name] && [dict get $base_cells $name] eq [cell_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $base_nets $name] || [dict get $base_nets $name] ne [net_pins $net]} { dict set touched $name $net }
}
set destroyed 0
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 88 "[dict size $touched] nets touched, $destroyed routed wires destroyed"
global_route -end_incremental -allow_congestion -congestion_iterations $congestion_iterations

# DETAILED ROUTE AND ANTENNAS
# Only the touched nets are routed again. The clock nets that the ECO does not touch are held fixed, so that the
# router neither rips up nor patches them: with every signal wire routed again from the guides, run 075's flight
# changed 211 such clock wires in its detailed route. A clock wire that passes within 1 um of a changed cell stays
# free, since the router leaves a short between two fixed shapes, such as a held via and a resized cell's pin. Extraction runs in a session of its own, because in this one
# it ordered the base's wires and the router then stopped on wires that it read as non-orthogonal (DRT-1010, run
# 070). Antennas are checked, not repaired: jumper repair on a detailed route found the same 2,698 violations in
# each of its five iterations in run 040's ECO (GRT-0121: one iteration only with that source).
suppress_message ODB 62
set clock_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[$net getSigType] eq "CLOCK" && ![dict exists $touched [$net getName]]} { lappend clock_nets $net }
}
set changed_cells {}
foreach name [dict keys $changed] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { lappend changed_cells $inst }
}
lassign [clock_nets_clear_of $clock_nets $changed_cells [expr {round(1.0 * [$block getDbUnitsPerMicron])}]] clear near
set held [hold_wires $clear]
utl::info FLW 85 "[dict size $held] clock wires held fixed, [llength $near] left free beside changed cells, [dict size $touched] touched nets routed again"
# As in the route stage, nets that the global route left through a macro or took far round congestion get guides
# that clear the macros. Run 069's flight was routed without them (setup -5.08 ns, 1,052 transition misses).
box_guides_through_macros $through_depth
box_guides_detoured $detour_ratio $detour_extra
detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter $droute_iterations -verbose 1
utl::info FLW 144 "[release_wires $held] clock wires given back as in the base"
check_antennas -report_file $out/eco_antenna.rpt

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -violators > $out/eco_slew_after.rpt
report_design_area

# VIEWS
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v
write_sdc $out/final.sdc
