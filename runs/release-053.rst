Run 053: make signoff of both revisions from a clean clone
==========================================================

Run 053 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone
of commit 3cab84d with an empty build folder, started at 23:24. At 23:59,
while the clock-tree stage ran, the clone was fast-forwarded to commit
e897b0b, which changes only ``eco/eco.tcl`` and ``doc/integration.rst``
(runs 054 to 056, ``eco-speed.rst``). No stage that reads either file had
started: each flow stage is redone when the content of its inputs changes,
and the stages before the ECO read neither file, so every step of the run
used the files of e897b0b. The base's flow is that of run 048 with the twin
clock nets named apart (commit 788b8fc).

Base flow
---------

============================== ===================================
stage                          wall time, figures
============================== ===================================
synthesis                      69 s
floorplan                      11 s
global placement               482 s
placement                      864 s
clock tree                     3,199 s; WNS -1.070 ns, TNS -52.1 ns,
                               hold +0.061 ns (as runs 048 and 052)
global route                   5,711 s; overflow 11,023 (met2
                               6,118); WNS -2.868 ns, TNS -514.7 ns
                               on global-route parasitics, hold
                               +0.001 ns
detailed route                 1,692 s; 85,948 violations of its
                               own (the initial iteration only)
finishing                      98 s
============================== ===================================

The flow to GDS took 3 h 23 min, 16 minutes more than run 048's on the same
inputs: runs 054 to 057 shared the machine during the clock tree and the
first quarter hour of the global route. Every figure of the flow equals run
048's, down to the cut counts (4,496 and 4,286 nets, 2,359 and 2,071 of the
overflow) and the detailed router's violations within ten.

Base sign-off
-------------

Sign-off's verdict on the base is SIGNOFF OPEN (not signed off): 21 checks
pass, and mutants, routing, antenna, drc, lvs, slack, clocks and electrical
fail, each with its row in signoff/pending. The final netlist now reads:
structure, equiv, rtl, gatesim, crossings, power (143.7 mW), IR (0.209%,
3.76 mV) and parasitics pass, all of which stopped on run 048's netlist. The
layout figures are run 048's:

=============================== ===================================
figure                          run 053 (sign-off unless noted)
=============================== ===================================
setup at ss, func and capture   -4.502 ns (1,569 of 11,115 endpoints,
                                TNS -1,505 ns), copy 2's own[1] into
                                copy 0's scrubber state_q[28]
output setup at ss              -1.615 ns (29 of 370)
hold at ff, tt, ss              +0.021, +0.033, +0.175 ns (passes)
transition misses               466 at ss (worst 4.09 ns), 73 at tt,
                                14 at ff
capacitance misses              50 at ss, 3 at tt
clock slew at tt                486 ps on 196 of 5,379 pins
port skew at ss                 0.566 ns (22 of 1,789 port registers,
                                copy 2's pmq_entries latest)
router violations, shorts       27,051; 35,448 shorts in the trace
antenna                         1,641 nets
DRC                             8,639 markers (m1.2 4,926, m3.2 1,519,
                                m2.2 1,003, m1.7 935, ct.2 119, one
                                npc.2)
LVS                             3 faults at macro edges, 1,703 shorts
mutants                         25 of 30 (83.3% against 85%)
placed cells                    55,978
=============================== ===================================

Own checks on the final database: copy separation (32.64 um), regions,
shared logic, outline (45.20% at the floorplan, 51.41% final), hold buffers
(0.34%) and clock skew (0.232 ns on clk, 0.055 ns on pclk) pass; voted bits
(1,057 against 1,000) and cut count (75.9% and 73.5% against 70%) fail. The
scan shift simulation passed through all 17 chains (2,713 bits over 475
shifts), and the four-state reset simulation passed (51 s). The base's views
were written to build/views/base.

Flight ECO
----------

The ECO of e897b0b took 2,387 s (run 048's had not ended after more than
two and a half hours). On the base with the flight SDC, setup read -4.486 ns
(TNS -1,512.6 ns). Transition repair found 1,194 slew and 4 capacitance
misses, resized 801 cells and inserted 136 buffers; hold repair inserted 14
buffers for 14 endpoints; no endpoint fell below the base's worst setup
slack, so setup repair changed nothing. Changed cells: 150 added, 801
resized, 2 moved (953, 1.70% of 55,978), 2,605 nets touched. The incremental
global route with eight rip-up passes, then every signal wire (53,802)
destroyed and routed again: pin access 5 min 8 s, the initial iteration
22 min 53 s, 89,013 violations of the router's own. Antenna check: 1,621
nets. New cells join the group of the copy that they drive and were moved
into its fence, the farthest by 852 um (FLW-0021), and the flight's worst
transition misses are on such buffers.

Flight sign-off
---------------

Sign-off's verdict on the flight is SIGNOFF FAIL (not signed off), since
signoff/pending held no row for the flight configuration when the run
started: 22 checks pass, among them equiv and rtl (the flight netlist
against the ECO's and against the frozen RTL), frozen (outline, pins, ports,
clock tree and logic against the base's final database), gatesim,
structure, crossings, parasitics, power (143.9 mW) and IR (0.210%); mutants,
routing, antenna, drc, lvs, slack, clocks and electrical fail. Rows for them
were added after the run.

=============================== ===================================
figure                          flight of run 053 (sign-off)
=============================== ===================================
setup at ss, func and capture   -4.370 ns (1,803 of 11,115 endpoints,
                                TNS -2,791 ns), from the miss port
                                1 input into copy 2's slot vote
output setup at ss              -1.758 ns (31 of 370)
recovery at ss                  -0.195 ns (5 of 4,962), copy 0's
                                core reset synchronizer into copy 2's
                                queue-entry vote counters
hold at ff, tt, ss (60 ps)      +0.023, +0.059, +0.188 ns (passes)
transition misses (1.0 ns)      1,862 at ss (worst 6.75 ns), 406 at
                                tt, 145 at ff
capacitance misses              36 at ss, 8 at tt, 2 at ff
clock slew at tt                494 ps on 237 of 5,379 pins
port skew at ss                 0.538 ns (22 of 1,789)
router violations, shorts       26,935; 36,552 shorts in the trace
antenna                         1,621 nets
DRC                             9,079 markers (m1.2 5,012, m3.2
                                1,352, m1.7 1,331, m2.2 1,093, ct.2
                                135, m2.7 84, m4.2 31, 11 rules with
                                fewer, one npc.2 among them)
LVS                             3 faults at macro edges, 1,699 shorts
placed cells                    56,128
=============================== ===================================

The flight's own checks: instances changed 1.70% against 4% (150 added, 801
resized, 2 moved against 55,984 base cells; sign-off's frozen check counts
150 added, 801 resized and 483 moved, a resized cell that also moved in
both, and 32,773 nets routed again), frozen cells (0 of 294 macros
and refill flops differ), hold buffers 0.36% against 8%, copy separation,
regions, shared logic and outline pass; clock skew between copies fails at
0.264 ns against 0.25 ns, since every clock wire was routed again (copy 0's
latest flop moved from 6.113 to 6.146 ns), and voted bits and cut count fail
as in the base.

Against run 028's flight (the last whose flight branch ended): transition
misses fell from 3,594 to 1,862, the worst from 22.62 to 6.75 ns, DRC from
9,945 to 9,079 markers and LVS macro-edge faults from 11,598 to 3, and the
change count from 6.79% to 1.70%. The worst transition misses are on
buffers that the repair added and that were moved into their copy's fence
(``load_slew36633``, ``wire36642``), and on nets the full reroute detoured.

Branches, views and the tag
---------------------------

The GDS of the base was written at 02:47, 3 h 23 min after the start. The
base's branch (sign-off run 56 minutes with drc the longest check, own checks,
scan shift, reset simulation and views) ended at 03:56. The flight's branch
(ECO 2,387 s, its GDS, its sign-off run 56 minutes, own checks, scan shift and
reset simulations, views) ended at 04:35, so the whole run took
5 h 11 min. ``make signoff`` exits non-zero, as it lists the steps that
failed: the base's and the flight's own checks (voted bits and cut count,
and the flight's clock skew) and the flight's sign-off run. The views of
both revisions (GDS, netlist, LEF, Liberty and SPEF at each corner in a
session of its own, and SDC for each mode) were written to build/views.

``runs/signoff.csv`` holds the figures that both sign-off runs wrote with
``--record``. Commit e897b0b is tagged v1.0: the release is run 053's, and it
is not signed off.
