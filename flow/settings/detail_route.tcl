# DETAILED ROUTING
set droute_iterations 64            ;# the router stops once clean; on run 061's global route it went from 49,155 to 1,134 violations in six iterations
set detour_ratio 2                   ;# a net's global route longer than this times its pins' half-perimeter,
set detour_extra 200                 ;#   plus this many um, gets its pins' box as guides before the route
