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

The picture is the routed layout of run 028, metal layers only, drawn from
its GDS by flow/layout_image.py (the script of `make picture`): three macros
in each of the north and south bands, the copy stripes between them. It is
the frozen RTL's first detailed route, and it is not clean: the router ran
its initial iteration only and left 75,681 violations of its own.

Nothing is signed off, and there is no release. Run 028, a clean clone of
commit 341179c, is the first `make signoff` from a clean clone that reached
its sign-off runs: the flow to GDS took about 100 minutes on 8 threads and
the whole target 4.5 hours, and sign-off's verdict on the base was SIGNOFF FAIL,
with crossings failed on a stale configuration entry (corrected since, commit
108e21a) and routing, antenna, DRC, LVS, slack, clocks, electrical and
mutants open (signoff/pending). v1.0 is not tagged.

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

Figures name the run that gave them (runs/index.rst). Run 028 is a clean
clone of commit 341179c through `make signoff`; its base figures are
sign-off's on its final database unless said otherwise, on a route that is
the detailed router's initial iteration only. Runs 024 and 025 start from
run 016's placement (the RTL of commit df96f67, one revision before the
freeze). Slack in the flow's view is at ss with 5% OCV and propagated
clocks, on placement parasitics.

| target | specification | base: measured | run | flight: measured | run |
|---|---|---|---|---|---|
| core clock at ss 1.60 V 100 C with OCV | 12.0 ns, setup slack >= 0 | -7.43 ns at sign-off (1,633 of 11,115 endpoints), through nets that the global route detoured round its congestion; the flow's view after the tree -1.127 ns (TNS -30.7), a miss-port input into copy 1's chunk flag | 028 | -15.05 ns at sign-off (2,237 endpoints); the ECO read -7.427 ns on the base with the flight SDC and -3.194 ns on placement estimates after its repair, before its route | 028 |
| hold at ff | slack >= 0 | -0.249 ns at sign-off (13 endpoints, the scan input of copy 0's own-capture flops); -0.740 ns at ss; +0.061 ns in the flow's view after the tree with 203 hold buffers | 028 | passes at ff; -0.006 ns at tt (1 endpoint) | 028 |
| hold uncertainty | 40 ps; flight 60 ps | in the flow's SDC | -- | in the flight SDC (constraints/flight) | -- |
| APB clock, scan shift | 20.0 ns, 40.0 ns | shift-mode setup passes at sign-off; the scan shift simulation passes through all 17 chains (2,713 bits over 475 shifts) | 028 | shift-mode setup passes at sign-off; the scan shift simulation passes through all 17 chains | 028 |
| lookups per 1,000 cycles | >= 990 | 997 | 028 | same RTL | -- |
| hit latency | <= 5 cycles | 4 | 028 | same RTL | -- |
| outline | 3:2 at 46% starting utilization | 2,676.3 x 1,784.3 um core (1.4999), 46.01% at freeze; the own check reads 45.20% on the final database | 028 | frozen | -- |
| copy separation | no flop within 25 um of another copy's | 43.52 um (own check) | 028 | 43.52 um (own check) | 028 |
| shared logic | no cell below a pin serves two copies | passes (own check) | 028 | passes (own check) | 028 |
| layers and routability | signals li1 to met4, grid met4 and met5 | global route overflow 21,525 after the tree (run 023 of the same RTL: 72,728); the router's initial iteration left 75,681 violations; sign-off's checker 28,787 and 24,863 shorts | 028 | the router stopped on the base's wires (DRT-1010) and routed every signal wire again: 88,609 violations | 028 |
| nets on each stripe cut | under 70% of the usable tracks (own check `cut_count`) | 77.0% and 74.3% of 5,617 tracks | 028 | -- | -- |
| DRC and LVS | clean | 7,831 DRC markers (m1.2 4,329, m3.2 2,046), none of npc.2; LVS 1,414 faults at macro edges and 1,407 shorts | 028 | 9,945 DRC markers (m1.2 4,885, m2.2 2,039, m3.2 1,966), none of npc.2; LVS 11,598 faults at macro edges and 1,320 shorts | 028 |
| static IR drop | 3% per rail | 0.097% (vssd1), 0.064% (vccd1) with met4 straps at 108.56 um | 028 | passes at sign-off | 028 |
| max transition on core nets | 1.5 ns; flight 1.0 ns | 1,478 pins over at ss, worst 9.26 ns, on detoured and shorted nets | 028 | 3,594 pins over 1.0 ns at ss, worst 22.62 ns (copy 1's scan enable, rerouted) | 028 |
| hold buffers | under 6% of cell area; flight 8% | 0.32% (own check) | 028 | 0.40% (own check) | 028 |
| instances changed by the ECO | at most 4% | -- | -- | 6.79% (own check `eco_changes`): 302 cells added, 3,243 resized, 2 moved, mostly for the base's transition misses and detoured nets | 028 |
| clock skew between copies | own check at 0.25 ns | 0.707 ns on clk, 0.119 ns on pclk; sign-off's port skew 0.518 ns against 0.5 on one of 1,789 port registers | 028 | -- | -- |
| instances as placed | about 35,000 | 36,913 cells after synthesis; 52,239 in the final database by sign-off's count | 028 | -- | -- |
| voted bits per copy | at most 1,000 (own check `voted_bits`) | 1,057 cross-copy bits | 028 | -- | -- |
| mutants caught by the bench | 26 of 30 | 25 of 30: four survivors act only where the copies disagree (the upset tests catch them), one only opens a clock gate more often | 028 | -- | -- |

## Status

Closed:

- Specification, interface and design-review table (doc/), with reviews of
  the vote-fabric revision (rows 36 to 48) and of the closure runs (rows 49
  to 63).
- Protocol models of the pending-miss queue and of the lookup pipeline
  (`make model`, outside CI): all seven checked runs pass on this machine,
  `messages_answer` in 119 s on six threads. The models do not hold the port
  in the match.
- RTL of the three copies and the top, frozen at 9734ad4.
- Testbench and reference model: all twelve runs pass; line and branch
  coverage pass sign-off's bars (97.3% and 94.6% in run 028).
- Upset-injection tests (`make upset`, in CI): a copy's state flop, a
  clock-gated word, one copy's SRAM word, an APB bridge flop, a stage-2 flop
  that is not voted (also with a skipped write of equal parity), a cell held
  wrong in one copy's macro, and one upset in every chunk of the queue
  entries, held responses and error counters, each corrected and counted as
  the specification says.
- Flow through every stage to GDS from a clean clone (run 028), with settings
  by stage, a global-placement stage that CI ends on and whose top-level
  region converges with the output cells held at their pins, every input
  split at its pin into one root per copy, clock branches at each copy's
  centre with a twin for any trunk buffer that would serve two copies, a
  latency balance of the copies' branches and clock gates, fenced cells
  moved into their fence before each legalization, tie cells with a free
  site on each side (no npc.2 marker in run 028), and met4 straps at
  108.56 um.
- Own checks on run 028's final database: copy separation, regions, shared
  logic, outline and hold buffers pass; the scan shift simulation through
  all 17 chains and the four-state reset simulation pass.
- Flight-stepping ECO stage (eco/), its constraints, its sign-off
  configuration with a [frozen] table and its own checks.
- Own checks (`make checks`, `make scan-shift`, `make reset-sim`), each seen
  to fail on a bad input (runs/own-checks.rst, runs/flight-checks.rst).

Open:

- Routing. Run 028's global route overflows by 21,525 after the tree, at the
  west end of copy 1's stripe, where the miss-port inputs enter and split
  into one root per copy, and at the data-pin edges of the second west
  macros. The flow runs the detailed router's initial iteration only, which
  left 75,681 violations in 15 minutes; every failing sign-off check of the
  base follows from those shorts and from nets that the global route
  detoured (slack -7.43 ns, 1,478 transition misses, 7,831 DRC markers,
  1,414 LVS faults at macro edges and 1,407 shorts, clock slew 1,334 ps).
  The cuts are at 77.0% and 74.3% against 70%.
- The first LVS fault at a macro edge is a copy 0 wire across the second
  north-west macro from cells that global placement put in the channel
  between the two macros (runs/release-run.rst). The flow now places the
  cells on those macros' pins with the stripe's logic (run 031: global-route
  overflow 18,309 against 21,525, and the initial detailed iteration 62,439
  violations against 75,681; no LVS run of it yet).
- Repair after global routing: in the flow since commit 9da5304; on run
  028's tree (run 030) it took the slack on global-route parasitics from
  -5.695 to -1.567 ns and hold from -0.306 to +0.026 ns, and the stage from
  19 to 69 minutes; the initial detailed iteration then left 79,843
  violations against 75,681. The root buffers at the clock pins, the macro
  pin cells with the stripe and this repair have not run together in a full
  run.
- Antennas: 1,510 nets in run 028, the worst the clock port's net; jumpers
  leave about 2,200 violations after global routing, and diodes with the
  fences lifted move cells across fence edges (run 022).
- Voted bits: 1,057 cross-copy bits a copy against the ceiling of 1,000.
  What remains is held state, and going lower would cut function or leave
  held state unvoted.
- Request stages 2 and 3 and most of stage 1 are not voted, which departs from
  the requirements' rule as written (review row 40). The own capture's hold
  at the macro's dout is not checked by static timing (review row 39).
- Clock tree: the builder's, with a latency balance after it; 0.707 ns
  between copies against 0.25 ns in run 028 (1.195 ns in run 023). The
  builder puts about 1.5 ns of delay buffers ahead of each copy's register
  tree to match its macro tree. A root buffer at each clock pin (commit
  b9aced8, after run 028) takes 1.0 ns off the latency on run 028's
  placement (run 029).
- Sign-off: run 028's verdict is SIGNOFF FAIL (crossings, since corrected;
  eight checks open); signoff/pending lists every failing check with its
  figure. No release and no v1.0 tag.
- Mutants: 25 of 30 against 26 (runs/mutant-survivors.rst).
- Flight ECO: run 028's flight branch ran to its end on the base's route.
  On the base with the flight SDC, setup read -7.427 ns and 1,656 pins
  missed 1.0 ns; the repair changed 6.79% of the instances against 4%. Its
  detailed route stopped on the base's wires (DRT-1010) and routed every
  signal wire again (88,609 violations). Flight sign-off: SIGNOFF FAIL, with
  equiv, frozen, gatesim, rtl and IR (0.110%) passing and setup -15.05 ns,
  3,594 transition misses, 9,945 DRC markers and 11,598 LVS faults at macro
  edges failing; signoff/pending holds no row for the flight configuration,
  so its misses read as failures. Own checks: copy separation, regions, shared
  logic, outline, hold buffers (0.40%) and frozen cells pass; eco_changes,
  clock skew, voted bits and cut count fail. Scan shift and reset
  simulations of the flight netlist pass.
  The hand-off views of both revisions were written in run 028 (GDS,
  netlist, LEF, and Liberty and SPEF at each corner in a session of its own,
  and each mode's SDC).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs two groups
side by side: the sign-off function checks on the RTL (lock, design, bench,
coverage, mutants) and the upset tests, and the flow through global
placement with the floorplan check and the early sign-off run on the placed
database. On a clean clone of commit 30c8ea1, `make ci THREADS=6` passed
all five steps in 16 minutes, with the mutation bar in signoff/pending
(`.ci/run` calls it with 8 threads).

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

Figures in this file come from run 028 (a clean clone of commit 341179c
through `make signoff`, with the sign-off run of its base on its final
database), runs 026, 027 and 029 to 031 (stages of the flow on databases of
runs 023 and 028, as each record says), run 022 (antenna diodes), and the
continuous-integration run on a clean clone of commit 30c8ea1.
