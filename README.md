# Suhail-MMU

Suhail-MMU is the shared second-level TLB and page-table walker of a
radiation-hardened quad-core processor. It answers L1 TLB misses from four
cores over Sv32 page tables with a 512-entry 2-way TLB, a walk cache and one
AXI4 read master, and has an APB3 register block. Three identical copies run
in lockstep. Every state flip-flop that holds a value loads the majority of
the three copies' next values, and the pipeline registers that are reloaded
on every edge are listed as exceptions in the specification. The block is
implemented flat in sky130hd at 12.0 ns (83.3 MHz) with six
`sky130_sram_2kbyte_1rw1r_32x512_8` macros.

![Routed layout](doc/routed.png)

The picture is the routed layout of run 053's base, metal layers only, drawn
from its GDS by flow/layout_image.py (the script of `make picture`): three
macros in each of the north and south bands, the copy stripes between them.
The route is not clean: the detailed router ran its initial iteration only
and left 85,948 violations of its own.

Release 1.0 is tagged `v1.0` on commit e897b0b, and it is not signed off.
Run 053 ran `make signoff` on 8 threads in a clean clone of commit 3cab84d
that was fast-forwarded to e897b0b during its clock-tree stage, before any
step that reads the two files that commit changed (runs/release-053.rst); it
built and judged both revisions to the end. Sign-off's verdict on the base
is SIGNOFF OPEN: 21 checks pass, among them every check that reads the
netlist (structure, equiv, rtl, gatesim, crossings, power, IR, parasitics),
and setup (-4.50 ns), routing, antenna, DRC, LVS, clocks, electrical and the
mutants are open in signoff/pending. The flight revision's verdict was
SIGNOFF FAIL on the same classes of check, since signoff/pending had no rows
for it when the run started; they were added after it. Hold passes at every
corner in both revisions, the flight's with its 60 ps uncertainty, and the
flight ECO changed 1.70% of the instances against 4%.

## RTL freeze

The first full pass did not route, so the RTL was revised to cut the vote
nets across the cuts between the copy stripes (specification, Three copies
and voting, and review rows 36 to 47) and is frozen again at commit 9734ad4.
The outline stays as frozen at commit cb6fb20: a core of 2,676.3 x 1,784.3 um
(1.4999) inside a die of 2,701.1 x 1,811.5 um, sized for 46.01% starting
utilization (cells at their scan size, taps and the six macros over the
core). The revised netlist of commit 4b2510a filled 45.14% of it at the
floorplan. The frozen RTL adds a write flag to each gated word and moves the
scrub word's SEC-DED correction ahead of its register.
## Targets

Figures name the run that gave them (runs/index.rst). Run 053 is `make
signoff` of commit e897b0b from a clean clone; its figures are sign-off's on
the final databases of both revisions unless said otherwise, on routes that
are the detailed router's initial iteration only. Slack in the flow's view is
at ss with 5% OCV and propagated clocks.

| target | specification | base: measured | run | flight: measured | run |
|---|---|---|---|---|---|
| core clock at ss 1.60 V 100 C with OCV | 12.0 ns, setup slack >= 0 | -4.50 ns at sign-off (1,569 of 11,115 endpoints), on cross-copy vote paths into copy 0's scrubber through the shorted route; output setup -1.61 ns (29 of 370); the flow's view -1.070 ns after the tree and -2.868 ns on global-route parasitics after its repair | 053 | -4.37 ns (1,803 endpoints), output setup -1.76 ns; recovery -0.195 ns on 5 reset endpoints | 053 |
| hold | slack >= 0 at ff and tt | passes at every corner: +0.021 ns at ff, +0.033 ns at tt, +0.175 ns at ss | 053 | passes with 60 ps: +0.023 ns at ff, +0.059 ns at tt, +0.188 ns at ss | 053 |
| hold uncertainty | 40 ps; flight 60 ps | in the flow's SDC | -- | in the flight SDC (constraints/flight) | -- |
| APB clock, scan shift | 20.0 ns, 40.0 ns | shift-mode setup passes at sign-off; the scan shift simulation passes through all 17 chains (2,713 bits over 475 shifts) | 053 | shift-mode setup passes; the scan shift simulation passes | 053 |
| four-state reset simulation | no control output unknown after reset | the reset simulation of the final netlist passes | 053 | passes | 053 |
| lookups per 1,000 cycles | >= 990 | 997 | 053 | same RTL, 997 | 053 |
| hit latency | <= 5 cycles | 4 | 053 | 4 | 053 |
| outline | 3:2 at 46% starting utilization | 2,676.3 x 1,784.3 um core (1.4999), 46.01% at freeze; the own check reads 45.20% at the floorplan and 51.41% final | 053 | frozen (sign-off's frozen check passes) | 053 |
| copy separation | no flop within 25 um of another copy's | 32.64 um (own check) | 053 | 32.64 um (own check) | 053 |
| shared logic | no cell below a pin serves two copies | passes (own check) | 053 | passes (own check) | 053 |
| layers and routability | signals li1 to met4, grid met4 and met5 | global route overflow 11,023 after the tree (met2 6,118), 4,430 of it along the two stripe cuts; the router's initial iteration left 85,948 violations; sign-off's checker 27,051 and the trace 35,448 shorts | 053 | every signal wire routed again: 89,013 violations of the router's own, sign-off's checker 26,935, 36,552 shorts | 053 |
| nets on each stripe cut | under 70% of the usable tracks (own check `cut_count`) | 75.9% and 73.5% of 5,733 tracks | 053 | as the base | 053 |
| DRC and LVS | clean | 8,639 DRC markers (m1.2 4,926, m3.2 1,519, m2.2 1,003, m1.7 935, one npc.2); LVS 3 faults at macro edges and 1,703 shorts | 053 | 9,079 DRC markers (m1.2 5,012, m3.2 1,352, m1.7 1,331, m2.2 1,093, one npc.2); LVS 3 faults at macro edges and 1,699 shorts | 053 |
| netlist against the RTL | equivalent | passes (equiv and rtl) | 053 | passes (equiv against the ECO's netlist, rtl against the frozen RTL) | 053 |
| static IR drop | 3% per rail | 0.209% with met4 straps at 217.12 um | 053 | 0.210% | 053 |
| power | no limit; sign-off reports it from the workload's activity | 143.7 mW | 053 | 143.9 mW | 053 |
| max transition on core nets | 1.5 ns; flight 1.0 ns | 466 pins over at ss, worst 4.09 ns, on detoured and shorted nets | 053 | 1,862 pins over 1.0 ns at ss, worst 6.75 ns, on rerouted nets and on repair buffers moved into their fence | 053 |
| hold buffers | under 6% of cell area; flight 8% | 0.34% (own check) | 053 | 0.36% (own check) | 053 |
| instances changed by the ECO | at most 4% | -- | -- | 1.70% (own check `eco_changes`): 150 added, 801 resized, 2 moved against 55,984 base cells; sign-off's frozen count is 150 added, 801 resized and 483 moved, counting a resized cell that moved in both | 053 |
| frozen cells | macros, refill flops, clock tree, outline, pins | -- | -- | 0 of 294 macros and refill flops differ (own check); clock tree, logic, ports, pins and outline unchanged (sign-off) | 053 |
| clock skew between copies | own check at 0.25 ns | 0.232 ns on clk, 0.055 ns on pclk (own check); sign-off's port skew 0.566 ns against 0.5 | 053 | 0.264 ns (own check: every clock wire routed again); port skew 0.538 ns | 053 |
| clock slew | 150 ps at tt | 486 ps on 196 pins | 053 | 494 ps on 237 pins | 053 |
| antennas | no net over the antenna ratio | 1,641 nets | 053 | 1,621 nets | 053 |
| instances as placed | about 35,000 | 36,913 cells after synthesis; 55,978 in the final database by sign-off's count | 053 | 56,128 | 053 |
| voted bits per copy | at most 1,000 (own check `voted_bits`) | 1,057 cross-copy bits | 053 | same netlist logic | 053 |
| mutants caught by the bench | 26 of 30 | 25 of 30: four survivors act only where the copies disagree (the upset tests catch them), one only opens a clock gate more often | 053 | same RTL and bench | 053 |

## Status

Closed:

- Specification, interface and design-review table (doc/), with reviews of
  the vote-fabric revision (rows 36 to 48) and of the closure runs (rows 49
  to 68).
- Protocol models of the pending-miss queue and of the lookup pipeline
  (`make model`, outside CI): all seven checked runs pass on this machine,
  `messages_answer` in 119 s on six threads. The models do not hold the port
  in the match.
- RTL of the three copies and the top, frozen at 9734ad4.
- Testbench and reference model: all twelve runs pass; line and branch
  coverage pass sign-off's bars (97.3% and 94.6% in run 053).
- Upset-injection tests (`make upset`, in CI): a copy's state flop, a
  clock-gated word, one copy's SRAM word, an APB bridge flop, a stage-2 flop
  that is not voted (also with a skipped write of equal parity), a cell held
  wrong in one copy's macro, and one upset in every chunk of the queue
  entries, held responses and error counters, each corrected and counted as
  the specification says.
- Flow through every stage to GDS from a clean clone (runs 028, 040, 048
  and 053), with settings by stage, a global-placement stage that CI ends on
  and whose top-level region converges with the output cells held at their
  pins, every input split at its pin into one root per copy, stripes that
  begin 170 um east of the west strip, placement density 0.32, clock
  branches at each copy's centre with a twin for any trunk buffer that would
  serve two copies, a latency balance of the copies' branches, clock gates
  and leaf nets, fenced cells moved into their fence before each
  legalization, tie cells with a free site on each side, met4 straps at
  217.12 um, and timing repair after global routing.
- The final netlists read: sign-off's structure, equiv, rtl, gatesim,
  crossings, power, IR and parasitics checks pass on both revisions of run
  053, and the scan shift and four-state reset simulations pass on both.
- Hold at every corner at sign-off in both revisions (run 053).
- Own checks on run 053's base: copy separation, regions, shared logic,
  outline, hold buffers and clock skew (0.232 ns) pass.
- Flight-stepping ECO (eco/): its constraints, its sign-off configuration
  with a [frozen] table, and its own checks. In run 053 it changed 1.70% of
  the instances (own check, against 4%) in 40 minutes, held every frozen
  cell, and kept hold buffers at 0.36% of cell area; sign-off's frozen,
  equiv and rtl checks pass on the flight.
- Hand-off views of both revisions from run 053 (`make views`: GDS, netlist,
  LEF, Liberty and SPEF at each corner in a session of its own, SDC for each
  mode).
- Own checks (`make checks`, `make scan-shift`, `make reset-sim`), each seen
  to fail on a bad input (runs/own-checks.rst, runs/flight-checks.rst).

Open:

- Routing. Run 053's global route overflows by 11,023 after the tree. Of
  that, 4,430 lies along the two stripe cuts over their whole length, where
  4,496 and 4,286 nets cross (75.9% and 73.5% of the usable tracks by the
  specification's count, against 70%); the rest is at copy 1's west end, in
  the west ends of the east boxes of copies 0 and 2 beside copy 1's necks,
  and at the necks' ends. The cuts cannot clear while the vote fabric puts
  about 3,170 nets on each (1,057 voted bits a copy, against the ceiling of
  1,000, which is open too). The flow runs the detailed router's initial
  iteration only, which left 85,948 violations in 28 minutes; every failing
  layout check of both revisions follows from those shorts and from nets
  that the global route detoured (setup -4.50 ns, 466 transition misses,
  8,639 DRC markers, 1,703 LVS shorts, clock slew 486 ps in the base). On
  run 031's route, more iterations took the router from 62,439 to 18,238
  violations in four iterations of about 15 minutes each (run 032); no run
  has gone further.
- Port skew at sign-off: 0.566 ns against 0.5 in the base (0.475 ns in run
  040, before the leaf balance): copy 2's queue entry registers are the
  latest port registers.
- Antennas: 1,641 nets in the base; jumpers leave about 2,200 violations
  after global routing, and diodes with the fences lifted move cells across
  fence edges (run 022).
- Voted bits: 1,057 cross-copy bits a copy against the ceiling of 1,000.
  What remains is held state, and going lower would cut function or leave
  held state unvoted.
- Request stages 2 and 3 and most of stage 1 are not voted, which departs from
  the requirements' rule as written (review row 40). The own capture's hold
  at the macro's dout is not checked by static timing (review row 39).
- Sign-off: run 053's base verdict is SIGNOFF OPEN and its flight's SIGNOFF
  FAIL, neither signed off; signoff/pending lists every failing check of
  both configurations with its figure and cause.
- Mutants: 25 of 30 against 26 (runs/mutant-survivors.rst).
- Flight. Setup -4.37 ns and a recovery miss of -0.195 ns on five reset
  endpoints; 1,862 pins over the 1.0 ns transition limit at ss (worst
  6.75 ns), on nets that the ECO's full reroute detoured and on repair
  buffers that were then moved into the fence of the copy they drive (up to
  852 um, FLW-0021); clock skew between copies 0.264 ns by the own check,
  since the ECO routes every clock wire again. The ECO's detailed route
  stops on non-orthogonal wires (DRT-1010) when it keeps the base's wires,
  in every ECO run so far, so it routes every signal wire again; the cause
  is not known (runs/eco-speed.rst). Antennas are checked in the ECO and
  not repaired.
- The global-route stage on main gives its incremental routes the flow's
  eight rip-up passes instead of FastRoute's 50 (commit 72a1633, review row
  68); no whole stage has run with it, and run 053 predates it.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs two groups
side by side: the sign-off function checks on the RTL (lock, design, bench,
coverage, mutants) and the upset tests, and the flow through global
placement with the floorplan check and the early sign-off run on the placed
database. On a clean clone of commit 1a684af, `.ci/run` (`make ci
THREADS=8`) passed all five steps in 13 minutes, with the mutation bar in
signoff/pending, on an otherwise idle machine.

| target | what it does |
|---|---|
| `make bench` | the testbench's twelve runs in Verilator |
| `make upset` | upset-injection tests |
| `make model` | the Murphi models (needs rumur from apt) |
| `make synth floorplan gpl place cts grt route finish gds` | the flow stages, a database saved after each |
| `make picture` | the routed GDS's metal layers as a PNG |
| `make cut-traffic` | vertical nets across copy 1's stripe by class, from the global route (a diagnostic) |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make early` | `signoff run --early` on the placed database |
| `make checks` | own checks: copy separation, regions, shared logic, outline, hold buffers, clock skew, voted bits, nets on the stripe cuts |
| `make scan-shift` | scan shift simulation through every chain of the final netlist |
| `make reset-sim` | four-state reset simulation of the final netlist in Icarus |
| `make eco` | the flight revision, an ECO on the base's routed database (`make eco-gds` for its GDS) |
| `make eco-equiv` | sign-off's equiv and rtl checks on the flight configuration |
| `make eco-checks` | own checks on the flight database, with the change count and frozen cells against the base |
| `make eco-tests` | scan shift and reset simulations of the flight netlist |
| `make views` | GDS, netlist, LEF, Liberty and SPEF at each corner (a session each) and SDC for each mode, in build/views/base and build/views/flight |
| `make signoff` | both revisions: the flow to GDS, then the base's and the flight's branches side by side (sign-off run, own checks, simulations and views of each) |

Tools needed: the machine's `signoff` command (the project's sign-off),
OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and
the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros`; rumur from
Debian's packages for the models. Only `SIGNOFF PASS` counts as signed off.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbench and reference model |
| tests/upset/ | upset-injection tests |
| tests/scan/, tests/reset/ | scan shift and four-state reset simulations |
| checks/ | the project's own layout and netlist checks |
| model/ | Murphi models |
| constraints/ | SDC by mode (func, shift, capture), with the flight revision's in constraints/flight |
| flow/ | Tcl flow by stage, settings by stage, make fragment and floorplan check |
| eco/ | the flight ECO stage and its make rules |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, design review |
| runs/ | run table and records |
Figures in this file come from run 053 (`make signoff` of commit e897b0b,
tagged v1.0, from a clean clone, with the sign-off runs of both revisions on
their final databases; runs/release-053.rst), runs 054 to 057 (the ECO's
setup bound and run time, runs/eco-speed.rst), run 040 (a clean clone of
commit 4744d33 through `make signoff`, for the port skew before the leaf
balance), run 032 (detailed-route iterations on run 031's route), run 022
(antenna diodes), and the continuous-integration run on a clean clone of
commit 1a684af.
