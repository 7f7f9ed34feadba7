Runs 037 to 041: the keep-out floorplan through the flow
=========================================================

Commit b668745 put the three changes of runs 033 to 036 into the flow: the
stripes begin 170 um east of the west strip, placement density 0.32, met4
straps at 217.12 um. These runs take that floorplan through the flow, try
two clock-tree settings and one placement setting on it, and run the whole
``make signoff`` on it from a clean clone.

Run 037: the flow to global route from a clean clone
----------------------------------------------------

A clean clone of commit b668745 ran ``make grt THREADS=8`` with its build
folder empty.

============================== ===================================
stage                          wall time, figures
============================== ===================================
synthesis                      75 s
floorplan                      11 s
global placement               547 s
placement                      917 s; WNS -0.815 ns, TNS -21.3 ns
clock tree                     1,639 s; WNS -0.731 ns, TNS -39.3 ns,
                               hold +0.001 ns, 179 hold buffers,
                               118 delay cells of the latency balance
============================== ===================================

Placement is the same as run 036's, as it should be with the same netlist
and settings. The global-route stage was still running when the machine
that ran it was shut down, and its result is lost; run 040 repeats it.

The placed database went through the same global route as runs 033 to 036
(the flow's layer and gap adjustments, eight congestion iterations, no tree
and no repair): overflow 7,749 (met1 875, met2 4,907, met3 930, met4 1,037),
WNS -5.865 ns and TNS -1,206 ns on global-route parasitics. The own checks
on the clock tree's database read:

================ ======================================== ======
check            figure                                   result
================ ======================================== ======
clock_skew       0.692 ns on clk (copy 2's latest flop at  FAIL
                 6.242 ns), 0.057 ns on pclk
cut_count        75.9% and 73.8% of 5,733 usable tracks   FAIL
copy_separation  32.64 um                                 pass
shared_logic     no cell below a pin serves two copies    pass
copy_regions     every fenced cell in its fence           pass
hold_buffers     0.27% of cell area                       pass
================ ======================================== ======

Run 038: the tree without delay derating
----------------------------------------

The builder balances the clock gates' branches against the free-running
flops and the two macros on the clock with delay buffers of about 1 ns
(CTS-0036). Run 038 built the tree on run 037's placement with
``-delay_buffer_derate 0``. It still inserted 91 delay buffers, and was
stopped before repair. The tree of run 037 has some 17 levels and 5.5 to
5.9 ns of latency at the flops.

Run 039: global placement to an overflow of 0.05
------------------------------------------------

Run 039 took run 037's floorplan and flow with global placement run to an
overflow of 0.05 instead of the flow's setting. Global placement took 522 s
and placement 594 s. Its global route was started, and its result was lost
with the machine before it was read. Nothing was decided from it.

Run 040: make signoff from a clean clone of 4744d33
---------------------------------------------------

A clean clone of commit 4744d33 (the flow of b668745 and the records of runs
032 to 036) ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` with its
build folder empty, from 12:13.

============================== ===================================
stage                          wall time, figures
============================== ===================================
synthesis                      79 s
floorplan                      14 s
global placement               748 s
placement                      1,061 s; WNS -0.815 ns, TNS -21.3 ns
                               (the same as runs 036 and 037)
clock tree                     1,413 s; WNS -0.731 ns, TNS -39.3 ns,
                               hold +0.001 ns
global route                   3,456 s; overflow 10,323 (met1 1,432,
                               met2 5,893, met3 1,427, met4 1,571);
                               WNS -4.274 ns, TNS -728 ns on
                               global-route parasitics, hold -0.159 ns
============================== ===================================

The global route's overflow fell from 21,525 (run 028) and 18,309 (run 031)
to 10,323. The flow's cut count puts 4,497 nets across the upper cut and
4,302 across the lower, with 2,355 and 2,117 of the overflow on them: the
congestion map (``keep-out-congestion.png``, drawn by the stage from its
congestion report over the placed cells) shows both cuts overflowed along
their whole length, and the
rest in copy 1's west end, in the west ends of the east boxes of copies 0
and 2 beside copy 1's necks, and at the necks' north and south ends.

Detailed routing (the initial iteration only) took 1,656 s and left 82,645
violations of its own, more than run 031's 62,439 on a route that overflowed
by 18,309; finishing took 143 s and the GDS passed. Sign-off's run on the base
gave SIGNOFF OPEN (not signed off): 21 checks passed, and routing, antenna,
DRC, LVS, slack, clocks, electrical and mutants failed, each under a row of
signoff/pending.

=============================== ==================== ====================
figure (sign-off unless noted)  run 028 (341179c)    run 040 (4744d33)
=============================== ==================== ====================
global-route overflow (flow)    21,525               10,323
router's own violations (flow)  75,681               82,645
sign-off router violations      28,787               18,627
shorts in the trace             24,863               33,707
setup at ss                     -7.43 ns (1,633)     -6.33 ns (1,864)
output setup at ss              -1.57 ns (36)        -2.08 ns (32)
hold at ff                      -0.25 ns (13)        -0.18 ns (17)
transition misses at ss         1,478                459
clock slew at tt                1,334 ps (326 pins)  517 ps (273 pins)
port skew at ss                 0.518 ns (fail)      0.475 ns (pass)
antenna nets                    1,510                1,657
DRC markers                     7,831                8,562
LVS macro-edge faults, shorts   1,414, 1,407         1, 1,769
IR drop                         0.097%               0.208%
placed cells                    52,239               54,203
=============================== ==================== ====================

The own checks on the final database: copy separation (32.64 um), regions,
shared logic, outline (45.20%) and hold buffers (0.55%) pass; clock skew
(1.035 ns, copy 2's latest flop at 6.584 ns against copy means of 5.67 to
5.74 ns), voted bits (1,057) and cut count (76.0% and 73.8% of 5,733 tracks)
fail. The scan shift simulation (17 chains, 2,713 bits over 475 shifts) and
the four-state reset simulation pass. The first LVS fault at a macro edge of
run 028 came from cells in the channel between the two west macros, which
the flow has since placed with the stripe's logic (run 031); run 040 has one
such fault left, a wire touching the inner met2 of a macro at (1,489.9,
1,352.4) um.

The flight branch began at 14:37 with the ECO on the base's routed
database. Its repair added 345 cells, resized 3,056 and moved 2 (8,517 nets
touched, 8,172 routed wires destroyed) by 15:09; its incremental global route
and five rounds of antenna repair then ran until about 16:35, when its
detailed route began. Each round found the same 2,698 antenna violations:
with the detailed route as the source, the repair warns that only one round
serves (GRT-0121), so the ECO's later rounds bought nothing. The branch had not
ended when this record was written (17:00), so run 040 gives no flight
figures; run 028's stand.

Runs 041 to 045: balancing the clock at its leaf nets
-----------------------------------------------------

Run 037's tree missed the own check's 0.25 ns between copies by 0.44 ns.
These runs take run 040's placed database (the same as run 037's) and build
the tree again from it. Runs 041 to 044 stop before timing repair, since
repair does not touch the clock nets, and run 045 is the whole stage.

Run 041 added ``-balance_levels`` to the tree builder. This OpenROAD reports
the option as obsolete (CTS-0132), and the tree came out as run 040's.

On run 040's tree, the flops' late arrivals at the slow corner on placement
parasitics spread from 5.77 to 6.55 ns over 647 leaf nets (the nets that
drive flops), while the flops of any one leaf net lay within 11 ps of each
other. The spread is between leaf nets. The latest were copy 2's walk-cache
entry 0 (6.54 to 6.55 ns, behind three delay cells of the gate balance, which
had overshot) and copy 1's queue entries (6.23 to 6.28 ns, whose gates the
builder had hung on a leaf net, so that their flops came two levels late).

Run 042 added three steps to the balance: a gate whose flops are more than
0.1 ns late moves one level up its tree (10 gates), the gate balance no longer
passes its target by more than a quarter cell, and each leaf net is delayed
to the latest leaf net's mean by a ``clkbuf_1``, ``clkbuf_2`` or ``clkbuf_4``
ahead of its driver. It left 281 of the 647 leaf drivers alone, since they
also drive clock gates or buffers, and the unlegalized cells overshot where
the legalizer moved them: 0.881 ns by the own check.

Run 043 gave each such driver a twin on the same input that takes its clock
gates and buffers, dropped ``clkbuf_1`` (the leaves that overshot most in
run 042, by up to 0.5 ns, each ended on a ``clkbuf_1`` ahead of a
``clkbuf_16``), and legalized each round before measuring it. The leaf
rounds oscillated (71 cells out, 72 in, 72 out) on leaves whose cell added
more than the first round had measured: 0.254 ns by the own check.

Run 044 keeps each leaf's own measured delay, swaps a cell that passed the
target to the type with less delay once before taking it out, and takes it
out only where that leaves the smaller error. The rounds settled after four
(1,022 leaf delay cells in all, 21 taken out).

================== ============= ============= ============= =============
own check           040 (037)     042           043           044
================== ============= ============= ============= =============
clk, between copies 0.692 ns      0.881 ns      0.254 ns      0.232 ns
copy 0 arrivals     --            5.504-6.184   5.830-6.038   5.855-6.111
copy 1 arrivals     --            5.499-6.009   5.859-6.038   5.882-6.069
copy 2 arrivals     --            5.495-6.380   5.829-6.084   5.882-6.088
top arrivals        --            5.563-6.008   5.869-6.024   5.984-6.058
pclk                0.057 ns      0.061 ns      0.061 ns      0.061 ns
result              FAIL          FAIL          FAIL          PASS
================== ============= ============= ============= =============

Arrivals are the own check's, midway between early and late at the slow
corner, in ns.

Run 045 is run 044's balance in the whole stage, with timing repair after
it. Repair itself leaves the clock nets alone, but the legalization after it
moved delay cells by up to 70 um in the crowded west ends of the east boxes
(copy 0's and copy 2's walk caches), and the leaves behind them came up to
0.4 ns late: 0.501 ns between copies by the own check. The flow's slack after
the stage read -1.117 ns (TNS -58.4 ns) against run 040's -0.731 ns (TNS
-39.3 ns), hold +0.040 ns with 157 hold buffers against +0.001 ns with 179.
The worst path is a cross-copy vote path from copy 2's scrubber into copy
0's, 0.75 ns between launch and capture clock latency at the slow corner,
most of it the 5% derate on two branches that share only the pin. Copy
separation (32.64 um), regions, shared logic and hold buffers (0.23%) pass.

Run 046 held every cell that drives a clock net, and the clock gates, in
place (FIRM) once balanced. It stopped at the stage's placement check
(DPL-0033): two of the builder's trunk buffers, which belonged to no copy
and to the top level when they were held, were given a copy's group after
repair, and could then no longer move into its fence. Run 047 holds only the
cells whose owner is settled.

Run 047 ran the whole stage with that change. It passed its placement
check, with 2,337 clock cells held, and the own check reads 0.232 ns between
copies after repair (copy arrivals 5.858 to 6.113 ns, top 5.987 to 6.061 ns),
as before repair in run 044. The flow's slack after the stage is -1.070 ns
(TNS -52.1 ns) against run 040's -0.731 ns (TNS -39.3 ns), hold +0.061 ns
with 157 hold buffers (0.23% of cell area); copy separation, regions and
shared logic pass. The stage took 4,189 s on 8 threads while other runs
shared the machine, against 1,413 s in run 040: each of the five leaf rounds
legalizes the whole design before it measures. No global or detailed route
of this tree has run.
