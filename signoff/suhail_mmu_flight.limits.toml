kind = "block"
kit = "sky130hd"
cells = 70000                      # ceiling, twice the 35,000 planned instances

[limits]
ir_drop_pct = 3

[timing]
max_slew_ns = 1.0                  # flight stepping
max_delay_ns = 12.0                # crossings and asynchronous inputs

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 12.0
uncertainty_ns = [0.06, 0.36]

[[timing.clock]]
name = "pclk"
modes = ["func", "capture"]
period_ns = 20.0
uncertainty_ns = [0.06, 0.36]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.36]

# MISS PORTS, WEST
[[timing.port]]
name = "miss*"
modes = ["func", "capture"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# AXI4 READ MASTER, EAST
[[timing.port]]
name = "m_axi_*"
modes = ["func", "capture"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# REFILL PASS-THROUGH, NORTH TO SOUTH
[[timing.port]]
name = "refill_in*"
modes = ["func", "capture"]
input_ns = [0.0, 6.6]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "refill_out*"
modes = ["func", "capture"]
output_ns = [0.0, 6.6]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# APB, NORTH
[[timing.port]]
name = "apb_*"
modes = ["func", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# OTHER PORTS
[[timing.port]]
name = "*"
modes = ["func", "capture"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# THROUGHPUT AND HIT LATENCY
[[goal]]
figure = "bench_lookups_per_kcycle"
min = 990

[[goal]]
figure = "bench_hit_latency_cycles"
max = 5

# OUTLINE, FIXED AT RTL FREEZE
# 2,701.1 x 1,811.5 um die (core 2,676.3 x 1,784.3 um, 3:2 at 46.01% starting utilization)
[[goal]]
figure = "die_area_um2"
min = 4892000
max = 4894000
