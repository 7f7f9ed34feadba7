Runs 067 and 068: routes round the SRAMs, and antenna diodes at global route
============================================================================

Run 064 left 11 routing markers, 784 DRC markers and 2,315 LVS faults, all
on five port-1 read-data nets that its global route took straight through
the second SRAM of copy 0 and copy 2 (detail-route-iterations.rst), and
1,509 nets over the antenna ratio. Run 067 tried fixes on run 064's
databases. Run 068 carries them in the flow.

Cause
-----

Each of the five nets runs from a data buffer at the dout1 pin, on the
macro's edge that faces the die's edge, to a capture flop under the middle
of the macro, on its other side. Any legal route goes round one end of the
macro, about 1 mm. The global router weighs that detour against overflow
through the macro's gcells, whose capacity is zero, and took the macro. Of
the 217 nets on run 064's global route with a driver beyond one edge of a
macro and loads beyond the other, both within the macro's span, the other
212 went round. The detailed router keeps to the guides and shorted the
five to the macro's obstruction.

Depth measure
-------------

The flow now measures how far each net's guides on met1 to met4 reach into
a macro, to its nearest edge (``guides_in_macros`` in flow/detours.tcl). On
run 064's global route five nets reached 208.27 um in: the five above. The
16 others that reached past one gcell (6.9 um) reached 28.4 um at most, and
the detailed router routed all of them clean. The flow counts a net deeper
than 40 um as routed through the macro (FLW-0095 at the end of the global
route stage).

Trials of run 067
-----------------

All on 4 threads, from run 064's databases.

============================================ ====================================================
trial                                        result
============================================ ====================================================
repeater past the macro's nearer end for     193 nets on run 064's tree; first global route:
each straddling net, 20 um into the gap,     overflow 3,381 (3,484 in run 064), one net through a
20 um above the macro's edge                 macro (``u_copy2/net29156``, a repair buffer's net
                                             in copy 2's stripe taken down through an SRAM to the
                                             die's edge and back); the repeaters' branches reached
                                             up to 19.3 um into the macro's corner
incremental global route of the nets         the same routes (``grt::add_net_to_route``)
through a macro alone
one diode per violated pin, in rounds, on    2,611, 531, 289 and 226 pins (220 nets) after three
run 064's global route                       rounds; 3,431 diodes, legalized without error in the
                                             pin owner's fence with every other cell locked
guides of the one net through a macro        the router's first two iterations routed it clear of
replaced by its pins' box on met1 to met4    the macro, with one short to a neighbour in the
                                             stripe
box, L-shaped or U-shaped guides on the      all seven nets through a macro got guides clear of
trial diode route                            every macro, four straddling nets through the gap
                                             between the macros; after the router's first two
                                             iterations none of the seven had a violation with a
                                             macro, only shorts with neighbours (23,048 violations
                                             in all, which later iterations work down)
============================================ ====================================================

What went into the flow
-----------------------

- Global route stage (flow/grt.tcl, flow/detours.tcl): a ``buf_8`` repeater
  past the nearer end of the macro, 5 um beyond the edge that faces the far
  loads, for each straddling net, before the first global route and again
  after ``repair_design`` for the repair buffers' nets, both before timing
  repair.
- Antennas (flow/antenna_diodes.tcl): four rounds of one
  ``sky130_fd_sc_hd__diode_2`` per pin that ``check_antennas`` marks as
  violated, in place of the jumper repair, which went from 2,257 to 2,250
  violations in run 064.
- Route stage (flow/route.tcl, flow/box_guides.tcl): each net that the
  global route still leaves through a macro gets new guides, one box over
  its pins when that clears the macros, or else for each branch of a tree of
  its pins an L-shaped or U-shaped path that clears them.

Run 068
-------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone. The
clone built the stages through the clock tree at 72b0824 and was brought to
later commits before its global route; those stages' inputs are the same
in all of them. A first start of its global route put the second round of
detours after timing repair: one ``buf_4`` repeater then cost a critical
path 0.84 ns, and setup read -2.225 ns (TNS -523.8) against -1.241 (-73.3)
in run 064. It was stopped as its detailed route began, and the flow moved
that round ahead of timing repair with ``buf_8`` repeaters.

Global route stage of the run, against run 064's (flow's figures):

============================================================ =============== ====================
figure                                                       run 064         run 068
============================================================ =============== ====================
detour repeaters (before the route; after ``repair_design``) --              193; 63
overflow of the first global route                           3,484           3,301
setup after timing repair (ns)                               -1.217          -1.024
setup at the stage's end (ns); TNS (ns)                      -1.241; -73.3   -1.851; -179.4
hold at the stage's end (ns)                                 +0.126          +0.116
violated antenna pins, by round                              -- (jumpers)    2,465; 447; 234; 190
diodes added                                                 --              3,336
nets over the antenna ratio at the end                       1,514           162
nets deeper than 40 um into a macro                          5               0
============================================================ =============== ====================

The congestion map (runs/macro-detours-congestion.png, made by the stage)
has no column of overflow through a macro any more. Setup lost 0.83 ns
between the end of timing repair and the end of the stage, which holds the
hold repair, its legalization and the four diode rounds, each with an
incremental global route: the worst path runs through two long cross-copy
nets (0.63 pF on a ``buf_12``, and a ``buf_16`` whose stage reads 1.80 ns),
and 16 diodes stand on the 20 paths of the stage's report.

Run 068's detailed route reached no violation in 12 iterations (1,552 s,
against 7,298 s for run 064's 64 iterations, which ended at 11). Its base
sign-off, on the run's own databases:

- routing, DRC and LVS find nothing. They report FAIL only because
  signoff/pending still held rows for them, which sign-off asks to remove.
- antenna: 420 nets (1,509 in run 064); the flow's check after the detailed
  route read the same 420 (162 at the end of the global route).
- setup: -3.65 ns at ss (1,044 of 11,009 endpoints), output setup -1.30 ns
  (32 of 370). The worst path crosses two nets that the global route took
  far round congestion: ``u_copy2/net31904`` from a ``buf_12`` to a
  ``buf_16`` 809 um away in half-perimeter, with 3.66 mm of guides and
  0.70 pF, whose stage reads 3.02 ns and 3.89 ns of transition at its end,
  and ``u_copy2/net33125``, 0.46 pF and 1.48 ns. Hold +0.093 ns.
- electrical: 307 transition misses at ss (worst 3.89 ns, that same net),
  15 capacitance misses; clock slew 249.8 ps at tt on 113 of 5,343 pins.
- mutants: 12 of 20 control, the drawn ones passing, as in run 064.
- own checks: copy separation (38.17 um), regions, shared logic, hold
  buffers (0.22%), clock skew (0.199 ns) and voted bits (997) pass; outline
  (44.84%, 51.03% final) and cut_count (70.9%) fail, as listed. The scan
  shift simulation passes.

The run was stopped after the base's own checks, while its reset simulation,
views and flight ECO were running, for run 069.

Run 069
-------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in run 068's clone at
058b5a2, whose route stage also gives its pins' box as guides to each net
whose global route is longer than twice its pins' half-perimeter plus 200
um (100 nets in run 068's global route, ``box_guides_detoured`` in
flow/box_guides.tcl). The clock tree was built again, since run 068's
database had been deleted when a start was stopped, and the global route
stage gave run 068's figures to the last digit. A trial of the route on
run 068's global route on 4 threads gave the same router counts as the run
on 8.

Detailed route: 49,389 violations after the first iteration, none after
the 19th. Sign-off of both revisions (figures in runs/signoff.csv):

======================================== ================= =================
figure                                   base              flight
======================================== ================= =================
routing, DRC, LVS                        clean             clean
setup at ss (ns), endpoints              -1.76, 721        -5.08, 778
output setup at ss (ns)                  -1.05             -2.31
hold (ns)                                +0.096            +0.060
nets over the antenna ratio              412               444
transition misses at ss, worst (ns)      164, 2.16         1,052, 5.10
capacitance misses at ss                 6                 16
clock slew at tt (ps)                    247.3             249.4
power (mW)                               153.1             153.2
======================================== ================= =================

Against run 068, the boxed guides took setup from -3.65 to -1.76 ns and the
transition misses from 307 to 164. Own checks as in run 068 (clock skew
0.199 ns, cut_count 70.9%, outline 44.84% at the floorplan and 51.03%
final); the scan shift and reset simulations and the views pass, and the
ECO changed 1.93% of the instances.
