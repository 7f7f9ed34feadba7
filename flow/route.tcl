source flow/setup.tcl
source flow/settings/route.tcl
source flow/settings/detail_route.tcl
source flow/groups.tcl
source flow/detours.tcl
source flow/box_guides.tcl
# The tree exists, so the port budgets follow its mean arrival, as in sign-off.
set ::clock_tree_built 1
open_stage $out/grt.odb
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports {scan_en test_mode}]

# ROUTES THROUGH MACROS AND ROUND CONGESTION
box_guides_through_macros $through_depth
box_guides_detoured $detour_ratio $detour_extra

# DETAILED ROUTE
set_thread_count $::env(THREADS)
detailed_route -output_drc $out/route_drc.rpt \
  -droute_end_iter $droute_iterations -verbose 1
check_antennas -report_file $out/route_antenna.rpt

write_db $out/route.odb
