Run 075: queue marks after a root change, capture clocks, frozen clock wires
=============================================================================

A translation queued behind another port's walk when its core invalidated
by ASID for a new root replayed after the invalidation's response, became a
live walk owner and walked the old root. Its leaf filled the TLB and its
level-1 pointer the walk cache, so a new-root request sent after the response
got the old page (design review, row 72). Only the walk in progress when
the invalidation reached stage 3 was marked as overtaken. Since 116c224 every
queue entry keeps a voted mark, set by an invalidation in stage 3 and
cleared when a new operation takes the entry, and a walk whose owner is
marked starts overtaken. The mark replaces the walk's live bit, so each copy
has 1,000 voted bits.

The same layout carries four more changes:

- The clock balance delays each macro clock pin until it is 0.10 ns after
  the latest flop that takes the macro's dout (6c2c64c, 102b1d0), and the own
  check ``capture_clock`` measures that margin at ss, tt and ff.
- The shift mode times ``scan_en`` (2479c04).
- The flight ECO keeps the base's clock wires (1d0478d), and ``frozen_cells``
  compares them.
- The own checks read their database's extraction (31dcbee), and the
  flight's sign-off configuration includes its own locked limits.

Tests
-----

The bench run ``inval_walk`` now ends with the root-change sequences: a
port-0 translation held behind port 2's walk with an invalidation by ASID
after it, and a port-0 walk with a waiter or a held miss of the same region
while port 1 invalidates, each followed by new-root requests at spacings of
0 to 60 cycles. On the RTL of 7ac3519 (before the fix) the run fails:

::

    BENCH FAIL test=inval_walk cycle 59816: 488 of 1120 checks failed, first: A0 (Y offered
    1 after W, Z 0 after the response), page 40000 with the new root: got ppn 345d1c ...,
    the old root's page, expected ppn 3d8f1d ...

On 116c224 and later it passes in 66,516 cycles, and the other eleven runs
are unchanged. The bench's reference model still accepts any leaf reachable
from a root the port used before, so the new checks are made in the run
itself. ``make model`` passes its seven runs, and the two new broken rules
fail as listed in the specification.

Layout
------

Run 075 built synthesis to GDS from 102b1d0 in a clean clone on 8 threads
(the stages to placement from a202ab9, whose stage inputs are the same). The
branches of ``make signoff`` ran in a clean clone of 7a9e759 with the build
linked in, the ECO, own checks and simulations there and at 5e08313, and the
sign-off runs and views of both revisions again at f767279; the commits
between change no stage input. The first sign-off of the base found the
shift mode's ``scan_en`` paths into the pclk chains over the 12 ns bound of
the clock crossings (-17.3 ns at ss, 165 endpoints); see below.

======================================== ================= =================
figure                                   run 073           run 075
======================================== ================= =================
stage times (s): cts, grt, route         --, 3,211, 3,453  975, 2,739, 3,470
global route overflow after the tree     3,301             3,215
global route stage's end: setup, TNS     -2.047, -287.5    -1.420, -354.0
detailed route iterations to 0           13                19
setup at ss, sign-off (ns), endpoints    -2.20, 1,059      -2.16, 1,342
output setup at ss (ns)                  -1.08             -1.00
hold, sign-off (ns)                      +0.092            +0.075
clock slew at tt                         passes            158.37 ps, 3 pins
transition misses at ss, worst (ns)      134, 2.57         151, 2.28
nets over the antenna ratio              449               399
clock skew between copies (own check)    0.241 (estimate)  0.572 (extracted)
macro clock against capture (own check)  not measured      -0.242 ns at ss
power (mW)                               153.0             153.2
======================================== ================= =================

The balance put one ``clkbuf_2`` ahead of each macro clock pin and measured
it there (0.31 to 1.21 ns), then added cells until each pin was 0.10 ns
after its capture flops: 29 cells in five rounds, with the pins 0.10 to
1.18 ns after the flops at ss on the placement estimate. The first start,
with a fixed 0.2 ns a cell, put 41 cells in one round and was stopped. The
cells join the macro's copy group, and the legalizer put them in the copy's
fence on the core edge, up to 680 um from their pins. The global route stage
then upsized eight of them to ``clkbuf_16`` for slew (0.24 to 3.6 ns at ss on
its estimate), which took back their delay. On the extracted base, copy 2's
macro pins arrive 0.242 ns at ss (0.069 ns at tt, 0.026 ns at ff) before its
latest capture flop, and copy 1's 0.021 ns at ss. Placing the cells beside
the pins, outside the fences, is the next change; it was not run.

The clock skew check on the extraction gives 0.572 ns on clk, where placement
estimates gave 0.241 ns in run 073: copy 0's latest flop arrives at 6.210 ns
and the refill flops' earliest at 5.638 ns (0.508 ns between copies).

Sign-off's worst setup path still starts behind a gated branch: a flop of
copy 0's own capture clocked at 5.86 ns feeds a chunk flag of another copy
clocked at 5.20 ns.

The shift mode's ``scan_en`` paths into the pclk chains stay under the 12 ns
bound of the clock crossings and miss it by 17.3 ns at ss: the core clock's
latency and the ``scan_en`` tree take 12.7 ns before the 16 ns input delay.
A 40 ns bound for them (bd50840) failed sign-off's sdc check, which holds
``set_max_delay`` to 12 ns in every mode (``set_max_delay: 40 (at most
12)``, in a continuous-integration run of 481af0b and in the first sign-off
of the flight), and a false path from clk failed its crossing rule (``no
bound on the paths to u_copy0/apb_prdata_o[0]$_DFF_PN0_/SCE and 164 more``,
an early run in a scratch clone). The bound was taken out again (f767279),
and the miss is listed with a ``tool:`` reason.

Flight
------

The ECO (2,614 s) resized 920 cells and added 155, 2.07% of the base's
52,050 (own check ``eco_changes``). It kept 1,944 clock wires, destroyed
the wires of the 42 clock nets whose pins it changed and of every other
signal net, and the detailed route ended clean after 17 iterations. The own
check ``frozen_cells`` still finds 253 of 1,986 clock wires changed, so the
router also changed kept clock wires; this was not traced. Sign-off's frozen
check (cells, places, sinks) passes.

======================================== ================= =================
figure                                   run 073 flight    run 075 flight
======================================== ================= =================
setup at ss (ns), endpoints              -4.90, 1,015      -4.39, 1,293
output setup at ss (ns)                  -2.59             -2.40
hold with 60 ps (ns)                     +0.072            +0.059
transition misses over 1.0 ns: ss, tt    1,097, 98         1,159, 142
clock slew at tt                         166.85 ps, 7 pins 158.52 ps, 3 pins
nets over the antenna ratio              452               414
clock wires changed (own check)          not measured      253 of 1,986
clock skew between copies (own check)    0.241 (estimate)  0.595 (extracted)
macro clock against capture (own check)  not measured      -0.212 ns at ss
======================================== ================= =================

Both revisions are SIGNOFF OPEN at f767279 (24 and 25 checks passed): they
pass routing, DRC, LVS, equiv, rtl, gatesim and IR, and the scan shift and
reset simulations pass on both netlists.
