Runs 054 to 057: the ECO's change count and run time
=====================================================

Run 048's ECO changed 6.20% of the base's cells against the flight's limit
of 4%, and its flight branch did not end within the session. Runs 054 to 056
ran ``eco/eco.tcl`` on run 048's routed database (a clean clone of e39bda3)
while run 053 used 8 threads of the same machine, and run 057 tried the same
pass limit in the flow's global-route stage. None of them is a release run.

Run 054: setup held at the base's worst slack
---------------------------------------------

On the base with the flight SDC, setup read -4.486 ns (TNS -1,512.6 ns), and
run 048's ECO repaired setup to zero slack after transition and hold: 1,506
endpoints, 2,400 of its 3,471 changed cells. That repair is the base's
closure, not the flight's change. Run 054 (6 threads) repaired setup only
below the base's worst slack (FLW-0083). Its repair found 1,194 slew and 4
capacitance misses and resized 800 cells and inserted 136 buffers, then 14
hold buffers for 14 endpoints, and found no endpoint below -4.486 ns. Changed
cells: 150 added, 800 resized, 2 moved (952, 1.7% of 55,978), with 2,603
nets touched. Its incremental global route was still in FastRoute's maze
passes after 25 minutes, where a stack trace showed it
(``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::updateDirtyRoutes``),
and the run was stopped there. ``global_route`` sets the rip-up pass limit on
each call and takes 50 when the option is not given.

Run 055 (4 threads) was the same ECO with a pre-route database written and a
scan for non-orthogonal wires; it was stopped with run 054 when the cause of
the slow global route was found.

Run 056: eight rip-up passes, and the router's first start
----------------------------------------------------------

Run 056 (6 threads) added ``-congestion_iterations 8`` (the flow's setting)
to both incremental ``global_route`` calls, decoded every wire in the
database after the global route to find a segment that is neither horizontal
nor vertical, and wrote the database before the detailed route. The repair
repeated run 054's to the cell (952 changed, 2,603 nets touched). The
incremental global route took 51 s. The scan found no such wire (FLW-0084:
0), yet the router's first start, after 8 min 50 s of pin access, stopped on
121 non-orthogonal wires (DRT-1010), the first on ``net26870`` and on
``net1278``, a reset net. Either the router makes these wires itself from
the base's wires and the new guides, or the scan misses them: it could not be
tried on a bad input (below), so this run does not settle which. The
fallback then destroyed every signal wire and routed again: pin access 7 min
25 s, the initial iteration 27 min 20 s, 89,399 violations of the router's own
(run 048's base: 85,958). Antenna check: 1,625 nets. On placement
parasitics the flow read WNS -3.030 ns, TNS -155.1 ns and hold +0.044 ns.
The ECO took 3,588 s in all, against more than 2.5 hours in run 048.

Its slew report after the route lists about 50 pins over 1.0 ns, most of them
on buffers the repair added (``wire36642``, ``load_slew36633``, up to 4.6 ns):
new cells join the group of the copy that they drive and are moved into its
fence before legalization, the farthest by 852 um (FLW-0021), which undoes
the repair on those nets. This is open.

What went into the ECO (commit e897b0b): setup held at the base's worst slack,
eight rip-up passes in both incremental calls, and no first start of the
router on the base's wires: every signal wire is destroyed and routed again
from the guides (FLW-0085). The wire scan was left out, since it found
nothing, and was never seen to find a bad input: the database's wire encoder
drops a point that would make a diagonal segment, so no such input could be
made. The ECO's message ids moved to 86 to 89, away from the scan stitch's.

Run 057: the same pass limit in the global-route stage
------------------------------------------------------

The flow's global-route stage calls ``global_route -start_incremental`` and
``-end_incremental`` after each repair without a pass limit, so it too takes
50. Run 057 ran the stage of commit 72a1633's change on run 052's tree (4
threads): the first global route gave the same overflow as run 048's
(11,023), and the stage reached setup repair in 30 minutes. It was stopped
there, so that it would not slow run 053's global route on the same machine.
No whole stage has run with the change.
