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

The picture is the routed layout of run 073's base, metal layers only,
drawn from its GDS by flow/layout_image.py (the script of `make picture`):
three macros in each of the north and south bands, the copy stripes between
them. The detailed router reached no violation in 13 iterations.

Release 1.0 is tagged `v1.0` on commit e897b0b (run 053), and it is not
signed off. The newest build is run 073 (runs/clock-drivers.rst): the two
branches of `make signoff` on 8 threads in a clean clone, with every stage
from the global route on built from commit 9b3467f and the stages before
it from 13fd5ba, whose inputs to them are the same. Its global route stage
gives the clock drivers whose loads see more than 0.20 ns at ss a
`clkbuf_16`, and sign-off's clock check now passes. Its base sign-off is
SIGNOFF FAIL with 24 checks passed; setup (-2.20 ns, against -1.76 in run
069), antenna (449 nets), electrical and the mutants stay open in
signoff/pending. The flight of the same run is SIGNOFF OPEN with 25 checks
passed (routing, DRC, LVS, frozen and equiv among them), and misses setup by
4.90 ns. Both revisions' rows of runs/signoff.csv come from run 073.

## RTL freeze

The first full pass did not route, so the RTL was revised to cut the vote
nets across the cuts between the copy stripes (specification, Three copies
and voting, and review rows 36 to 47). It was frozen at 9734ad4 and revised
once more at ed24e43, where the held words lost their clock gates, parities
and write flags and are clocked on every edge and voted like other state
(review row 69): 997 voted bits a copy against the ceiling of 1,000, and
about 9.5 mW more power. The RTL is frozen at ed24e43. The outline stays as
frozen at commit cb6fb20: a core of 2,676.3 x 1,784.3 um (1.4999) inside a
die of 2,701.1 x 1,811.5 um, sized for 46.01% starting utilization (cells at
their scan size, taps and the six macros over the core). The netlist of
ed24e43 fills 44.84% of it at the floorplan (own check `outline`, run 069),
outside the 46% +-1 that the check holds, and 51.03% in the final database.
The miss is listed in signoff/pending, and the floorplan check in CI reports
it as open.
## Targets

Figures name the run that gave them (runs/index.rst). Run 073 is `make
signoff`'s two branches with every stage from the global route on built
from commit 9b3467f in a clean clone (runs/clock-drivers.rst). Run 069 is `make
signoff` of commit 058b5a2 in a clean clone (both revisions); run 064 is
the same of commit 3794890. Figures are sign-off's on the final
databases unless said otherwise. Slack in the flow's view is at ss with 5%
OCV and propagated clocks.

| target | specification | base: measured | run | flight: measured | run |
|---|---|---|---|---|---|
| core clock at ss 1.60 V 100 C with OCV | 12.0 ns, setup slack >= 0 | -2.20 ns at sign-off (1,059 of 11,009 endpoints), from a chunk flag of copy 1's invalidation vote into copy 1's hit-error flag; output setup -1.08 ns (31 of 370); the flow's view -2.047 ns at global route (run 069: -1.76 ns at sign-off) | 073 | -4.90 ns (1,015 endpoints), output setup -2.59 ns (run 069: -5.08 ns) | 073 |
| hold | slack >= 0 at ff and tt | passes at every corner, worst +0.092 ns | 073 | passes with 60 ps, worst +0.072 ns | 073 |
| hold uncertainty | 40 ps; flight 60 ps | in the flow's SDC | -- | in the flight SDC (constraints/flight) | -- |
| APB clock, scan shift | 20.0 ns, 40.0 ns | shift-mode setup passes at sign-off; the scan shift simulation passes through every chain | 073 | shift-mode setup passes; the scan shift simulation passes | 073 |
| four-state reset simulation | no control output unknown after reset | the reset simulation of the final netlist passes | 073 | passes | 073 |
| lookups per 1,000 cycles | >= 990 | 993 over whole scrub intervals at the reset rate, by the specification's count (a check visit takes 7 slots in 1,024 cycles); the bench measures 997 over its window of 2,500 cycles, which is not a whole number of intervals | 073 | same RTL | 073 |
| hit latency | <= 5 cycles | 4 | 073 | 4 | 073 |
| outline | 3:2 at 46% starting utilization | 2,676.3 x 1,784.3 um core (1.4999), 46.01% at freeze; the own check reads 44.84% at the floorplan (fails, listed) and 50.88% final | 073 | frozen (sign-off's frozen check passes) | 073 |
| copy separation | no flop within 25 um of another copy's | 38.17 um (own check) | 073 | 38.17 um (own check) | 073 |
| shared logic | no cell below a pin serves two copies | passes (own check) | 073 | passes (own check) | 073 |
| layers and routability | signals li1 to met4, grid met4 and met5 | global route overflow 3,301 after the tree; 2 nets routed into a macro get box guides; the detailed router reached 0 violations in 13 iterations; sign-off's routing check finds nothing | 073 | every signal wire routed again from the guides, with the route stage's box guides; sign-off's routing check finds nothing | 073 |
| nets on each stripe cut | under 70% of the usable tracks (own check `cut_count`) | 70.9% and 69.8% of 5,733 tracks (fails) | 073 | 70.9% (fails) | 073 |
| DRC and LVS | clean | clean at sign-off | 073 | clean at sign-off | 073 |
| netlist against the RTL | equivalent | passes (equiv and rtl) | 073 | passes (equiv against the ECO's netlist, rtl against the frozen RTL) | 073 |
| static IR drop | 3% per rail | passes with met4 straps at 217.12 um | 073 | passes | 073 |
| power | no limit; sign-off reports it from the workload's activity | 153.0 mW | 073 | 153.0 mW | 073 |
| max transition on core nets | 1.5 ns; flight 1.0 ns | 134 pins over at ss, worst 2.57 ns, and 5 at tt; 7 capacitance misses | 073 | 1,097 pins over 1.0 ns at ss, worst 4.85 ns; 10 capacitance misses | 073 |
| hold buffers | under 6% of cell area; flight 8% | 0.22% (own check) | 073 | 0.22% (own check) | 073 |
| instances changed by the ECO | at most 4% | -- | -- | 1.98% (own check `eco_changes`) | 073 |
| frozen cells | macros, refill flops, clock tree, outline, pins | -- | -- | own check and sign-off's frozen check pass | 073 |
| clock skew between copies | own check at 0.25 ns | 0.241 ns on clk, 0.091 ns on pclk (own check; 0.199 ns in run 069); sign-off's port skew passes | 073 | 0.241 ns (own check); port skew passes | 073 |
| clock slew | 150 ps at tt | passes at sign-off (run 069: 247.3 ps on 124 of 5,343 pins) | 073 | 166.85 ps on 7 pins | 073 |
| antennas | no net over the antenna ratio | 449 nets (412 in run 069) | 073 | 452 nets | 073 |
| instances as placed | about 35,000 | 34,409 cells after synthesis (sign-off's count) | 073 | 52,399 in the final database | 073 |
| voted bits per copy | at most 1,000 (own check `voted_bits`) | 997 (passes) | 073 | same netlist logic | 073 |
| mutants caught by the bench | 26 of 30; control 14 of 20 | 25 of 30 (fails; 26 in run 069) and 12 of 20 | 073 | same RTL and bench | 073 |

## Status

Closed:

- Specification, interface and design-review table (doc/), with reviews of
  the vote-fabric revision (rows 36 to 48), of the closure runs (rows 49
  to 68) and of the held-word change (rows 69 to 71).
- Protocol models of the pending-miss queue and of the lookup pipeline
  (`make model`, outside CI): all seven checked runs pass on this machine,
  `messages_answer` in 119 s on six threads. The models do not hold the port
  in the match.
- RTL of the three copies and the top, frozen at ed24e43, with 997 voted
  bits a copy against the ceiling of 1,000.
- Testbench and reference model: all twelve runs pass; line and branch
  coverage pass sign-off's bars.
- Upset-injection tests (`make upset`, in CI): a copy's state flop, a held
  word, one copy's SRAM word, an APB bridge flop, a stage-2 flop that is not
  voted (also with a skipped write, outvoted on the write edge), a cell held
  wrong in one copy's macro, and one upset in every chunk of the queue
  entries, held responses and error counters, each corrected and counted as
  the specification says.
- Flow through every stage to GDS from a clean clone (runs 028, 040, 048,
  053, 060, 064 and 069), with settings by stage, a global-placement stage that CI
  ends on, every input split at its pin into one root per copy, stripes
  that begin 170 um east of the west strip, a widened copy's global
  placement mapped onto its stripe and east box, placement density 0.32,
  clock branches at each copy's centre with a twin for any trunk buffer
  that would serve two copies, a latency balance of the copies' branches
  and leaf nets, fenced cells moved into their fence before each
  legalization, tie cells with a free site on each side, met4 straps at
  217.12 um, timing repair after global routing, and up to 64
  detailed-route iterations.
- The final netlists read: sign-off's structure, equiv, rtl, gatesim,
  crossings, power, IR and parasitics checks pass on both revisions of run 069
  and on both revisions of run 060, and the scan shift and four-state reset
  simulations pass on each.
- Routing, DRC and LVS of both revisions at sign-off (runs 069 and 073): no
  net through an SRAM, no router violation.
- Hold at every corner at sign-off, and sign-off's port skew (runs 064 and
  069).
- Own checks on run 073's base: copy separation, regions, shared logic,
  hold buffers, clock skew (0.241 ns) and voted bits (997) pass.
- Clock slew and port skew at sign-off (run 073): the global route stage
  gives `clkbuf_16` to the 36 clock drivers whose loads see more than
  0.20 ns at ss on its estimate (runs/clock-drivers.rst).
- The drawn mutants met their bar in run 069 (26 of 30, against 26); run
  073 gives 25 (see Open).
- Flight-stepping ECO (eco/): its constraints, its sign-off configuration
  with a [frozen] table, and its own checks. In run 060 it changed 1.99% of
  the instances (own check, against 4%) in 22 minutes, held every frozen
  cell, and kept hold buffers at 0.22% of cell area; sign-off's frozen,
  equiv and rtl checks pass on the flight.
- Hand-off views of both revisions from run 053, and of the base from run
  060 (`make views`: GDS, netlist, LEF, Liberty and SPEF at each corner in a
  session of its own, SDC for each mode).
- Own checks (`make checks`, `make scan-shift`, `make reset-sim`), each seen
  to fail on a bad input (runs/own-checks.rst, runs/flight-checks.rst).

Open:

- Global route: it still overflows by 3,301 after the tree, and the stripe
  cuts carry 70.9% and 69.8% of their usable tracks by the specification's
  count (own check `cut_count`, against 70%). The detailed router resolves
  the overflow (run 069).
- Setup: -2.20 ns at ss (1,059 endpoints) and output setup -1.08 ns in run
  073, against -1.76 ns in run 069. The global route stage ended at -2.047
  ns against -1.851; its worst path there starts behind one of the upsized
  drivers of a gated branch, whose flops are clocked 0.66 ns after the
  capturing flop. Whether the larger driver's input load on the clock gate
  made that branch later was not measured (runs/clock-drivers.rst).
- Outline: the netlist of ed24e43 starts at 44.84% in the outline frozen at
  cb6fb20, outside the own check's 46% +-1; the outline was kept.
- Antennas: 449 nets in run 073's base (412 in run 069). The global route
  adds one diode per violated pin in four rounds; the detailed route's wires
  break the rule again, mostly side-area ratios of 400 to 600 against 400
  on met3 and met4. Run 074 puts one diode beside each of the route's 492
  violated pins and routes again (runs/scripts/route_diodes.tcl); its first
  route stopped on a flop pin without an access point, and its second was
  stopped before its end (6,766 violations), with no antenna figure.
- Electrical: 134 transition misses at ss (worst 2.57 ns) and 5 at tt, and
  7 capacitance misses (run 073). The trial repair stage (`make repair`,
  outside the chain to GDS) repairs transition, capacitance and timing on
  the extracted route, but its detailed routes among the kept wires ran over
  an hour and did not all end clean (runs 070 and 071).
- Drawn mutants: 25 of 30 in run 073 and in the continuous-integration run
  of 6a5db83, against the specification's 26 (26 in run 069). The draw
  holds survivors 6 and 29, chunk votes of the queue entries, in place of
  run 064's 32; they were not traced.
- Request stages 2 and 3 and most of stage 1 are not voted, which departs from
  the requirements' rule as written (review row 40). The own capture's hold
  at the macro's dout is not checked by static timing (review row 39).
- Sign-off: run 073's base and flight are not signed off; signoff/pending
  lists every open check of both configurations with its figure and cause.
- Control mutants: 12 of 20 in run 069, against the specification's 14. The bench cannot see
  them, since the other two copies outvote the mutated copy. The upset tests
  catch 96, 98, 100, 102, 114, 117 and 121, and no single upset exposes 94
  (runs/mutant-survivors.rst, which also covers the drawn survivors).
- Flight (run 073). Setup -4.90 ns (run 069: -5.08 ns) and 1,097 pins over
  the 1.0 ns transition limit at ss (worst 4.85 ns), on nets that the ECO's
  full reroute detoured and on repair buffers moved into the fence of the
  copy they drive; clock slew 166.85 ps on 7 pins, where the base passes.
  The ECO routes every signal wire again from the guides; it extracts its
  base in a session of its own and gives detoured nets and nets through a
  macro the route stage's box guides. Routing, DRC and LVS of the flight
  pass at sign-off. Antennas are checked in the ECO and not repaired (452
  nets).
- Message ids: the macro detours now use FLW 105 to 107, so no two
  messages share an id; FLW 62 and 64 stand twice in the clock balance for
  the same message in its two procedures.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs two groups
side by side: the sign-off function checks on the RTL (lock, design, bench,
coverage, mutants) and the upset tests, and the flow through global
placement with the floorplan check and the early sign-off run on the placed
database. The floorplan check reports the listed starting utilization
(own target `outline`) as open. On a clean clone of commit 8bbaaa0, `.ci/run`
(`make ci THREADS=8`) passed all five steps in 13 minutes 10 seconds on
a 15-core Xeon at 2.0 GHz, with the mutants' bars in signoff/pending.

| target | what it does |
|---|---|
| `make bench` | the testbench's twelve runs in Verilator |
| `make upset` | upset-injection tests |
| `make model` | the Murphi models (needs rumur from apt) |
| `make synth floorplan gpl place cts grt route finish gds` | the flow stages, a database saved after each |
| `make repair` | a trial stage outside the chain to GDS: timing, transition, clock-driver and antenna repair on the detailed route (runs/post-route-repair.rst) |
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

Figures in this file come from run 073 (`make signoff`'s two branches with
the stages from the global route on at commit 9b3467f, and run 074 on its
route; runs/clock-drivers.rst), run 069 (`make signoff` of commit 058b5a2
in a clean clone, both revisions, own checks and picture;
runs/macro-detours.rst), runs 067 and 068 (trials and the first build with
detours, same record), run 064 (`make signoff` of commit 3794890;
runs/detail-route-iterations.rst), run 053 (`make signoff` of commit
e897b0b, tagged v1.0; runs/release-053.rst), and the continuous-integration
run named under Building and testing.
