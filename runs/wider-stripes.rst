Run 010: frozen RTL on wider stripes
====================================

Run 009's placement confined copies 0 and 2 to their main stripes, which end
at copy 1's neck about 1.85 mm from the west edge. The placer sees a region
only as one rectangle, and the flow gave each copy its largest box, so the
boxes beyond the neck (under copy 1's east macros) stayed empty, and the nets
between the copies crossed each cut over 1.85 mm of its 2.6 mm. Its
congestion map shows the overflow in the west two thirds and none in the
east.

The flow now gives copies 0 and 2 the rectangle that spans both of their
boxes at the main stripe's height, and legalization moves the few cells that
land in the neck. The same commit moved the roots of ``rst_n``, ``presetn``,
``scan_en`` and ``test_mode`` beside their pins, after a placement with the
roots inside the copies left the ``scan_en`` pin net with 2.9 ns of slew.

The RTL is the frozen one (commit cb6fb20), placed with the flow of commit
9353ed3 on 6 threads, and routed globally on the placed database, before the
clock tree, to judge the change.

============================== ============ ============
figure                         run 009      run 010
============================== ============ ============
worst setup slack, placed (ns) -0.425       -0.842
total negative slack (ns)      -5.3         -6.7
hold slack, placed (ns)        +0.091       +0.097
global-route overflow          154,090      100,594
met2 usage                     94.9%        88.7%
met4 usage                     69.9%        66.1%
============================== ============ ============

Run 009's global route came after the clock tree and run 010's before it, so
the clock nets are routed as plain nets here. The final report::

    met1            500159        359474           71.87%             9 /  2 / 15475
    met2            510432        452475           88.65%             2 / 16 / 62267
    met3            557713        355547           63.75%             8 /  2 / 10773
    met4            353399        233587           66.10%             1 /  8 / 12079
    Total          1921703       1401083           72.91%            20 / 28 / 100594

The overflow fell by a third, but met2 is still close to full. The worst
placed paths are the miss-port inputs into the chunk flags of the voters
(``miss0_req_valid`` to copy 2's arbiter flags at -0.842 ns), the tightest
paths of the budget, which run from the northmost pins to the far
stripe. The floorplan check (979 items), the shared-logic, region and
separation checks (32.6 um nearest) pass on this placement. The antenna
repair of this global route was not waited for, so its cut counts are not
given.

The clock tree was then built on this placement with the same flow (6
threads, 2,342 s). In the flow's own view it left::

    worst slack max -1.433
    tns max -90.160
    worst slack min 0.060

with 580 hold buffers. The worst paths are port inputs into the voters
(``miss2_resp_ready`` into copy 1's response register) and the walker's AXI
address register of copy 0 into the arbiters' chunk flags of copies 1 and 2.
The clock gates sit 4.77 ns ahead of the flops (setup skew at the lookup's
gate, source latency 7.10 ns, gate 2.57 ns), as in run 009. How much of the
slack comes from the tree's spread and how much from the longer port wires
was not separated.

Global routing after the tree (6 threads) overflowed by 116,743, against
154,090 after run 009's tree, a quarter less::

    met1            500030        366331           73.26%            11 /  2 / 17981
    met2            510432        463234           90.75%             2 / 17 / 69866
    met3            557713        363543           65.18%             7 /  2 / 13033
    met4            353399        241078           68.22%             1 /  7 / 15863
    Total          1921574       1434186           74.64%            21 / 28 / 116743

Its antenna repair was still running at the end of the session, so no cut
counts or timing on global-route parasitics are given for it.
