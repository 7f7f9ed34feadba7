# CLOCK TREE
set output_buffer sky130_fd_sc_hd__buf_4
set clock_branch_buffer sky130_fd_sc_hd__clkbuf_16
set clock_branch_depth 20.0         ;# first branch buffer below the clock pin
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set clock_delay_cell sky130_fd_sc_hd__clkbuf_2   ;# about 0.2 ns at the slow corner ahead of one pin, the step of the latency balance
set clock_delay_rounds 4
set clock_leaf_cells {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4}   ;# ahead of a leaf driver: about 0.18 and 0.22 ns
set clock_leaf_rounds 8
set clock_leaf_tolerance 0.04       ;# a leaf's mean this far from the target gets its last cell changed
set clock_late_tolerance 0.1        ;# a gate's flops this far after the branches move one level up
set clock_macro_cell sky130_fd_sc_hd__clkbuf_2
set clock_macro_margin 0.30         ;# macro clock pins after their capture flops at ss, on placement estimates (run 075: the extraction read up to 0.15 ns less)
set clock_macro_rounds 6

# REPAIR AFTER THE TREE
set setup_margin 0.0
set setup_repair_tns 100
set hold_margin 0.06                ;# on top of the SDC's 40 ps, for the late change's 60 ps and estimation error
