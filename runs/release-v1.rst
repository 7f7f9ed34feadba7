Runs 048 to 051: the release run and the ECO's detailed route
===============================================================

Run 048 is ``make signoff`` of the leaf-net clock balance (commit 8e11b8b)
and of an ECO that checks antennas without repairing them (commit e39bda3).
Runs 049 to 051 look at why the ECO's detailed route takes as long as the
base's, and run 052 builds the tree again with the twin nets named apart.

Run 048: make signoff from a clean clone of e39bda3
---------------------------------------------------

A clean clone of commit e39bda3 ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` with its build folder empty, from 17:55.

============================== ===================================
stage                          wall time, figures
============================== ===================================
synthesis                      63 s
floorplan                      8 s
global placement               487 s
placement                      805 s (the same database as run 040's)
clock tree                     2,312 s; WNS -1.070 ns, TNS -52.1 ns,
                               hold +0.061 ns, 157 hold buffers, 107
                               delay cells of the gate balance and
                               1,022 of the leaf balance (as run 047)
global route                   5,628 s; overflow 11,023 (met1 1,581,
                               met2 6,118, met3 1,510, met4 1,814);
                               WNS -2.868 ns, TNS -515 ns on
                               global-route parasitics, hold +0.001 ns
detailed route                 1,541 s; 85,958 violations of its own
                               (the initial iteration only)
finishing                      113 s
============================== ===================================

The flow to GDS took 3 h 7 min, against 2 h 23 min for run 040: the clock
tree stage's five leaf rounds each legalize the whole design, and the global
route's repair ran longer. The cut count puts 4,496 nets across the upper
cut and 4,286 across the lower, with 2,359 and 2,071 of the overflow on them,
as in run 040. The congestion map (``release-v1-congestion.png``, drawn by
the stage from its congestion report over the placed cells) shows the rest
of the overflow where it
was in run 040 (copy 1's west end, the west ends of the east boxes beside
copy 1's necks), with more of it in copy 1's west end. Slack after the
global route's repair is 1.4 ns better than run 040's (-2.868 ns against
-4.274 ns).

Sign-off's run on the base gave SIGNOFF FAIL. Every check that reads the
final Verilog netlist stopped on it (gatesim, equiv, rtl, structure,
crossings, power, IR): the leaf balance gives a leaf driver that also feeds
clock cells a twin named ``<driver>_clock_cells``, and names the twin's
output net the same. The database keeps instance and net names apart, but
the Verilog netlist declares both in one scope, and Yosys and Icarus refuse
the second declaration. The scan shift and reset simulations stopped on the
same netlist. Parasitics failed too: 55 loaded nets at ss, 25 at tt and 10
at ff have no or partial parasitics by sign-off's reading, and every net
that it names is such a twin's net; the four of them read back from the
final database have wires, and each drives one of the tree builder's dummy
loads. The naming is the likely cause, which a run on the fixed flow will
show. The figures that do not read the netlist:

=============================== ==================== ====================
figure (sign-off unless noted)  run 040 (4744d33)    run 048 (e39bda3)
=============================== ==================== ====================
global-route overflow (flow)    10,323               11,023
router's own violations (flow)  82,645               85,958
sign-off router violations      18,627               27,051
shorts in the trace             33,707               35,450
setup at ss                     -6.33 ns (1,864)     -4.50 ns (1,569)
output setup at ss              -2.08 ns (32)        -1.61 ns (29)
hold at ss, tt, ff              -0.57, -0.34, -0.18  +0.175, +0.033,
                                ns                   +0.021 ns (passes)
transition misses at ss         459 (worst 3.33 ns)  466 (worst 4.09 ns)
capacitance misses at ss        52                   50
clock slew at tt                517 ps (273 pins)    486 ps (196 pins)
port skew at ss                 0.475 ns (pass)      0.566 ns (22 of 1,789
                                                     port registers over)
antenna nets                    1,657                1,641
DRC markers                     8,562                8,641 (m1.2 4,928,
                                                     m3.2 1,519, m2.2
                                                     1,003, m1.7 935)
LVS macro-edge faults, shorts   1, 1,769             3, 1,701
placed cells                    54,203               55,978
=============================== ==================== ====================

Setup and hold are better at sign-off than in run 040. The worst setup path
is again a cross-copy vote path into copy 0's scrubber (from copy 2's
``own[1]`` to ``u_scrubber.state_q[28]``). Port skew now fails: copy 2's
queue entry registers (``pmq_entries[11]`` at 6.961 ns against a mean of
6.395 ns) are clocked later than the other port registers.

The own checks on the final database: clock skew between copies passes at
0.232 ns on clk (0.055 ns on pclk), copy separation (32.64 um), regions,
shared logic, outline (45.20%) and hold buffers (0.34%) pass; voted bits
(1,057) and cut count (75.9%) fail. Run 040 read 1.035 ns of clock skew.

The flight branch's ECO on this base changed 232 added, 3,235 resized and 6
moved cells (8,880 nets touched) and went on to its incremental global
route. Its netlist would carry the same twin names, so its sign-off run could
not read it either, and the branch was stopped in that global route. No
commit is tagged v1.0: the base branch ended, but its netlist is unreadable,
and the flight branch did not end.

The fix names each twin's net ``<driver>_clock_cells_net`` and stops the
flow (FLW-0082) if either name is taken.

``runs/signoff.csv`` holds run 048's base figures, written by its sign-off
run with ``--record`` (without a power figure, since the power check could
not read the netlist), and run 028's flight figures.

Run 049: the ECO of e39bda3 on run 040's route
----------------------------------------------

Run 049 ran ``eco/eco.tcl`` of commit e39bda3 on run 040's routed database,
on 6 threads, while run 048 shared the machine. Its repair changed the same
cells as run 040's ECO (345 added, 3,056 resized, 2 moved; 8,517 nets
touched, 8,172 routed wires destroyed). With no antenna repair before it, the
detailed route stopped again on 130 non-orthogonal wires (DRT-1010) on 99
nets, the same count as run 040's ECO, and began to route every signal
wire again. Antenna repair is therefore not their cause. The run was stopped
there, since the rest repeats run 040's ECO. Its incremental global route
took more than half an hour (the log was read at 19:11 and 19:40 and showed
it still running).

Run 050: the base's wires read back by the router
-------------------------------------------------

Run 050 read run 040's routed database and ran the detailed route on it
with no change, on 4 threads. The router read every wire back without a
DRT-1010 and ended its initial iteration in about five minutes, with 74,807
violations. The non-orthogonal wires of runs 040 and 049 are therefore
made by the ECO's edits between the base and its detailed route, not by the
base's route.

Run 051: destroying only the named nets' wires
----------------------------------------------

Run 051 ran the ECO on run 040's routed database, on 4 threads, with a
detailed route that, when the router stopped on DRT-1010, destroyed the
wires of the nets it named and started again, up to three times before
routing every signal wire again. The repair and the incremental global route
were as in run 049. The first start named 98 nets, the second 29 others,
and the third named more. Each start took 20 to 30 minutes before it
stopped, so three starts and then the whole route take longer than one
start and the whole route. The run
was stopped in its third start, and the ECO keeps the fallback of run 040:
after the first stop, every signal wire is routed again. Why the ECO's edits
leave wires that the router reads as non-orthogonal on nets whose pins did
not change is not known.

Run 052: the tree with the twin nets named apart
------------------------------------------------

Run 052 ran the clock-tree stage with the fix (each twin's net named
``<driver>_clock_cells_net``) on run 048's placed database, on 6 threads,
in 2,376 s. Its figures equal run 048's tree (281 leaf drivers split, 1,022
leaf delay cells, WNS -1.070 ns, TNS -52.1 ns, hold +0.061 ns, 157 hold
buffers). Its netlist, written by ``write_verilog``, reads in Yosys
(``read_verilog``, exit 0), which stopped on the first repeated name in run
048's final netlist. The tree has not been routed.
