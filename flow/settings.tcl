# FLOORPLAN
set utilization 0.46
set aspect 1.5                      ;# width over height
set core_margin 12.0
set macro_master sky130_sram_2kbyte_1rw1r_32x512_8
set edge_band 45.0                  ;# macro to core edge, owned by the macro's copy
set macro_channel 60.0
set macro_inset 60.0                ;# west pair and east macro from the core's side edges
set macro_grid 6.9                  ;# macro top edges sit 0.8 above this grid
set macro_grid_offset 0.8
set strip 40.0                      ;# top-level strips on the west and east edges
set copy_gap 30.0                   ;# between regions of different copies
set side_channel 30.0               ;# owning copy's channel beside an outer macro face
set inner_band 45.0                 ;# copy 1's band along its macros' inner faces
set neck 60.0
set refill_depth 60.0               ;# refill stage boxes below the north pins and above the south pins
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set pin_layer_horizontal met3
set pin_layer_vertical met2

# SCAN
# Every flop type that synthesis may use, with its scan twin of the same drive.
set scan_map {
  sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
  sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
  sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
  sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
  sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2
  sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4
  sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1
  sky130_fd_sc_hd__dfstp_2 sky130_fd_sc_hd__sdfstp_2
  sky130_fd_sc_hd__dfstp_4 sky130_fd_sc_hd__sdfstp_4
}
set scan_enable_buffer sky130_fd_sc_hd__buf_8

# POWER GRID
set rail_width 0.48
set strap_width 1.6
set met4_pitch 27.14
set met5_pitch 27.2

# PLACEMENT
set place_density 0.40               ;# spreads each copy over its whole stripe, which cut global-route overflow by 70%
set timing_driven_overflow {40}
set max_slew_repair 1.0             ;# late-change transition target, tighter than the SDC's 1.5
set setup_margin 0.0
set setup_repair_tns 100
set hold_margin 0.06                ;# on top of the SDC's 40 ps, for the late change's 60 ps and estimation error

# CLOCK TREE
set output_buffer sky130_fd_sc_hd__buf_4
set clock_branch_buffer sky130_fd_sc_hd__clkbuf_16
set clock_branch_depth 20.0         ;# first branch buffer below the clock pin
set clock_gate_masters sky130_fd_sc_hd__sdlclkp_*
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}

# ROUTING
set signal_layers met1-met4
set clock_layers met3-met4
set layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set gap_adjustment 0.05              ;# met2 in the cell-free gaps between stripes
set congestion_iterations 8         ;# each rip-up pass took 1.5 to 5 minutes on the full block
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_iterations 5
set antenna_margin 30
set droute_iterations 0             ;# the router runs its initial iteration only, which bounds the first pass on a design that global route leaves overflowed

# FINISH
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
