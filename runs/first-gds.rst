Run 009: first GDS and sign-off run
===================================

A clean clone of commit ad0a579 (the RTL of commit e58c3b6, the flow of run
008 with detailed routing cut to its initial iteration) ran ``make signoff
THREADS=8 SIGNOFF_ARGS=--record``. Two stages stopped on their first use and
were fixed on the main branch; the fixes were picked into the clone and the
same make command resumed from the stopped stage:

- finish: ``report_power`` needs ``-scene`` with two corners loaded
  (``[ERROR STA-0103] -scene keyword required with multi-scene analysis``),
  commit 5b9ec1d;
- GDS: KLayout takes the format from the file name and refused
  ``final.gds.new`` (``Cannot determine format from filename in
  Layout.write``), commit e87fc33, which also added the hand-off views.

The placement is the same as run 008's to the last digit. Stage times on 8
threads: synthesis 78 s, floorplan 18 s, placement 1,311 s, clock tree
1,516 s, global route with antenna repair 1,391 s, detailed route 3,622 s,
finish 106 s.

Stages
------

================================= ============================================
figure                            run 009
================================= ============================================
placed WNS, TNS, hold (ns)        -0.425, -5.3, +0.091
after the tree, flow's view (ns)  -0.819, -49.3, +0.030 (164 delay buffers,
                                  562 hold buffers)
clock gates against flops         4.37 ns of setup skew (gate at 3.45 ns,
                                  flop at 7.69 ns)
global-route overflow             154,090 (met2 94.9%, met4 69.9%)
nets across the upper, lower cut  5,371 and 5,227
antenna after jumpers             1,706 nets, 2,351 pins
detailed route, iteration 0       566,145 violations, 10.30 m of wire
fill                              313,409 filler cells
================================= ============================================

The detailed route's own count::

    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
    Metal Spacing        0      0  10996      0  38637      0  20806      0   4825
    Short                0      2  94589   3001 166046   7434 136690   4918  59789
    [INFO DRT-0199]   Number of violations = 566145.

The congestion map (``first-gds-congestion.png``, overflow in magenta) shows
the overflow in the west two thirds of the core and nothing east of copy 1's
neck, where copies 0 and 2 had placed no cells (run 010 follows from it).

Sign-off
--------

The run judged the GDS, the final database and the synthesized netlist in
the func, shift and capture modes.

=============== ========= =====================================================
check           verdict   figure or cause
=============== ========= =====================================================
lock, design    pass
size            pass      40,453 cells after synthesis
structure       pass
bench           pass      12 runs, 999 lookups in 1,000 cycles, hit in 4
equiv           pass      synthesized netlist against the RTL
coverage        pass      94.2% of lines, 90.7% of branches
crossings       pass      12 of 12
placement       pass
rtl, gatesim    pass      24 gate-level runs from random starts
grid            pass
power, ir       pass      172 mW, worst static drop 0.95 mV (0.05%)
parasitics      pass
corners         pass
mutants         pass      29 of 30, control 16 of 20
exceptions,     pass
constrained,
sdc
macros          pass
antenna         open      1,678 nets over the ratio
routing         open      43,762 violations in the router's own check
slack           open      setup -8.31 ns at ss in func (2,642 of 11,991
                          endpoints), -13.14 ns in shift (the APB address into
                          the core-side capture), hold -0.38 ns at tt
electrical      fail      2,708 pins over 1.5 ns of transition at ss, up to
                          10.4 ns, and 379 over their capacitance limit
clocks          fail      port skew 1.69 ns against 0.5, clock slew 941 ps
                          against 150 at tt
lvs             fail      58,908 wires touch an SRAM's inner met1 at its edge,
                          660 shorts
drc             fail      59,185 violations, most of them metal spacing
                          (m2.2 29,203, m3.2 12,186, m1.2 10,767)
record          n/a       16 figures written to runs/signoff.csv
=============== ========= =====================================================

The verdict was ``SIGNOFF FAIL`` (22 passed; failed: drc, lvs, clocks,
electrical; open: routing, antenna, slack). Every failing check follows from
the unfinished detailed route: the shorts set the slack, the detours the
transition and capacitance, and the spacing and shorts the DRC and LVS
counts. The clock failures add the tree's spread described in run 008. The
DRC deck took about an hour of the sign-off run's 4,075 s. We take the wires
at the SRAM edges to be the router's shorts into the macros' obstructions,
which its own report lists as spacing faults against the SRAM instances; they
were not checked one by one. signoff/pending now holds each failing check.

The own checks of that commit ran on the final database after the sign-off
run: copy separation (40.8 um), regions, shared logic, outline (46.00%,
1.4996) and hold buffers (1.32%) passed, clock skew (2.85 ns) and voted bits
(1,402) failed. That shared-logic check did not yet have the control-input
rule. The current one fails the same database with four shared input
buffers on ``presetn``, ``rst_n``, ``test_mode`` and ``scan_en``, which the
flow has split since. The scan shift simulation (17 chains, 3,006 bits over
518 shifts) and the four-state reset simulation passed on its final netlist.

The pass also exercised the hand-off views: on its final database,
``flow/views.tcl`` extracted 56,244 nets and wrote the SPEF, the slow and
fast Liberty and the LEF, each corner in a session of its own.
