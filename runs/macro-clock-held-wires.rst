Run 076: macro clock cells beside their pins, held clock wires in the ECO
=========================================================================

Run 075 left two parts of the root-change layout unmet: the macro clock pins
of copy 2 arrived up to 0.242 ns at ss before their latest capture flop, and
the flight ECO changed 253 of the base's 1,986 clock wires. Run 076 changes
the clock balance and the ECO, with the RTL of 116c224 unchanged:

- The macro clock delay cells join the copy group of the flops that take
  the macro's dout and stand 2 um outside the macro's edge nearest the pin
  (07e24ba, f21dfcb). The macros belong to no group, so in run 075 the cells
  were top-level cells and the legalizer took them out of the copy fences,
  up to 600 um from their pins, where the global route stage upsized eight.
- The balance's margin is 0.30 ns on the placement estimate instead of 0.10
  (fc49257), since run 075's extraction read up to 0.15 ns less than the
  estimate.
- The ECO offers no flop or latch master to the repair and gives every cell
  on a clock net its base master back; only touched nets lose their wires;
  the clock wires are re-encoded as fixed for the detailed route and given
  back entry for entry after it (c028aaf, eco/held_wires.tcl); and a last
  transition round runs on placement estimates (fa2deac).

Trials of the ECO
-----------------

Three trials ran the ECO on run 075's base (its ``route.odb``) on 6 threads,
beside the base's layout below, each read with the flight SDC on its own
extraction at ss (flow/extract.tcl and ``report_checks``, not sign-off):

============================================ ========== ========== ==========
trial                                        1          2          3
============================================ ========== ========== ==========
touched nets only routed again               yes        yes        yes
flops and clock cells kept                   yes        yes        yes
clock wires held fixed                       no         yes        yes
last transition round on estimates           no         no         yes
detailed route to 0 violations (min)         14.6       15.3       13.0
clock wires changed (own ``frozen_cells``)   32         0          0
setup at ss on its extraction (ns)           --         -6.48      -2.37
pins over 1.0 ns at ss                       --         1,262      1,198
============================================ ========== ========== ==========

In trial 1 no clock net was touched, so its 32 changed clock wires are
nets that the detailed router patched or rerouted near the changes. In trial 2 the worst
path ran through a ``clkbuf_1`` that the repair put at miss port 1's root
for copy 1: the resizer read its new output net as unloaded on the base's
extraction (EST-0027), and on the flight's extraction it drove 409 fF over
1,100 um at 7.5 ns. The last round on placement estimates sized it. Of
trial 3's 1,198 pins over the limit, 158 nets keep the base's wires (among
them the APB read-data vote inputs, over 2 ns in the base too), 62 were
routed again and 57 are new; those were not traced further.

Layout
------

Run 076 built the stages from the tree to GDS from c028aaf (the stage inputs
of fc49257) in a clean clone on 8 threads, starting from run 075's placed
database (its stage inputs are unchanged), and ran ``make signoff
SIGNOFF_ARGS=--record`` there at fa2deac. The first tree start stopped on a
Tcl error in the group lookup (f21dfcb mends it), and the second, with the
0.10 ns margin, was stopped after its tree for the margin change.

======================================== ================= =================
figure                                   run 075           run 076
======================================== ================= =================
stage times (s): cts, grt, route         975, 2,739, 3,470 953, 2,107, 2,232
global route overflow after the tree     3,215             3,277
global route stage's end: setup, TNS     -1.420, -354.0    -1.859, -372.9
clock drivers upsized at global route    37 (8 macro cells) 27 (none)
detailed route iterations to 0           19                12
setup at ss, sign-off (ns), endpoints    -2.16, 1,342      -1.90, 1,237
setup TNS at ss, sign-off (ns)           -918              -762
output setup at ss (ns)                  -1.00             -1.02
hold, sign-off (ns)                      +0.075            +0.100
clock slew at tt                         158.37 ps, 3 pins 152.37 ps, 3 pins
transition misses at ss, worst (ns)      151, 2.28         129, 2.30
transition misses at tt                  0                 5 (1.576 ns)
capacitance misses at ss                 7                 5
nets over the antenna ratio              399               414
clock skew between copies (own check)    0.572             0.562
macro clock against capture (own check)  -0.242 ns at ss   -0.002 ns at ss
power (mW)                               153.2             152.7
======================================== ================= =================

The balance put one ``clkbuf_2`` beside each macro clock pin, measured 0.28
to 0.38 ns for it there, and added cells in five rounds until each pin was
0.31 to 0.45 ns after its latest capture flop at ss on the placement
estimate. Every delay cell stands within 10 um of its pin. On the global
route's estimate the own check read +0.29 to +0.34 ns at ss and +0.136 ns at
ff. On the extracted base it reads +0.139 (copy 0), -0.002 (copy 1) and
+0.269 ns (copy 2) at ss, +0.037 ns and more at tt and +0.055 ns and more
at ff: the extraction puts copy 1's latest capture flop 0.61 ns later than
the estimate and its macro pins only 0.27 ns later. The check fails by 2 ps
at ss on copy 1 and is listed.

Sign-off's worst setup path now runs from a stage-3 flop of copy 0 into a
chunk flag of copy 2's queue-entry vote (-1.90 ns). The shift mode's
``scan_en`` paths into the pclk chains miss the 12 ns crossing bound by
17.13 ns at ss, as in run 075. A 40 ns bound was tried again on sign-off
1.6d in an early run of a scratch clone and failed its sdc check as before
(``limits/shift: set_max_delay: 40 (at most 12)``); the row keeps its
``tool:`` reason.

Flight
------

The first flight (at fa2deac) held every untouched clock wire fixed: 2,007
of them, as no clock net's pins changed. Its detailed route reported no
violation, but sign-off's routing and LVS checks found four shorts, each
between a held clock via or met1 wire and a pin of a cell that the ECO had
resized or added beside it (for example ``clknet_leaf_181_clk_u_copy0_regs``
and ``xcopy[1367]`` at ``u_copy0/_09336_/B``): the router checks no fixed
shape against another. Its sign-off, stopped after LVS, read setup -1.90 ns
(1,152 endpoints) and 1,185 pins over 1.0 ns at ss. Since 13c5511 a clock
wire that passes within 1 um of an added, resized or moved cell stays free
(202 of 2,007 on these changes), and the router may mend it; the flight
branch ran again at 13c5511.

The second flight ran the ECO at 13c5511 on the same base on 8 threads
(1,348 s, beside a continuous-integration run; the first took 1,658 s beside
the base's sign-off): 216 cells
added, 898 resized and 1 moved, 2.16% of the base's 51,691 (own check
``eco_changes``); 2,541 touched nets routed again, 1,805 clock wires held
fixed and given back entry for entry, 202 left free, and a detailed route
clean at the router and at sign-off.

======================================== ================= =================
figure                                   run 075 flight    run 076 flight
======================================== ================= =================
signal wires routed again                every one         2,541 touched nets
setup at ss (ns), endpoints              -4.39, 1,293      -1.90, 1,148
output setup at ss (ns)                  -2.40             -1.03
hold with 60 ps (ns)                     +0.059            +0.079
transition misses over 1.0 ns: ss, tt    1,159, 142        1,187, 123
capacitance misses at ss                 16                7
clock slew at tt                         158.52 ps, 3 pins 153.37 ps, 3 pins
nets over the antenna ratio              414               433
clock wires changed (own check)          253 of 1,986      15 of 2,007
clock skew between copies (own check)    0.595             0.562
macro clock against capture (own check)  -0.212 ns at ss   +0.003 ns at ss
======================================== ================= =================

The ECO's first transition round, on the base's extraction, found 6,070
pins over 1.0 ns; after its last round, on placement estimates, 179 pins
read over the limit, where sign-off's extraction finds 1,187 (worst 2.27
ns, on the net of an APB read-data voter and its antenna diode).

Both revisions are SIGNOFF OPEN (24 and 25 checks passed): they pass
routing, DRC, LVS, equiv, rtl, gatesim and IR, and the scan shift and reset
simulations pass on both netlists. Their rows of runs/signoff.csv were
recorded by sign-off in this run.
