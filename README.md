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

The picture is the routed layout of run 048, metal layers only, drawn from
its GDS by flow/layout_image.py (the script of `make picture`): three macros
in each of the north and south bands, the copy stripes between them. The
route is not clean: the detailed router ran its initial iteration only and
left 85,958 violations of its own.

Nothing is signed off, and v1.0 is not tagged. Run 048, a clean clone of
commit e39bda3, ran `make signoff` on 8 threads, and its base branch ended.
Sign-off's verdict on the base is SIGNOFF FAIL: the final Verilog netlist
cannot be read, because the flow's leaf-net clock balance gave 281 twin
buffers and their output nets the same names, which a Verilog netlist
declares in one scope. Every check that reads the netlist stopped on it
(gatesim, equiv, rtl, structure, crossings, power, IR), and so did the scan
shift and reset simulations; parasitics failed on the twins' nets, likely
for the same reason. The flow on main names the nets apart since commit
788b8fc; no whole run has been made on it. Of the other checks, setup
(-4.50 ns), routing, antenna, DRC, LVS, clocks, electrical and the mutants
are open in signoff/pending, and hold now passes at every corner. The
flight branch was stopped in its ECO, since its netlist carries the same
names.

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

Figures name the run that gave them (runs/index.rst). Run 048 is a clean
clone of commit e39bda3 through the base branch of `make signoff`; its
figures are sign-off's on its final database unless said otherwise, on a
route that is the detailed router's initial iteration only. Where run 048's
sign-off could not read its netlist, the figure is run 040's (a clean clone
of commit 4744d33, without the leaf balance). The flight figures are run
028's (a clean clone of commit 341179c through `make signoff`), the last
whose flight branch ended. Slack in the flow's view is at ss with 5% OCV and
propagated clocks, on placement parasitics unless said otherwise.

| target | specification | base: measured | run | flight: measured | run |
|---|---|---|---|---|---|
| core clock at ss 1.60 V 100 C with OCV | 12.0 ns, setup slack >= 0 | -4.50 ns at sign-off (1,569 of 11,115 endpoints), on cross-copy vote paths into copy 0's scrubber through the shorted route; the flow's view -1.070 ns (TNS -52.1) after the tree and -2.868 ns on global-route parasitics after its repair | 048 | -15.05 ns at sign-off (2,237 endpoints) | 028 |
| hold at ff | slack >= 0 | passes at every corner: +0.021 ns at ff, +0.033 ns at tt, +0.175 ns at ss | 048 | passes at ff; -0.006 ns at tt (1 endpoint) | 028 |
| hold uncertainty | 40 ps; flight 60 ps | in the flow's SDC | -- | in the flight SDC (constraints/flight) | -- |
| APB clock, scan shift | 20.0 ns, 40.0 ns | shift-mode setup passes at sign-off (run 048); the scan shift simulation passed through all 17 chains (2,713 bits over 475 shifts) in run 040 and could not read run 048's netlist | 048, 040 | shift-mode setup passes at sign-off; the scan shift simulation passes through all 17 chains | 028 |
| lookups per 1,000 cycles | >= 990 | 997 | 048 | same RTL | -- |
| hit latency | <= 5 cycles | 4 | 048 | same RTL | -- |
| outline | 3:2 at 46% starting utilization | 2,676.3 x 1,784.3 um core (1.4999), 46.01% at freeze; the own check reads 45.20% on the final database | 048 | frozen | -- |
| copy separation | no flop within 25 um of another copy's | 32.64 um (own check) | 048 | 43.52 um (own check) | 028 |
| shared logic | no cell below a pin serves two copies | passes (own check) | 048 | passes (own check) | 028 |
| layers and routability | signals li1 to met4, grid met4 and met5 | global route overflow 11,023 after the tree (met2 6,118; run 040: 10,323), 4,430 of it along the two stripe cuts; the router's initial iteration left 85,958 violations; sign-off's checker 27,051 and the trace 35,450 shorts | 048 | the router stopped on the base's wires (DRT-1010) and routed every signal wire again: 88,609 violations | 028 |
| nets on each stripe cut | under 70% of the usable tracks (own check `cut_count`) | 75.9% and 73.5% of 5,733 tracks | 048 | -- | -- |
| DRC and LVS | clean | 8,641 DRC markers (m1.2 4,928, m3.2 1,519, m2.2 1,003, m1.7 935), none of npc.2; LVS 3 faults at macro edges and 1,701 shorts | 048 | 9,945 DRC markers (m1.2 4,885, m2.2 2,039, m3.2 1,966), none of npc.2; LVS 11,598 faults at macro edges and 1,320 shorts | 028 |
| netlist against the RTL | equivalent | run 048's netlist could not be read; run 040's passed equivalence | 040 | passes (equiv and rtl) | 028 |
| static IR drop | 3% per rail | 0.208% with met4 straps at 217.12 um (run 048's netlist could not be read) | 040 | passes at sign-off | 028 |
| max transition on core nets | 1.5 ns; flight 1.0 ns | 466 pins over at ss, worst 4.09 ns, on detoured and shorted nets (run 040: 459) | 048 | 3,594 pins over 1.0 ns at ss, worst 22.62 ns (copy 1's scan enable, rerouted) | 028 |
| hold buffers | under 6% of cell area; flight 8% | 0.34% (own check) | 048 | 0.40% (own check) | 028 |
| instances changed by the ECO | at most 4% | -- | -- | 6.79% (own check `eco_changes`): 302 cells added, 3,243 resized, 2 moved; on run 048's base the ECO changed 232 added, 3,235 resized and 6 moved before it was stopped | 028, 048 |
| clock skew between copies | own check at 0.25 ns | 0.232 ns on clk, 0.055 ns on pclk (own check on the final database; run 040: 1.035 ns); sign-off's port skew 0.566 ns against 0.5 (run 040: 0.475 ns) | 048 | -- | -- |
| instances as placed | about 35,000 | 36,913 cells after synthesis; 55,978 in the final database by sign-off's count | 048 | -- | -- |
| voted bits per copy | at most 1,000 (own check `voted_bits`) | 1,057 cross-copy bits | 048 | -- | -- |
| mutants caught by the bench | 26 of 30 | 25 of 30: four survivors act only where the copies disagree (the upset tests catch them), one only opens a clock gate more often | 048 | -- | -- |

## Status

Closed:

- Specification, interface and design-review table (doc/), with reviews of
  the vote-fabric revision (rows 36 to 48) and of the closure runs (rows 49
  to 66).
- Protocol models of the pending-miss queue and of the lookup pipeline
  (`make model`, outside CI): all seven checked runs pass on this machine,
  `messages_answer` in 119 s on six threads. The models do not hold the port
  in the match.
- RTL of the three copies and the top, frozen at 9734ad4.
- Testbench and reference model: all twelve runs pass; line and branch
  coverage pass sign-off's bars (97.3% and 94.6% in run 048).
- Upset-injection tests (`make upset`, in CI): a copy's state flop, a
  clock-gated word, one copy's SRAM word, an APB bridge flop, a stage-2 flop
  that is not voted (also with a skipped write of equal parity), a cell held
  wrong in one copy's macro, and one upset in every chunk of the queue
  entries, held responses and error counters, each corrected and counted as
  the specification says.
- Flow through every stage to GDS from a clean clone (runs 028, 040 and
  048), with settings by stage, a global-placement stage that CI ends on and
  whose top-level region converges with the output cells held at their pins,
  every input split at its pin into one root per copy, stripes that begin
  170 um east of the west strip, placement density 0.32, clock branches at
  each copy's centre with a twin for any trunk buffer that would serve two
  copies, a latency balance of the copies' branches, clock gates and leaf
  nets, fenced cells moved into their fence before each legalization, tie
  cells with a free site on each side, met4 straps at 217.12 um, and timing
  repair after global routing.
- Clock skew between copies: 0.232 ns by the own check on run 048's final
  database, against 0.25 ns (run 040: 1.035 ns).
- Hold at every corner at sign-off (run 048).
- Own checks on run 048's final database: copy separation, regions, shared
  logic, outline, hold buffers and clock skew pass.
- Flight-stepping ECO stage (eco/), its constraints, its sign-off
  configuration with a [frozen] table and its own checks.
- Own checks (`make checks`, `make scan-shift`, `make reset-sim`), each seen
  to fail on a bad input (runs/own-checks.rst, runs/flight-checks.rst).

Open:

- The netlist of run 048. The leaf balance named each twin buffer and its
  output net alike, so the Verilog netlist declares 281 names twice and
  sign-off's netlist checks, the scan shift and the reset simulation could
  not read it (runs/release-v1.rst). The flow now names the nets apart and
  stops if a name is taken; run 052 built the tree with the fix on run
  048's placement, with the same figures as run 048's tree, and Yosys reads
  its netlist, which it refused for run 048's. No whole run has been made
  with the fix.
  Parasitics failed at sign-off on 55 of those nets at ss; the naming is the
  likely cause, not yet shown.
- Routing. Run 048's global route overflows by 11,023 after the tree. Of
  that, 4,430 lies along the two stripe cuts over their whole length, where
  4,496 and 4,286 nets cross (75.9% and 73.5% of the usable tracks by the
  specification's count, against 70%); the rest is at copy 1's west end, in
  the west ends of the east boxes of copies 0 and 2 beside copy 1's necks,
  and at the necks' ends. The cuts cannot clear while the vote fabric puts
  about 3,170 nets on each (1,057 voted bits a copy, against the ceiling of
  1,000, which is open too). The flow runs the detailed router's initial
  iteration only, which left 85,958 violations in 26 minutes; every failing
  layout check of the base follows from those shorts and from nets that the
  global route detoured (setup -4.50 ns, 466 transition misses, 8,641 DRC
  markers, 1,701 LVS shorts, clock slew 486 ps). On run 031's route, more
  iterations took the router from 62,439 to 18,238 violations in four
  iterations of about 15 minutes each (run 032); no run has gone further.
- Port skew at sign-off: 0.566 ns against 0.5 in run 048 (0.475 ns in run
  040, before the leaf balance): copy 2's queue entry registers are the
  latest port registers.
- Antennas: 1,641 nets in run 048; jumpers leave about 2,200 violations
  after global routing, and diodes with the fences lifted move cells across
  fence edges (run 022).
- Voted bits: 1,057 cross-copy bits a copy against the ceiling of 1,000.
  What remains is held state, and going lower would cut function or leave
  held state unvoted.
- Request stages 2 and 3 and most of stage 1 are not voted, which departs from
  the requirements' rule as written (review row 40). The own capture's hold
  at the macro's dout is not checked by static timing (review row 39).
- Sign-off: run 048's base verdict is SIGNOFF FAIL, not signed off;
  signoff/pending lists every failing layout check with its figure, and the
  netlist checks have no row, since the flow that failed them is fixed on
  main but not yet run through. No release and no v1.0 tag: no commit has a
  whole `make signoff` with a readable netlist in both branches.
- Mutants: 25 of 30 against 26 (runs/mutant-survivors.rst).
- Flight ECO. Its detailed route stops when it reads back wires that the
  ECO's edits touched (DRT-1010 on 99 nets in run 049, none when the base's
  own wires are read back, run 050), and then routed every signal wire again
  in runs 028, 040 and 049. Destroying only the wires of the nets that the
  router names and starting again did not serve: each start named others
  (run 051).
  Antennas are checked in the ECO and not repaired, since jumper repair on
  the detailed route made no progress in run 040's ECO. In run 028, on the
  base with the flight SDC, setup read -7.427 ns and 1,656 pins missed
  1.0 ns; the repair changed 6.79% of the instances against 4% (6.20% of
  run 048's base by the same count, not by the own check: 232 added, 3,235
  resized, 6 moved). Flight sign-off of run
  028: SIGNOFF FAIL, with equiv, frozen, gatesim, rtl and IR (0.110%)
  passing and setup -15.05 ns, 3,594 transition misses, 9,945 DRC markers
  and 11,598 LVS faults at macro edges failing; signoff/pending holds no row
  for the flight configuration, so its misses read as failures. The flight
  sign-off of run 040 was cut short when the machine's runs were stopped,
  after its ECO had ended (9,854 s): antenna (1,710 nets) failed, and bench,
  equiv, coverage, placement, frozen, grid, rtl, crossings and gatesim
  passed. Own checks of
  run 028: copy separation, regions, shared logic, outline, hold buffers
  (0.40%) and frozen cells pass; eco_changes, clock skew, voted bits and cut
  count fail. Scan shift and reset simulations of the flight netlist pass.
  The hand-off views of both revisions were written in run 028 (GDS,
  netlist, LEF, and Liberty and SPEF at each corner in a session of its
  own, and each mode's SDC); run 048 wrote the base's, whose netlist carries
  the same double names.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs two groups
side by side: the sign-off function checks on the RTL (lock, design, bench,
coverage, mutants) and the upset tests, and the flow through global
placement with the floorplan check and the early sign-off run on the placed
database. On a clean clone of commit 40e4279, `.ci/run` (`make ci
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
Figures in this file come from run 048 (a clean clone of commit e39bda3
through the base branch of `make signoff`, with the sign-off run of its base
on its final database), runs 049 to 052 (the ECO's detailed route and the
clock tree with the twin nets named apart), run 040 (a clean clone of commit
4744d33 through `make signoff`), run 028 (a clean clone of commit 341179c
through `make signoff`, for the flight revision), run 032 (detailed-route
iterations on run 031's route), run 022 (antenna diodes), and the
continuous-integration run on a clean clone of commit 40e4279.
