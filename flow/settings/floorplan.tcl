# FLOORPLAN
set utilization 0.46                ;# at RTL freeze
set aspect 1.5                      ;# width over height
set frozen_core_width 2676.28       ;# 46.01% at RTL freeze (commit cb6fb20)
set frozen_core_height 1784.32
set core_margin 12.0
set macro_master sky130_sram_2kbyte_1rw1r_32x512_8
set edge_band 45.0                  ;# macro to core edge, owned by the macro's copy
set macro_channel 60.0
set macro_inset 60.0                ;# west pair and east macro from the core's side edges
set macro_grid 6.9                  ;# macro top edges sit 0.8 above this grid
set macro_grid_offset 0.8
set strip 40.0                      ;# top-level strips on the west and east edges
set port_keepout 170.0              ;# free of copy cells beside the west strip, for the miss-port nets
set copy_gap 30.0                   ;# between regions of different copies
set side_channel 30.0               ;# owning copy's channel beside an outer macro face
set inner_band 45.0                 ;# copy 1's band along its macros' inner faces
set middle_stripe_share 0.3333       ;# copy 1's part of the band between the macro rows
set neck 90.0                       ;# copy 1's macro nets under 60% of its vertical tracks
set refill_depth 60.0               ;# refill stage boxes below the north pins and above the south pins
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set pin_layer_horizontal met3
set pin_layer_vertical met2
set miss_pin_pitch 1.36              ;# two met3 tracks, 588 um for the 432 miss-port pins
set input_root_buffer sky130_fd_sc_hd__buf_4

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
set met4_pitch 217.12               ;# a vccd1 and a vssd1 strap each; each strap and its via stacks take about 3 met4 and 3 met2 tracks
set met5_pitch 27.2
