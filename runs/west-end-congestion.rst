Runs 032 to 036: vertical tracks across copy 1's stripe
=======================================================

Run 031's global route still overflowed by 18,309 after the tree, and its
initial detailed iteration left 62,439 violations. These runs asked whether
the detailed router could clear that, and then where the global route runs
out of tracks. Runs 033 to 036 take run 031's synthesized netlist (the frozen
RTL) and stop after placement, and each placed database then went through a
global route of its own (the flow's layer and gap adjustments and eight
congestion iterations, no clock tree and no repair). Run 031's placement went
through the same route as the baseline. These figures are comparable with
each other, not with the flow's global-route stage, which follows the tree
and repair.

Run 032: more detailed-route iterations
---------------------------------------

Run 031's global route went to the detailed router with up to 64 iterations
on 8 threads. It was stopped in the fifth iteration (iteration 4), which had
16,673 violations at 40% of its work.

=========== ========== ==========
iteration   violations wall time
=========== ========== ==========
0           62,439     15 min 14 s
1           37,191     15 min 48 s
2           36,614     15 min 02 s
3           18,238     about 15 min
=========== ========== ==========

Iteration 2 took out only 1.5% of what was left and iteration 3 half of it,
so the router still converges on this route, at about 15 minutes an
iteration. How far it would get where the global route overflows was not
run to its end.

Diagnosis
---------

Nearly all overflow of run 031's route is vertical (15,916 of 18,309), and
9,800 of it lies west of x = 600 um between y = 600 and 1,200 um, in copy
1's stripe, the gaps on either side and the edges of the outer stripes. ``make cut-traffic`` on run
031 counts 5,783 nets with a vertical guide across the middle of copy 1's
stripe against 6,396 usable tracks over the width, and 262 to 286 in each of
the three westmost 100 um bins against 239. Of the 286 nets in the westmost
bin, 212 join a single outer copy to the top level: the miss-port roots' nets
to copies 0 and 2, the response voters' inputs and their repair buffers.
Each of the 432 miss-port pins has such a net across each cut, and the
copies' port logic, packed up to the west strip, puts its vote nets across
the same bins. East of x = 2,100 um the stripes were nearly empty: the
placer had filled the western bins to its 40% target and left the east ends,
with 70 to 160 vertical nets a bin, unused.

Runs 033 to 036
---------------

- Run 033 lowered the target density to 0.32. The copies then fill their
  stripes to the east end, and the east bins carry 165 to 199 nets.
- Run 034 added a hard placement blockage from the west strip to 170 um
  east of it across the three stripes. Global placement diverged
  (GPL-0305); the small regions (copy 1's macro boxes and the refill stages)
  stopped converging at an overflow of 2.28 and 1.10 once the copy regions
  had finished.
- Run 035 took run 033's netlist and settings with met4 straps at 217.12 um
  instead of 108.56 um. Placement is the same as run 033's. The flow's own
  drop analysis on the placed database, with its estimated power and every
  met5 strap as a source, reads 0.10% against 0.05%; the limit is 3%.
- Run 036 took run 033's settings and started the stripes of all three
  copies 170 um east of the west strip in the middle band, by their fences,
  which global placement handled where the blockage had not.

================================ ========= ========= ========= =========
figure                           031       033       035       036
================================ ========= ========= ========= =========
target density                   0.40      0.32      0.32      0.32
met4 strap pitch (um)            108.56    108.56    217.12    108.56
west keep-out (um)               --        --        --        170
legalized wire length (m)        6.26      6.72      6.72      6.90
placed WNS (ns)                  -0.944    -0.325    -0.325    -0.815
placed TNS (ns)                  -11.0     -4.0      -4.0      -21.3
global-route overflow            15,729    12,476    11,135    8,713
met2 overflow                    12,157    9,808     8,616     5,487
met4 overflow                    1,943     1,642     1,602     1,176
WNS on global-route RC (ns)      -5.392    -2.788    -2.999    -4.702
TNS on global-route RC (ns)      -685      -1,332    -1,549    -915
================================ ========= ========= ========= =========

Between y = 600 and 1,200 um, the overflow west of x = 600 um fell from
8,647 in run 033 to 2,264 in run 036. A new
hot spot of about 3,200 sits at x = 2,000 to 2,200 um beside copy 1's necks,
in the west ends of the east boxes of copies 0 and 2. Global placement piles
cells against those fence edges: the 50 um bins along the top of copy 0's
east box are 55% to 93% full, against the 0.32 target, mostly copy 0's walk
cache, and the column along the east end of copy 0's main stripe is 50% to
59% full. Run 036's wire is 2.7% longer than run 033's and its placed slack
0.49 ns worse, on a scrubber chunk flag.

The three changes went into the flow together (commit b668745), and run 037
takes them through the whole flow from a clean clone.

Not done: no clock tree, repair or detailed route of runs 033 to 036, and no
sign-off drop analysis of the wider strap pitch.
