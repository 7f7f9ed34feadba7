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

The flow to GDS took 3 h 26 min, 19 minutes more than run 048's on the same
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
