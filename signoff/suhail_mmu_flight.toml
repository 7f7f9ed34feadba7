include = ["signoff/suhail_mmu_flight.limits.toml", "signoff/suhail_mmu.common.toml"]
design = "design.json"
patience = 4

# The ECO writes the flight netlist from its own database, so equiv compares that netlist with the final one,
# and rtl proves it against the frozen RTL.
[files]
synth = "build/suhail_mmu_flight/final.v"
odb = "build/suhail_mmu_flight/final.odb"
gds = "build/suhail_mmu_flight/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/flight/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flight/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/flight/capture.sdc"]

# FROZEN AGAINST THE BASE
[frozen]
start = "build/suhail_mmu/final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the flight revision is an ECO on the routed base, which may add buffers and resize cells but keeps the outline, pins, clock tree and function"

# CHANGE COUNT
# Recorded only. The own check eco_changes judges the 4% bound on the union of these sets.
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
