source flow/setup.tcl
source flow/settings/place.tcl
source flow/groups.tcl
open_stage $out/floorplan.odb

# PORT BUFFERS AND FANOUT TREES
# Nets of a few thousand loads (resets, scan enables) take repair hours once placed, so their trees are
# built by gain before placement.
buffer_ports -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_design -pre_placement
assign_new_cells

# OUTPUT CELLS
# Each output's buffer and voter stand beside its pin through global placement, held fixed there. Left free,
# these top-level cells have only the channels between the fences; after the timing reweighting the top-level
# region stopped converging (overflow 0.2 to 0.7 from iteration 290 to 2,143) and its wire length doubled, which
# left 17% more wire after legalization than the same design with that region converged.
set output_cells [place_output_cells]
foreach inst $output_cells { $inst setPlacementStatus FIRM }

# GLOBAL PLACEMENT
split_fences
# Timing weights come from virtual repair only, since a buffer kept inside gpl would join no fence. One
# reweighting pass at 40% overflow instead of the default two, because each pass repairs and rebuffers the whole
# design (about 10 minutes) and the second brought no better slack.
global_placement -timing_driven -timing_driven_net_reweight_overflow $timing_driven_overflow -keep_resize_below_overflow 0 \
  -density $place_density -pad_left 1 -pad_right 1
spread_widened_copies
restore_fences
foreach inst $output_cells { $inst setPlacementStatus PLACED }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK GATES
# Each clock gate moves to the centre of the flops it clocks, so that its gated net stays inside their cluster
# and the tree balances gated flops against free ones with short branches.
set gates 0
foreach inst [$block getInsts] {
  if {![string match $clock_gate_masters [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  incr gates
}
utl::info FLW 16 "$gates clock gates moved to their flops"

# INPUT ROOTS
set root_ports [split_ports]
foreach port $root_ports {
  place_roots $port
}
utl::info FLW 15 "roots placed beside [llength $root_ports] pins"
# Sign-off times scan_en's setup in the shift mode at 40 ns, and holds test_mode constant by case analysis in
# every mode, so their setup paths are left out of repair at 12 ns here, as after the clock tree. Their hold
# paths stay in.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# SCAN CHAINS
source flow/scan_stitch.tcl

# SRAM DATA BUFFERS
# Each din and dout pin gets its own buffer at the pin, because the macro allows 27.6 fF on dout and legalization
# can pull a capture flop hundreds of microns away. The short net is kept from repair so the buffer stays.
set data_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set data_buffers 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  regexp {^u_(copy[012])/} [$macro getName] -> copy
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![regexp {^d(in|out)[01]\[\d+\]$} $pin] || $net eq "NULL"} continue
    set name [$macro getName]_[string map {[ _ ] ""} $pin]
    set buffer [odb::dbInst_create $block $data_buffer ${name}_buffer]
    set stub [odb::dbNet_create $block ${name}_stub]
    $iterm disconnect
    $iterm connect $stub
    if {[$iterm isOutputSignal]} {
      [$buffer findITerm A] connect $stub
      [$buffer findITerm X] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $stub
    }
    set box [$iterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    [$block findGroup $copy] addInst $buffer
    $stub setDoNotTouch 1
    incr data_buffers
  }
}
utl::info FLW 40 "$data_buffers SRAM data pins buffered"
estimate_parasitics -placement

# LEGALIZATION
detailed_placement -max_displacement {1500 300}
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
check_setup -verbose
check_power_grid -net vccd1
check_power_grid -net vssd1

write_db $out/gpl.odb
