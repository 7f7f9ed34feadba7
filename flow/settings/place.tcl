# PLACEMENT
set place_density 0.32               ;# fills the east ends of the stripes, which 0.40 left empty
set timing_driven_overflow {40}
set setup_margin 0.0
set setup_repair_tns 100
set clock_gate_masters sky130_fd_sc_hd__sdlclkp_*
