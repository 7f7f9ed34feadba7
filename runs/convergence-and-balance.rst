Runs 026 and 027: global placement that converges, and a balanced clock
=======================================================================

Run 026: the top-level region of global placement
-------------------------------------------------

Run 023's global placement gave 17% more wire than run 016's for a netlist
that is slightly smaller (43,591 nets against 44,239). Its log shows why.
The placer solves the top-level region (the cells of no copy, in the
channels between the fences) and each fence's region side by side. In runs
021 and 023, both of the frozen RTL, the top-level region stopped converging
after the timing reweighting at iteration 297: its overflow rose from 0.55 to
0.70, its density penalty grew to 6.6e19, and it reached the 0.1 target only
at iteration 2,143. Meanwhile the wire length of the whole design went from
5.03 m to 10.16 m, and the fenced regions, solved against those wandering
cells, settled around them. In run 016 the same region converged at
iteration 376.

The top-level region's movable cells are mostly the 353 output buffers and
239 output voters, with 15 fan-out buffers of the resets and scan enables.
The output buffers and voters were moved beside
their pins only after global placement, so during it they pulled their
copies' drivers towards wherever the region's oscillation took them.

The change (commit fe3dfa1): each output's buffer and voter go beside its
pin before global placement and are held fixed through it, then freed for
legalization. Run 026 ran that stage alone on run 023's floorplan database
(6 threads; the comment in gpl.tcl was reworded after the run).

================================== ============= ============= =============
figure                             run 016       run 023       run 026
================================== ============= ============= =============
RTL                                df96f67       9734ad4       9734ad4
top-level region converged at      iteration 376 iteration     iteration 411
                                                 2,143
wire at the end of global          5.52 m        10.16 m       5.71 m
placement (placer's HPWL)
wire after the stage's             6.42 m        7.50 m        6.38 m
legalization
================================== ============= ============= =============

Run 028 (the release run below) repeated the stage on 8 threads with the
same result (6.375 m) and went on: after the placement stage's repair its
wire was 6.53 m against run 023's 7.67 m, and its slack -0.372 ns (TNS -5.6)
against -0.680 ns (TNS -10.1), hold +0.019 ns against +0.020.

Run 027: clock latency balance
------------------------------

On run 023's clock-tree database (placement parasitics, slow corner, late
arrival at each register's clock pin), the flops' arrivals spread over
1.25 ns, 6.09 to 7.34 ns. In each copy the gated flops (656 a copy, behind 14
clock gates) arrive 0.5 to 0.7 ns before the free-running ones (986 a copy):
copy 0's gated mean 6.46 ns against 7.18 ns. Copy 1's free-running flops
arrive 0.26 ns before copy 0's. The own check ``clock_skew`` takes the latest
flop of one branch against the earliest of another, so both offsets count
in full.

The path to one free-running flop of copy 2 after the tree shows where the
7 ns of latency come from: the clock port's net to the builder's root,
1.24 ns (0.22 pF, 1.65 ns slew); the root, a trunk buffer, the branch buffer
and one delay buffer, 1.95 ns; seven delay buffers of 0.21 ns that the
builder put ahead of the copy's register tree to match its macro tree,
1.49 ns; the register tree's five levels, 2.03 ns. None of that was changed
here.

The change (commit 341179c, ``flow/balance_clock.tcl``): after the tree,
delay cells (clkbuf_2, 0.19 to 0.21 ns each at the slow corner) bring each
copy's branch, at its branch buffer's input, and then each clock gate's
flops, at the gate's clock input, to the mean arrival of the latest branch's
free-running flops. One cell is measured first; each group then gets as many
cells as its gap rounds to, and a further round mends the rest. Run 027 ran
commit 341179c's clock-tree stage on run 023's placement database, 6
threads, 1,772 s.

=========================================== ============ ============
figure                                      run 023      run 027
=========================================== ============ ============
delay cells of the balance                  --           132 (3 at
                                                         branches)
flops' arrivals, all clk flops (ns)         6.09 to 7.34 6.96 to 7.61
spread of the arrivals                      1.25 ns      0.65 ns
worst setup slack after repair (ns)         -1.371       -1.416
total negative slack after repair (ns)      -24.4        -48.5
hold slack after repair (ns)                +0.060       +0.061
hold buffers                                384          184
=========================================== ============ ============

The spread falls by half and the hold buffers too, since the gated flops no
longer capture early. Total negative slack doubles: the repair had worked on
the earlier tree, whose early gated flops gave paths into the free-running
flops more time. The worst path is unchanged in kind: the input
``miss0_req_data[7]``, 5.4 ns of input delay after a 7.20 ns mean arrival,
through copy 2's port multiplexer and a long wire into copy 1's slot-vote
chunk flag. The own check still fails at 0.65 ns against 0.25 ns: each copy's
free-running flops alone spread over 0.34 to 0.49 ns in the builder's register
tree.
