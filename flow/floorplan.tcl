source flow/setup.tcl
source flow/settings/floorplan.tcl
source flow/groups.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_verilog $out/synth.v
link_design $top
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram [[ord::get_db] findMaster $macro_master]
set macro_width [expr {[$sram getWidth] / double($dbu)}]
set macro_height [expr {[$sram getHeight] / double($dbu)}]

# OUTLINE
# The frozen outline holds cells, taps and macros, counting every flop at its scan size.
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_map [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_map [$master getName]]]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$macro_count != 6} {
  utl::error FLW 1 "expected 6 $macro_master instances, found $macro_count"
}

set site_width 0.46
set row_height 2.72
set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu) / $dbu}]
set tap_density [expr {$tap_area / (2.0 * $tap_distance * $row_height)}]
# The outline was sized at RTL freeze for 46% and stays fixed, so a later netlist only changes its utilization.
set core_width $frozen_core_width
set core_height $frozen_core_height
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set x0 $margin_x
set y0 $margin_y
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
utl::info FLW 2 [format "cells %.0f um2, macros %.0f um2, core %.1f x %.1f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site unithd \
  -die_area [list 0 0 [expr {$x1 + $margin_x}] [expr {$y1 + $margin_y}]] \
  -core_area [list $x0 $y0 $x1 $y1]
source $platform/make_tracks.tcl
finish_setup

# MACROS
# North row R0 with port 0 facing south, south row MX with port 0 facing north. Copy 0 and copy 2 hold the
# west pairs, copy 1 the east end of both rows.
proc snap {value grid} { expr {round($value / $grid) * $grid} }

set north_top [expr {floor(($y1 - $edge_band - $macro_grid_offset) / $macro_grid) * $macro_grid + $macro_grid_offset}]
set north_y [expr {$north_top - $macro_height}]
set south_top [expr {ceil(($y0 + $edge_band + $macro_height - $macro_grid_offset) / $macro_grid) * $macro_grid + $macro_grid_offset}]
set south_y [expr {$south_top - $macro_height}]
set west0_x [expr {$x0 + [snap $macro_inset $site_width]}]
set west1_x [expr {$west0_x + ceil(($macro_width + $macro_channel) / $site_width) * $site_width}]
set west_end [expr {$west1_x + $macro_width}]
set east_x [expr {$x0 + [snap [expr {$core_width - $macro_inset - $macro_width}] $site_width]}]

proc copy_macros {copy} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::macro_master && [string match "u_copy$copy/*" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 2} { utl::error FLW 3 "u_copy$copy holds [llength $found] macros, not 2" }
  return [lsort $found]
}
lassign [copy_macros 0] copy0_way0 copy0_way1
lassign [copy_macros 1] copy1_way0 copy1_way1
lassign [copy_macros 2] copy2_way0 copy2_way1

place_macro -macro_name $copy0_way0 -location [list $west0_x $north_y] -orientation R0 -exact
place_macro -macro_name $copy0_way1 -location [list $west1_x $north_y] -orientation R0 -exact
place_macro -macro_name $copy1_way0 -location [list $east_x $north_y] -orientation R0 -exact
place_macro -macro_name $copy2_way0 -location [list $west0_x $south_y] -orientation MX -exact
place_macro -macro_name $copy2_way1 -location [list $west1_x $south_y] -orientation MX -exact
place_macro -macro_name $copy1_way1 -location [list $east_x $south_y] -orientation MX -exact
foreach name [list $copy0_way0 $copy0_way1 $copy1_way0 $copy2_way0 $copy2_way1 $copy1_way1] {
  [$block findInst $name] setPlacementStatus FIRM
}

# REGIONS
# Exclusive fences keep each copy apart from the others by copy_gap. Copy 1 owns both east macros and
# reaches them through necks across the stripes of copy 0 and copy 2, which narrow under those macros.
# Copy 1's stripe also carries every net between copies 0 and 2, so it gets the larger share of the band.
set band [expr {$north_y - $south_top - 2 * $copy_gap}]
set stripe [expr {$band * (1.0 - $middle_stripe_share) / 2.0}]
set copy2_top [expr {$south_top + $stripe}]
set copy1_bottom [expr {$copy2_top + $copy_gap}]
set copy1_top [expr {$copy1_bottom + $band * $middle_stripe_share}]
set copy0_bottom [expr {$copy1_top + $copy_gap}]
set west_edge [expr {$x0 + $strip}]
# Every miss-port pin net reaches copies 0 and 2 across the cuts at the west edge, where the copies' own
# vote nets left no vertical tracks for them, so the stripes begin port_keepout further east.
set band_west [expr {$west_edge + $port_keepout}]
set east_edge [expr {$x1 - $strip}]
set pair_edge [expr {$west_end + $side_channel}]
set neck_west [expr {$east_x - $side_channel}]
set neck_east [expr {$neck_west + $neck}]
set north_inner [expr {$north_y - $inner_band}]
set south_inner [expr {$south_top + $inner_band}]

set fences [dict create]
dict set fences copy0 [list \
  [list $west_edge $north_y $pair_edge $y1] \
  [list $band_west $copy0_bottom [expr {$neck_west - $copy_gap}] $north_y] \
  [list [expr {$neck_east + $copy_gap}] $copy0_bottom $east_edge [expr {$north_inner - $copy_gap}]]]
dict set fences copy1 [list \
  [list $band_west $copy1_bottom $east_edge $copy1_top] \
  [list $neck_west $copy1_top $neck_east $north_inner] \
  [list $neck_west $north_inner $east_edge $y1] \
  [list $neck_west $south_inner $neck_east $copy1_bottom] \
  [list $neck_west $y0 $east_edge $south_inner]]
dict set fences copy2 [list \
  [list $west_edge $y0 $pair_edge $south_top] \
  [list $band_west $south_top [expr {$neck_west - $copy_gap}] $copy2_top] \
  [list [expr {$neck_east + $copy_gap}] [expr {$south_inner + $copy_gap}] $east_edge $copy2_top]]

proc to_dbu {value} { expr {round($value * $::dbu)} }
proc dbu_boxes {boxes} {
  lmap box $boxes { lmap value $box { to_dbu $value } }
}

foreach copy {0 1 2} {
  set group [make_group copy$copy EXCLUSIVE [dbu_boxes [dict get $fences copy$copy]]]
  foreach inst [$block getInsts] {
    if {[string match "u_copy$copy/*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
    }
  }
}

# REFILL STAGES
# The first stage sits under refill_in's pins in the north corridor, the second over refill_out's in the south.
proc refill_flops {bus term} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {![string match "$bus\\\[*" [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq $term && [[[$iterm getInst] getMaster] isSequential]} {
        lappend found [$iterm getInst]
      }
    }
  }
  return $found
}
set corridor_west [expr {$pair_edge + $copy_gap}]
set corridor_east [expr {$neck_west - $copy_gap}]
set stage1 [make_group refill_north INCLUSIVE [dbu_boxes [list [list $corridor_west [expr {$y1 - $refill_depth}] $corridor_east $y1]]]]
foreach inst [refill_flops refill_in D] { $stage1 addInst $inst }
set stage2 [make_group refill_south INCLUSIVE [dbu_boxes [list [list $corridor_west $y0 $corridor_east [expr {$y0 + $refill_depth}]]]]]
foreach inst [refill_flops refill_out Q] { $stage2 addInst $inst }
utl::info FLW 4 "refill stages: [llength [$stage1 getInsts]] and [llength [$stage2 getInsts]] flops"

# PINS
# Miss ports on the west edge with port 0 northmost, AXI on the east edge, the refill bus straight across the
# corridor, APB, clocks, resets and irq beside refill_in, and the test pins beside refill_out.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -dictionary -unique $names]
}

proc place_edge_pins {edge names from to} {
  set count [llength $names]
  if {$edge in {left right}} {
    set layer $::pin_layer_horizontal
    set pitch 0.68
    set offset 0.34
    set size {1.0 0.3}
  } else {
    set layer $::pin_layer_vertical
    set pitch 0.46
    set offset 0.23
    set size {0.28 1.0}
  }
  set step [expr {($to - $from) / double($count)}]
  set die [$::block getDieArea]
  set index 0
  foreach name $names {
    set along [expr {floor(($from + ($index + 0.5) * $step - $offset) / $pitch) * $pitch + $offset}]
    switch $edge {
      left   { set location [list 0 $along] }
      right  { set location [list [expr {[$die xMax] / double($::dbu)}] $along] }
      top    { set location [list $along [expr {[$die yMax] / double($::dbu)}]] }
      bottom { set location [list $along 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# The miss ports are centred on copy 1's stripe, so that their nets reach copies 0 and 2 across one cut each
# and stay out of the macro rows.
set miss_pins [llength [port_names miss*]]
set miss_span [expr {$miss_pins * $miss_pin_pitch / 4.0}]
set miss_top [expr {($copy1_bottom + $copy1_top) / 2.0 + 2.0 * $miss_span}]
foreach port {0 1 2 3} {
  set top_y [expr {$miss_top - $port * $miss_span}]
  place_edge_pins left [port_names "miss${port}_*"] [expr {$top_y - $miss_span}] $top_y
}

set middle [expr {($y0 + $y1) / 2.0}]
set axi [port_names m_axi_*]
place_edge_pins right $axi [expr {$middle - 2.0 * [llength $axi]}] [expr {$middle + 2.0 * [llength $axi]}]

set refill_west [expr {($corridor_west + $corridor_east) / 2.0 - 30.0}]
place_edge_pins top [port_names refill_in*] $refill_west $corridor_east
place_edge_pins bottom [port_names refill_out*] $refill_west $corridor_east
place_edge_pins top [port_names {apb_* irq presetn pclk clk rst_n}] $corridor_west [expr {$refill_west - 2.0}]
place_edge_pins bottom [port_names {scan_* test_mode}] $corridor_west [expr {$refill_west - 2.0}]

# SCAN FLOPS
source flow/scan_swap.tcl

# INPUT ROOTS
# The resets and test mode split at their pins like scan_en and the clocks. Every other input splits into one
# root for each owner of its loads, so that no buffer after a pin serves two copies.
foreach port {rst_n presetn test_mode} {
  split_port $port $scan_enable_buffer {copy0 copy1 copy2}
}

set data_roots 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $port in {clk pclk rst_n presetn test_mode scan_en}} continue
  if {[string match scan_in* $port] || [$bterm getNet] eq "NULL"} continue
  set owners [lsort -unique [lmap iterm [[$bterm getNet] getITerms] { port_owner [$iterm getInst] }]]
  if {![llength [lsearch -all -inline $owners copy*]]} continue
  split_port $port $input_root_buffer $owners
  incr data_roots [llength $owners]
}
utl::info FLW 14 "$data_roots input roots on data pins"

# TOP-LEVEL LOGIC
# The output voters, input buffers and scan-enable root are marked, which keeps the assignment of new cells
# from pulling them, or the buffers that they drive, into a copy.
set top_level 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock] && ![string match u_copy* [$inst getName]]} {
    mark_top_level $inst
    incr top_level
  }
}
utl::info FLW 13 "$top_level top-level cells"

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x 2 -halo_width_y 2

# POWER GRID
source flow/pdn.tcl

# REPORT
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
utl::info FLW 5 [format "utilization %.2f%% of %.0f um2" [expr {100.0 * $used / ($core_width * $core_height)}] [expr {$core_width * $core_height}]]
write_db $out/floorplan.odb
