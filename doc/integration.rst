Suhail-MMU integration notes
============================

Suhail-MMU is delivered as a flat hard block for sky130hd. It holds three
lockstep copies of the MMU and six ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros. The outline is fixed since the RTL freeze: the die is 2,701.1 x
1,811.5 um and the core 2,676.3 x 1,784.3 um (*Suhail-MMU specification*,
Floorplan). Port behaviour is in *Suhail-MMU interface*.

We deliver two revisions of the block. The base is built from the RTL by the
full flow. The flight revision is an ECO on the routed base that meets the
flight stepping's tighter hold and transition limits, with the same outline,
pins, macros, clock tree and function.

No revision is signed off yet. Release 1.0 (run 053, ``make signoff`` of
commit e897b0b from a clean clone) is the tagged pair. Run 076
(runs/macro-clock-held-wires.rst: the stages from the clock tree to GDS from
commit c028aaf in a clean clone, with the RTL of 116c224) is the newest pair.
Routing, DRC and LVS pass at sign-off in both revisions, and both miss
setup by 1.90 ns. Both fail their antenna and electrical checks, the control
mutants and clock slew on 3 pins. Both netlists pass sign-off's netlist
checks, and hold passes at every corner in both. In the base the own
capture's flops are clocked 2 ps after copy 1's macros at ss (own check
``capture_clock``), which the dout hold forbids; the flight passes that
check by 3 ps. The items below give earlier runs' figures where they say so.
Every figure below comes from the constraints and limits that the block is
built to, unless a run is named.


Pins
----

Signal pins sit on the die edge. Pins on the west and east edges are on met3
(1.0 x 0.3 um on a 0.68 um grid), and pins on the north and south edges on met2
(0.28 x 1.0 um on a 0.46 um grid).

===== ================================================ ============================
edge  pins                                             placement
===== ================================================ ============================
west  ``miss0_*`` to ``miss3_*`` (432 pins)            port 0 northmost, see below
east  ``m_axi_*`` (72 pins)                            centred on the edge, about
                                                       4 um apart
north ``refill_in[143:0]``                             in the refill corridor
                                                       between the macros
north ``clk``, ``pclk``, ``rst_n``, ``presetn``,       west of ``refill_in``
      ``apb_*``, ``irq``
south ``refill_out[143:0]``                            under ``refill_in``, bit for
                                                       bit
south ``scan_en``, ``test_mode``, ``scan_in[16:0]``,   west of ``refill_out``
      ``scan_out[16:0]``
===== ================================================ ============================

The miss-port pins sit at 1.36 um over 588 um of the west edge, centred on
copy 1's stripe, port 0 northmost.

The refill bus runs straight across the block from north to south, so the
parent should bring ``refill_in`` from the memory controller to the north edge
and take ``refill_out`` from the south edge.


Clocks
------

============ ========= ===================================================
clock        period    use
============ ========= ===================================================
``clk``      12.0 ns   core clock, every port except APB
``pclk``     20.0 ns   APB clock, asynchronous to ``clk``
both         40.0 ns   scan shift
============ ========= ===================================================

No phase relation between ``clk`` and ``pclk`` is assumed, and the parent must
not create one. Every path between them inside the block ends in a
synchronizer or carries data that the APB handshake holds stable, and is
bounded to 12.0 ns without a hold check.

``clk`` enters at one pin in the north corridor. The tree builder carries it
from there to four branch buffers, one at the centre of each copy's flops and
one for the top-level flops (refill stages and output voters) under the pin;
no buffer below the pin serves two copies. ``pclk`` reaches only the three APB
bridges and their reset synchronizers, the same way.

On run 023's global-route database (slow corner, placement parasitics) the
clock reaches the copies' flops at 5.80 to 6.99 ns and the top-level flops at
6.66 to 6.71 ns; ``pclk`` reaches the APB flops at 3.83 to 3.92 ns. These are
estimates before detailed routing, and that run's tree still had one buffer
serving two copies (run 023's record). The port budgets in the SDC follow the
tree's mean arrival, so the parent sees them against a reference pin.


Resets
------

``rst_n`` (core) and ``presetn`` (APB) are active low. Both can be asserted
asynchronously, and each is released inside the block through a two-flop
synchronizer in every copy followed by a vote, two edges of its own clock
after the pin rises. The parent needs no synchronizer of its own, but the
reset nets must be free of glitches, because any low pulse resets the domain.
The paths from the reset pins are bounded to 12.0 ns with no hold check.

- After ``rst_n`` rises, ``m_axi_rready`` goes high by the fourth ``clk``
  edge, and the miss ports open once the TLB is initialized, about 515 cycles
  later.
- After ``presetn`` rises, the bridges take no transfer for seven ``pclk``
  cycles.
- With ``test_mode`` high the reset pins drive the copies' resets directly,
  and the tester must hold them still around the clock.
- The refill pass-through has no reset.

``rst_n`` can fall while a page-table read is outstanding. The beat stays
pending while ``m_axi_rready`` is low and is dropped during initialization.
The L2 must answer such a read within 500 cycles of ``rst_n`` rising, since
the first read of a new walk leaves about cycle 521.


Modes and constraints
---------------------

The block is timed in three modes, set by the two test pins. In functional
use the parent must tie ``scan_en`` and ``test_mode`` low.

========= =========== ============= ========================================
mode      ``scan_en`` ``test_mode`` use
========= =========== ============= ========================================
func      0           0             normal operation, resets through the
                                    synchronizers
capture   0           1             capture cycle at the functional periods,
                                    resets straight from the pins
shift     1           1             shift at 40 ns on both clocks
========= =========== ============= ========================================

The block has full scan with muxed scan flops in 17 chains. Chains 4, 9 and 14
hold the ``pclk`` flops of copies 0, 1 and 2 and are timed against ``pclk`` in
shift mode. The other 14 chains are on ``clk``, four for each copy and two for
the refill stages.

The port budgets below are the parent's share of each path, with the block's
inputs driven by a ``sky130_fd_sc_hd__buf_2`` and every output loaded with
15 fF. They count from the mean clock arrival at the block's flops, so they
move with the block's insertion delay. Minimum delays are zero.

===================================== ========= =========== ============
ports                                 clock     input (ns)  output (ns)
===================================== ========= =========== ============
``miss*``                             ``clk``   5.4         5.4
``m_axi_*``                           ``clk``   4.2         4.2
``refill_in``                         ``clk``   6.6
``refill_out``                        ``clk``               6.6
``apb_*``                             ``pclk``  8.0         8.0
``irq``, ``scan_en``, ``test_mode``,  ``clk``   6.0         6.0
``scan_in``, ``scan_out``
every port in shift mode              both      16.0        16.0
===================================== ========= =========== ============

The APB pins also feed capture flops on ``clk`` inside the 12.0 ns crossing
bound, so an APB input must arrive within 8.0 ns of ``pclk`` even though the
APB period is 20 ns. ``refill_out`` is ``refill_in`` delayed by exactly two
``clk`` cycles.

============ ============================ ======================= ==================
revision     constraints, one per mode    hold uncertainty        max transition
============ ============================ ======================= ==================
base         ``constraints/``             40 ps                   1.5 ns
flight       ``constraints/flight/``      60 ps                   1.0 ns
============ ============================ ======================= ==================

The flight constraints read the base's and change only these two limits.
Setup uncertainty is 0.36 ns in both.


Power
-----

The block has one supply pair, ``vccd1`` and ``vssd1``. The grid uses met1
rails, met4 vertical straps (a vccd1 and a vssd1 strap, 1.6 um wide, in
every 108.56 um) and met5 horizontal straps (1.6 um every 27.2 um), and the supply pins are on the met5 straps. The met5
straps cross the macros and join the macros' own met4 rings. Signals use met1
to met4, so the parent must connect power on met5 and keep its own routing off
the block.

The static IR-drop limit is 3% per rail, 48 mV at 1.60 V, with 6 mW assumed
for each macro. Sign-off measured 0.05% (0.95 mV) on run 009, the RTL before
the revision, and the revised RTL has not been through sign-off.


Hand-off views
--------------

``make views`` writes each revision's views into ``build/views/base/`` and
``build/views/flight/``. Each corner's views come from an OpenROAD session of
their own, because with both corners loaded the fast view takes the slow
clock-to-output.

======================== =================================================== ============
file                     source                                              status
======================== =================================================== ============
``suhail_mmu.gds``       the revision's GDS, streamed from its final DEF     run 053 (both)
``suhail_mmu.v``         netlist of the final database, with scan chains     run 053 (both)
                         and clock tree
``suhail_mmu.lef``       abstract of the final database with pins and        run 053 (both)
                         blockages, written in the slow session
``suhail_mmu_slow.lib``  timing model at ss (1.60 V, 100 C), func mode       run 053 (both)
``suhail_mmu_fast.lib``  timing model at ff (1.95 V, -40 C), func mode       run 053 (both)
``suhail_mmu_slow.spef`` extracted with the maximum RC rules                 run 053 (both)
``suhail_mmu_fast.spef`` extracted with the minimum RC rules                 run 053 (both)
``suhail_mmu_MODE.sdc``  each mode's constraints as read on the slow SPEF,   run 053 (both)
                         with port budgets against a fixed reference pin
======================== =================================================== ============

The views of run 053 were written by ``flow/views.tcl`` from the final
databases of both revisions, whose routes are not clean; they are the
release's views, not a clean hand-off. Runs 060 and 064 wrote the base's
views the same way.

The block's own constraints take the mean clock arrival from a procedure
installed on the build machine. The hand-off SDC is written out after it has
been evaluated, so it stands alone.


Flight revision
---------------

The flight stepping needs 60 ps of hold uncertainty at both corners, a 1.0 ns
transition limit on core nets, setup still closed at ss, and hold buffers
under 8% of cell area. We make it as an ECO on the base's routed database
(``make eco``):

- It extracts the base's parasitics at both corners with sign-off's rules,
  in a session of its own (flow/extract.tcl), then repairs transition and
  hold under the flight constraints and then setup, and last transition
  again on placement estimates, since the resizer reads the nets that it
  makes as unloaded on an extraction (EST-0027). Setup is held where the
  base left it: on a base that meets setup every endpoint is repaired to
  zero slack, and on one that misses it only endpoints that fall below the
  base's worst slack are repaired, so that the ECO does not take over the
  base's closure.
- The clock nets are marked don't-touch, and the macros are fixed. No flop
  or latch master is offered to the repair, and every cell on a clock net,
  driver or sink, and every refill flop keeps its master and gets it back if
  the repair resized one (marking the cells stopped the resizer, RSZ-3006),
  so that no clock net's pins change. Cells that the repair left alone are
  locked while the new and resized cells are legalized, and tie cells then
  keep a free site on each side.
- Only nets whose pins changed or moved lose their wires; they are routed
  again globally, with the flow's limit of eight rip-up passes, and nets that
  the global route takes through a macro or far round congestion get guides
  clear of the macros, as in the route stage. Every other net keeps the
  base's wires. For the detailed route the clock wires are re-encoded as
  fixed, so that the router routes round them and never rips them up, and
  each is given back entry for entry afterwards (eco/held_wires.tcl); the
  own check ``frozen_cells`` compares every clock wire with the base's. An
  antenna check and fill follow. Antennas are not repaired in the ECO:
  jumper repair on a detailed route made no progress in run 040's ECO.

At most 4% of the base's cells may be added, resized or moved. The outline,
pins, ports, clock tree and logic are held to the base's final database by
the sign-off configuration, and the macros, refill flops, change count and
hold buffers by the project's own checks (``make eco-checks``). Sign-off's
equivalence checks prove the flight netlist against the frozen RTL
(``make eco-equiv``).

For the parent, the flight revision has the same LEF pins, clocks, modes and
port budgets as the base. Its Liberty and SPEF differ by the added buffers
and resized cells.


Open items
----------

- Neither revision has passed sign-off. In run 076 both route clean, pass
  DRC and LVS, and miss setup by 1.90 ns. The flight changes 2.16% of the
  instances and 15 of the base's 2,007 clock wires, and has 1,187 pins over
  its 1.0 ns transition limit at ss. The base's global route overflows by
  3,277 after the tree, which the detailed router resolves, and the stripe
  cuts carry 71.0% and 70.0% of their tracks against 70%. The figures and causes stand in signoff/pending and
  runs/macro-clock-held-wires.rst.
- In the shift mode, ``scan_en`` into the pclk chains misses the 12 ns
  crossing bound by 17.13 ns at ss (signoff/pending).
- The own check reads 0.562 ns of clock skew between branches on run 076's
  extracted base (0.241 ns on placement estimates in run 073), and
  sign-off's port skew passes. Clock slew is 152.37 ps at tt on 3 pins in
  the base of run 076 and 153.37 ps in its flight.
- Antennas: 414 nets over the ratio in run 076's base and 433 in its flight.
- The timing models are written from the func SDC, whose
  ``set_driving_cell`` on the clock ports counts into every arc of the model.
- Static IR drop is 0.209% in run 053's base with met4 straps at 217.12 um.
