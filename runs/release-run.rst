Run 028: make signoff from a clean clone of the frozen RTL
==========================================================

A clean clone of commit 341179c (the frozen RTL of commit 9734ad4, output
cells held at their pins through global placement, the clock latency
balance) ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` with its build
folder empty. Nothing was pulled into the clone while it ran.

Stages
------

========================= ======== ==============================================
stage                     time (s) result
========================= ======== ==============================================
synthesis                 73
floorplan                 11
global placement          602      6.375 m of wire after legalization
placement and repair      782      -0.372 ns (TNS -5.6), hold +0.019 ns, 6.53 m
clock tree and repair     1,760    97 delay cells of the balance; -1.127 ns
                                   (TNS -30.7), hold +0.061 ns, 203 hold buffers
global route and antennas 1,140    overflow 21,525; 2,202 antenna violations
                                   left by the jumpers
detailed route            1,307    the initial iteration only: 75,681 violations
finish                    109
========================= ======== ==============================================

Global route
------------

The overflow is 21,525 against run 023's 72,728 for the same RTL: met1
2,616, met2 14,101, met3 2,048, met4 2,760, with 59.02% of the resources
used (run 023: 68.90%). The hot spots have moved (``release-run-
congestion.png``): the west end of copy 1's stripe, where the miss-port pins
enter and every input splits into one root per copy, is overflowed over
about 600 um; the bottom edge of the second north-west macro and the top
edge of the second south-west macro, where their data pins are, come next.
The flow's stripe-cut count gives 4,467 nets across the upper cut and 4,235
across the lower.

On global-route parasitics the slack is -5.695 ns (TNS -975.8) and hold
-0.306 ns, against -1.127 ns after the tree on placement parasitics. The
worst path ends in copy 0's walk-cache vote chunk flag and passes a
cross-copy net of copy 2 (``xcopy[2306]``, 540 um from end to end) that the
router took round the congestion, over about 1.8 mm of met4 guides alone:
0.98 pF on an inv_2, 6.97 ns of slew. The flow did not repair after global
routing; run 030 tries that.

Detailed route
--------------

The router's initial iteration took 15 min 22 s on 8 threads and left
75,681 violations: shorts on met1 22,414, met3 20,258, met2 8,691 and met4
5,362, metal spacing 10,506, and 7,620 to be checked again. Run 024's
initial iteration, on run 016's RTL with 24,232 overflow, left 87,180 in 29
minutes on 6 threads. 8.49 m of wire, 551,686 vias; 1,510 nets over an
antenna ratio after the route.

Sign-off of the base
--------------------

``signoff run`` on the base's final database (the initial detailed iteration's
route, with its shorts) gave, among others:

- slack: setup -7.43 ns at ss in func and capture (1,633 of 11,115 endpoints,
  TNS -2,277 ns), through the detoured cross-copy net above; output setup
  -1.569 ns (36 of 370); hold -0.740 ns at ss, -0.486 ns at tt and -0.249 ns
  at ff (4, 11 and 13 endpoints, scan inputs of copy 0's own capture);
  recovery -0.347 ns (2 endpoints).
- electrical: 1,478 pins over the 1.5 ns transition limit at ss (worst
  9.26 ns) and 248 over their capacitance limit (worst 1,084 fF, the inv_2
  above).
- clocks: port skew 0.518 ns against 0.5 ns on one of 1,789 port registers
  (run 009: 1.69 ns on 488); clock slew 1,334 ps against 150 ps at tt on
  326 of 5,379 pins.
- antenna: 1,510 nets, the worst the clock port's net (ratio 1,412 on met4
  at the builder's root).
- crossings: failed on three unlisted crossings. The configuration still
  named the register block's old ready flop; the frozen RTL synchronizes the
  initialization's done flag ``core_ready``. With the entry corrected
  (commit 108e21a) the check passes, 12 of 12 items (``signoff run --only
  crossings`` on this run's build).
- lvs: 1,414 faults where a wire touches an SRAM's inner met1, and 1,407
  shorts (run 009: 58,908 and 660).
- mutants: 25 of 30 against 26, as before.

The first fault at a macro edge, read in the GDS: at (958.64, 1407.77) um a
top-level met1 wire of minimum width runs 232 um across the second
north-west macro at 78 um above its bottom edge, over the macro's met1. It
belongs to ``u_copy0/net28013``, a repeater's net from cells in the 60 um
channel between the two north-west macros to a cell under the macro's bottom
edge at x 1,053 um. The detailed router laid it along its global-route guide
across the macro's obstruction. Those cells stand in the channel because
global placement held every cell on a macro pin's net inside the box of the
macro row, whose only free space is that channel and the strips beside and
above the macros.

Run 029: a root buffer at each clock pin
----------------------------------------

In run 028 after the tree, the clock port ``clk`` drove the net to the tree
builder's root itself, through the SDC's driving cell (buf_2): 0.22 pF,
1.25 ns and a 1.67 ns slew at ss, before the root buffer's own 0.91 ns;
sign-off then found that net's antenna ratio the worst of the design. Commit
b9aced8 puts a clkbuf_16 beside each clock pin, inside the core, to drive
that net. Run 029 ran that commit's clock-tree stage on run 028's placement
database (6 threads, 1,657 s):

========================================== ============ ============
figure                                     run 028      run 029
========================================== ============ ============
port to the builder's root (ns)            1.25 + 0.91  0.16 + 0.51
                                                        + 0.50
target of the latency balance (ns)         7.488        6.478
worst setup slack after repair (ns)        -1.127       -1.031
total negative slack after repair (ns)     -30.7        -25.7
hold slack after repair (ns)               +0.061       +0.061
hold buffers                               203          203
========================================== ============ ============

The flops' arrivals (placement parasitics, slow corner) then spread from
5.98 to 6.73 ns, 0.74 ns as in run 028: the buffer shifts every branch
alike. It is not in a full run yet.

Run 030: repair on global-route parasitics
------------------------------------------

The flow repaired timing only on placement parasitics, so run 028's nets
detoured by the global route reached sign-off unrepaired. The global-route
stage of the working tree after commit 108e21a (``flow/grt.tcl``) repairs
transition and capacitance, then setup and hold, on the global route's
parasitics, each followed by legalization and an incremental global route
of the changed nets, before the antenna repair. Run 030 ran it on run 028's
clock-tree database (6 threads). A first version, which opened the
incremental route before ``repair_design``, had not finished that repair's
first pass after 27 minutes and was stopped; the version run here repairs
first, as ORFS's global-route script does.

============================================ ============ ============
figure                                       run 028      run 030
============================================ ============ ============
stage time (s)                               1,140        4,153
transition and capacitance repair            --           827 and 26
                                                          misses, 683
                                                          resized, 604
                                                          buffers
setup repair                                 --           935 endpoints,
                                                          369 buffers,
                                                          876 resized
worst setup slack, global-route parasitics   -5.695 ns    -1.567 ns
total negative slack                         -975.8 ns    -365.0 ns
hold slack                                   -0.306 ns    +0.026 ns
antenna violations after the jumpers         2,202        2,220
nets over the upper and lower cuts           4,467, 4,235 4,477, 4,237
============================================ ============ ============

Legalizing the repair buffers moved 306 fenced cells into their fences, the
farthest by 1,052 um: ``repair_design`` places a new buffer where its load
is, with no regard for the fences. The worst path left is a scrub vote into
copy 1 whose launching flop's clock pin sees a 1.14 ns slew: the clock
nets, too, come out longer on the global route than on the tree's estimate.

The detailed router's initial iteration on run 030's global route (5
threads, 23 min 48 s) left 79,843 violations against run 028's 75,681
(shorts 61,170 against 57,376), with 8.57 m of wire and 567,466 vias; 1,466
nets over an antenna ratio. The repair's 973 buffers for transition and
setup add nets to a route that is still overflowed; the repair itself is
kept, since it is the only step that sees the detours before sign-off does.

Run 031: cells on the west macros' pins placed with the stripe
--------------------------------------------------------------

Global placement solved each copy in rectangles: the stripe for its logic,
and the box of its macro row for the macros together with every cell on a
macro pin's net of up to 40 pins. For copies 0 and 2 that box's only free
space is the 60 um channel between the two west macros and the strips
beside and above them, so those cells stood there, and their nets to the
stripe ran along and over the second macro (the first LVS fault above). In
the working tree after commit 153c933 (``flow/groups.tcl``), a macro box that
adjoins its copy's stripe is no placement region of its own: the macros stand
as fixed blocks, and the cells on their pins go with the stripe's logic.
Copy 1's macro boxes, beyond other copies' stripes, keep their cells. A
first try kept the box as a region holding only the fixed macros, and the
placer stopped at once (``GPL-0304 RePlAce diverged at initial iteration``).

Run 031 ran global placement, placement, the clock tree and the global route
of that working tree (the committed flow otherwise, without the repair of run
030) from run 028's floorplan database, 6 threads.

============================================ ============ ============
figure                                       run 028      run 031
============================================ ============ ============
cells in the two west channels (clock tree)  320          29
copy cells in the west macro rows            618          183
wire after global placement's legalization   6.375 m      6.257 m
slack after placement (ns)                   -0.372       -0.944
slack after the tree (ns)                    -1.127       -1.488
total negative slack after the tree (ns)     -30.7        -41.4
hold buffers                                 203          191
global-route overflow                        21,525       18,309
  met1, met2, met3, met4                     2,616,       1,069,
                                             14,101,      13,603,
                                             2,048, 2,760 1,255, 2,382
global-route wire                            10.01 m      9.83 m
slack on global-route parasitics (ns)        -5.695       -4.740
total negative slack there (ns)              -975.8       -847.6
hold there (ns)                              -0.306       -0.010
============================================ ============ ============

The congestion over the west macros is gone but for one column over the
second south-west macro (``macro-pin-cells-congestion.png``); the west end of
copy 1's stripe is unchanged. The worst path after placement and after the
tree is the same miss-port input into a fill-address vote as before, 0.36 to
0.57 ns worse here; it was not studied further.

The flow's route stage on run 031's global route (the initial iteration, 8
threads, 14 min 30 s) left 62,439 violations against run 028's 75,681:
shorts 46,945 against 57,376 (met3 14,143 against 20,258, met4 2,593
against 5,362), metal spacing 9,028 against 10,506. No GDS, LVS or
sign-off run was made of it.

The branches after the GDS
--------------------------

``make signoff`` ended after 4 h 29 min with the steps gds, scan-shift,
reset-sim, views-base, eco-gds, eco-tests and views-flight passing, and
signoff-base, checks, signoff-flight and eco-checks failing.

- Own checks on the base's final database: copy_separation 43.52 um,
  copy_regions, shared_logic, outline (45.20%) and hold_buffers (0.32%)
  pass; clock_skew 0.707 ns (pclk 0.119 ns), voted_bits 1,057 and cut_count
  77.0% and 74.3% fail. The scan shift simulation passes through all 17
  chains (2,713 bits over 475 shifts), and the four-state reset simulation
  passes. IR drop at sign-off: 0.097% on vssd1 and 0.064% on vccd1.
- The flight ECO read -7.427 ns of setup and -0.749 ns of hold on the base
  with the flight SDC, repaired 1,656 transition and 42 capacitance misses
  (1,263 cells resized, 160 buffers), 58 hold endpoints (58 hold buffers) and
  1,475 setup endpoints, and counted 302 cells added, 3,243 resized and 2
  moved. Its incremental detailed route stopped on the base's wires
  (DRT-1010) and every signal wire was routed again: 88,609 violations.
- Flight sign-off: SIGNOFF FAIL. equiv, frozen, gatesim, rtl, grid, macros,
  parasitics, power and IR (0.110%) pass; setup -15.05 ns at ss (2,237
  endpoints), hold -0.006 ns at tt (1 endpoint), 3,594 pins over 1.0 ns (the
  worst 22.62 ns, copy 1's scan enable), 9,945 DRC markers, 11,598 LVS
  faults at macro edges and 1,320 shorts; crossings fail on the same stale
  entry as the base's. signoff/pending has no row for the flight
  configuration.
- Flight own checks: copy_separation, copy_regions, shared_logic, outline,
  hold_buffers (0.40% against 8%) and frozen_cells pass; eco_changes 6.79%
  against 4%, clock_skew, voted_bits and cut_count fail. The flight
  netlist's scan shift and reset simulations pass.
- Views of both revisions were written.
