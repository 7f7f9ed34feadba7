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

The picture is the routed layout of run 076's base, metal layers only,
drawn from its GDS by flow/layout_image.py (the script of `make picture`):
three macros in each of the north and south bands, the copy stripes between
them. The detailed router reached no violation in 12 iterations.

Release 1.0 is tagged `v1.0` on commit e897b0b (run 053), and it is not
signed off. The newest build is run 076 (runs/macro-clock-held-wires.rst):
the stages from the clock tree to GDS from commit c028aaf in a clean clone
on 8 threads, on run 075's placed database, whose stage inputs are the same,
and the sign-off branches of `make signoff` there at fa2deac (base) and
13c5511 (flight). It carries the RTL of 116c224, macro clock delay cells
beside their pins in their copy's fence, and a flight ECO that routes only
the nets it touches and holds the base's clock wires fixed. Its base
sign-off is SIGNOFF OPEN with 24 checks passed: setup (-1.90 ns), antenna
(414 nets), electrical, clock slew on 3 pins and the control mutants stay
open in signoff/pending, and the own checks `capture_clock` (by 2 ps),
`clock_skew`, `cut_count` and `outline` fail. The flight is SIGNOFF OPEN
with 25 checks passed (routing, DRC, LVS, frozen and equiv among them),
misses setup by 1.90 ns as the base does, and keeps 1,992 of the base's
2,007 clock wires. Both revisions' rows of runs/signoff.csv come from run
076, recorded by sign-off.

## RTL freeze

The first full pass did not route, so the RTL was revised to cut the vote
nets across the cuts between the copy stripes (specification, Three copies
and voting, and review rows 36 to 47). It was frozen at 9734ad4 and revised
at ed24e43, where the held words lost their clock gates, parities and write
flags and are clocked on every edge and voted like other state (review row
69). It was revised once more at 116c224 to mend a wrong translation: a
request queued before an invalidation by ASID could walk the old root after
the invalidation's response and leave its leaf and level-1 pointer for
new-root requests (review row 72). Each queue entry now keeps a voted mark of
a past invalidation, in place of the walk's live bit: 1,000 voted bits a
copy against the ceiling of 1,000. The RTL is frozen at 116c224. The outline
stays as frozen at commit cb6fb20: a core of 2,676.3 x 1,784.3 um (1.4999)
inside a die of 2,701.1 x 1,811.5 um, sized for 46.01% starting utilization
(cells at their scan size, taps and the six macros over the core). The
netlist of 116c224 fills 44.87% of it at the floorplan (own check `outline`,
run 076), outside the 46% +-1 that the check holds, and 50.78% in the final
database. The miss is listed in signoff/pending, and the floorplan check in
CI reports it as open.

## Targets

Figures name the run that gave them (runs/index.rst). Run 076 is the newest
build (runs/macro-clock-held-wires.rst); run 075 is the root-change layout
(runs/root-change.rst). Figures are sign-off's on the final
databases unless said otherwise. Own checks that read timing use the
database's own extraction at each corner. Slack in the flow's view is at ss
with 5% OCV and propagated clocks.

| target | specification | base: measured | run | flight: measured | run |
|---|---|---|---|---|---|
| core clock at ss 1.60 V 100 C with OCV | 12.0 ns, setup slack >= 0 | -1.90 ns at sign-off (1,237 of 11,025 endpoints, -762 ns in all), from a stage-3 flop of copy 0 into a chunk flag of copy 2's queue-entry vote; output setup -1.02 ns (32 of 370); the flow's view -1.859 ns at global route (run 075: -2.16 ns at sign-off) | 076 | -1.90 ns (1,148 endpoints, -713 ns in all), from a flop of copy 0's own capture into a chunk flag of copy 1's held-response vote; output setup -1.03 ns (run 075: -4.39 ns) | 076 |
| hold | slack >= 0 at ff and tt | passes at every corner, worst +0.100 ns at ff; the own capture's hold at the SRAM dout, which static timing cannot see, misses by 2 ps (next row) | 076 | passes with 60 ps at every corner, worst +0.079 ns at ff | 076 |
| own capture hold at the SRAM dout | capture flops clocked no later than their macro (specification, Timing budgets) | fails by 2 ps: copy 1's macro clock pins arrive 0.002 ns at ss before its latest capture flop (+0.037 ns at tt, +0.055 ns at ff; copies 0 and 2 +0.139 and +0.269 ns at ss; own check `capture_clock`, listed) | 076 | passes by 3 ps: copy 1 +0.003 ns at ss, +0.040 ns at tt, +0.056 ns at ff (own check) | 076 |
| hold uncertainty | 40 ps; flight 60 ps | in the flow's SDC and the base limits | -- | in the flight SDC and the flight's own locked limits | -- |
| APB clock, scan shift | 20.0 ns, 40.0 ns | `scan_en` is now timed in the shift mode, and its paths into the pclk chains miss the clock crossings' 12 ns bound by 17.13 ns at ss (165 endpoints; tool: sign-off's sdc check caps `set_max_delay` at 12 ns in every mode, tried again on 1.6d, listed); every other shift-mode path passes; the scan shift simulation passes through every chain | 076 | as the base (-17.13 ns); the scan shift simulation passes | 076 |
| four-state reset simulation | no control output unknown after reset | the reset simulation of the final netlist passes | 076 | passes | 076 |
| lookups per 1,000 cycles | >= 990 | 993 over whole scrub intervals at the reset rate, by the specification's count (a check visit takes 7 slots in 1,024 cycles); the bench measures 997 over its window of 2,500 cycles, which is not a whole number of intervals | 076 | same RTL | 076 |
| hit latency | <= 5 cycles | 4 | 076 | 4 | 076 |
| outline | 3:2 at 46% starting utilization | 2,676.3 x 1,784.3 um core (1.4999), 46.01% at freeze; the own check reads 44.87% at the floorplan (fails, listed) and 50.78% final | 076 | frozen (sign-off's frozen check) | 076 |
| copy separation | no flop within 25 um of another copy's | 38.08 um (own check) | 076 | 38.08 um (own check) | 076 |
| shared logic | no cell below a pin serves two copies | passes (own check) | 076 | passes (own check) | 076 |
| layers and routability | signals li1 to met4, grid met4 and met5 | global route overflow 3,277 after the tree; the detailed router reached 0 violations in 12 iterations; sign-off's routing check finds nothing | 076 | only the 2,541 touched nets routed again, with 1,805 clock wires held fixed; 0 violations at the router and sign-off's routing check passes | 076 |
| nets on each stripe cut | under 70% of the usable tracks (own check `cut_count`) | 71.0% and 70.0% of 5,733 tracks (fails) | 076 | 71.1% and 70.1% (fails) | 076 |
| DRC and LVS | clean | clean at sign-off | 076 | clean at sign-off | 076 |
| netlist against the RTL | equivalent | passes (equiv and rtl) | 076 | passes (equiv against the ECO's netlist, rtl against the frozen RTL) | 076 |
| static IR drop | 3% per rail | passes (0.22%) with met4 straps at 217.12 um | 076 | passes (0.22%) | 076 |
| power | no limit; sign-off reports it from the workload's activity | 152.7 mW | 076 | 152.8 mW | 076 |
| max transition on core nets | 1.5 ns; flight 1.0 ns | 129 pins over at ss, worst 2.30 ns, and 5 at tt (worst 1.576 ns); 5 capacitance misses | 076 | 1,187 pins over 1.0 ns at ss (worst 2.27 ns), 123 at tt and 5 at ff; 7 capacitance misses at ss | 076 |
| hold buffers | under 6% of cell area; flight 8% | 0.23% (own check) | 076 | 0.23% (own check) | 076 |
| instances changed by the ECO | at most 4% | -- | -- | 2.16%: 216 added, 898 resized and 1 moved of 51,691 (own check `eco_changes`) | 076 |
| frozen cells | macros, refill flops, clock tree, outline, pins | -- | -- | macros, refill flops and sign-off's frozen check (cells, places, sinks) pass; 15 of 2,007 clock wires differ from the base (own check `frozen_cells`, fails): the ECO holds the others fixed, but leaves free the 202 that pass within 1 um of a cell it changed, since a held wire there was left as a short, and the router changed 15 of those | 076 |
| clock skew between copies | own check at 0.25 ns | fails on the extraction: 0.562 ns on clk, 0.145 ns on pclk; sign-off's port skew passes | 076 | 0.562 ns on clk, 0.145 ns on pclk on the extraction (fails); port skew passes | 076 |
| clock slew | 150 ps at tt | 152.37 ps on 3 of 5,352 pins (fails, listed) | 076 | 153.37 ps on 3 pins, as the base (fails, listed) | 076 |
| antennas | no net over the antenna ratio | 414 nets (399 in run 075) | 076 | 433 nets | 076 |
| instances as placed | about 35,000 | 34,504 cells after synthesis (sign-off's count) | 076 | 55,413 in the final database | 076 |
| voted bits per copy | at most 1,000 (own check `voted_bits`) | 1,000 (passes) | 076 | same netlist logic | 076 |
| mutants caught by the bench | 26 of 30; control 14 of 20 | 26 of 30 (passes) and 11 of 20 (fails, listed) | 076 | same RTL and bench | 076 |

## Status

Closed:

- Specification, interface and design-review table (doc/), with reviews of
  the vote-fabric revision (rows 36 to 48), of the closure runs (rows 49
  to 68), of the held-word change (rows 69 to 71) and of the stale
  translation after a root change (row 72).
- Protocol models of the pending-miss queue and of the lookup pipeline
  (`make model`, outside CI): all seven checked runs pass and all 18 broken
  rules fail as listed, on 4 threads beside other jobs (`messages_answer`
  in 129 s). The models do not hold the port in the match, and they check
  one change of the root table.
- RTL of the three copies and the top, frozen at 116c224, with 1,000 voted
  bits a copy against the ceiling of 1,000.
- Testbench and reference model: all twelve runs pass, `inval_walk` with the
  root-change sequences that fail on the RTL before 116c224 (488 of 1,120
  checks); line and branch coverage pass sign-off's bars (97.3% and 94.8%).
- Upset-injection tests (`make upset`, in CI): a copy's state flop, a held
  word, one copy's SRAM word, an APB bridge flop, a stage-2 flop that is not
  voted (also with a skipped write, outvoted on the write edge), a cell held
  wrong in one copy's macro, and one upset in every chunk of the queue
  entries, held responses and error counters, each corrected and counted as
  the specification says.
- Flow through every stage to GDS from a clean clone (runs 028 to 076),
  with settings by stage, a global-placement stage that CI ends on, every
  input split at its pin into one root per copy, stripes that begin 170 um
  east of the west strip, a widened copy's global placement mapped onto its
  stripe and east box, placement density 0.32, clock branches at each copy's
  centre with a twin for any trunk buffer that would serve two copies, a
  latency balance of the copies' branches, leaf nets and macro clock pins
  (the macros' delay cells beside their pins),
  fenced cells moved into their fence before each legalization, tie cells
  with a free site on each side, met4 straps at 217.12 um, clock drivers
  upsized and timing repaired after global routing, and up to 64
  detailed-route iterations.
- The final netlists read: sign-off's structure, equiv, rtl, gatesim,
  crossings, power, IR and parasitics checks pass on run 076's base, and
  the scan shift and four-state reset simulations pass on it.
- Routing, DRC and LVS of the base at sign-off (run 076): no net through an
  SRAM, no router violation.
- Hold at every corner at sign-off, and sign-off's port skew (run 076).
- Own checks on run 076's base: copy separation, regions, shared logic,
  hold buffers and voted bits (1,000) pass.
- Drawn mutants: 26 of 30, meeting the bar of 26 (runs 075 and 076 and the
  continuous-integration runs of a469aab).
- The flight's sign-off configuration includes its own locked limits (hold
  uncertainty 60 ps, maximum transition 1.0 ns).
- Hand-off views of both revisions (`make views`: GDS, netlist, LEF, Liberty
  and SPEF at each corner in a session of its own, SDC for each mode).
- Own checks (`make checks`, `make scan-shift`, `make reset-sim`), each seen
  to fail on a bad input (runs/own-checks.rst, runs/flight-checks.rst).

Open:

- Setup: -1.90 ns at ss (1,237 endpoints) and output setup -1.02 ns in run
  076. The worst path runs from a stage-3 flop of copy 0 into a chunk flag
  of copy 2's queue-entry vote; many of the next start at the own capture's
  flops, whose gated branches the extraction clocks later than the placement
  estimate does.
- Own capture hold: copy 1's macro clock pins arrive 2 ps at ss before its
  latest capture flop on run 076's extraction (own check `capture_clock`).
  The balance set every macro pin 0.31 to 0.45 ns after its capture flops
  on the placement estimate, with its delay cells beside the pins, and the
  global route stage left them alone; the extraction puts copy 1's capture
  flops 0.61 ns later than the estimate and its macro pins only 0.27 ns
  later. Copies 0 and 2 pass with +0.139 and +0.269 ns.
- Clock skew between copies: 0.562 ns on the extraction (own check
  `clock_skew`), where placement estimates gave 0.241 ns in run 073.
- Clock slew: 152.37 ps at tt on 3 pins of copy 0's scrubber state flops.
- Shift mode: `scan_en`, now timed there, misses the 12 ns crossing bound
  into the pclk chains by 17.13 ns at ss. A 40 ns bound fails sign-off's sdc
  check, which caps `set_max_delay` at 12 ns in every mode (tried again on
  sign-off 1.6d in run 076), and a false path fails its crossing rule (tool:
  listed in signoff/pending).
- Global route: it still overflows by 3,277 after the tree, and the stripe
  cuts carry 71.0% and 70.0% of their usable tracks (own check `cut_count`,
  against 70%), up with the three new voted bits. The detailed router
  resolves the overflow.
- Outline: the netlist of 116c224 starts at 44.87% in the outline frozen at
  cb6fb20, outside the own check's 46% +-1; the outline was kept.
- Antennas: 414 nets in run 076's base. The global route adds one diode per
  violated pin in four rounds; the detailed route's wires break the rule
  again, mostly side-area ratios on met3 and met4. Run 074's diodes on the
  detailed route gave no figure (runs/clock-drivers.rst).
- Electrical: 129 transition misses at ss (worst 2.30 ns), 5 at tt and 5
  capacitance misses (run 076). The trial repair stage (`make repair`, outside the chain
  to GDS) did not end clean (runs 070 and 071).
- Control mutants: 11 of 20 against the specification's 14. The bench cannot
  see them, since the other two copies outvote the mutated copy. The upset
  tests catch 96, 98, 100, 102, 114, 117 and 121, and no single upset
  exposes 94 (runs/mutant-survivors.rst). Survivor 108 (the APB bridge's
  request flop without reset) is not traced.
- Request stages 2 and 3 and most of stage 1 are not voted, which departs from
  the requirements' rule as written (review row 40).
- The bench's reference model accepts any leaf reachable from a root that
  the port used before, so the root-change checks are made in the run itself.
- Sign-off: run 076's base and flight are not signed off; signoff/pending
  lists every open check of both configurations with its figure and cause.
- Flight (run 076). Setup -1.90 ns (run 075: -4.39 ns) and 1,187 pins over
  the 1.0 ns transition limit at ss (worst 2.27 ns), 123 at tt and 5 at ff.
  The ECO's last transition round reads placement estimates, which show 179
  pins over the limit where the extraction shows 1,187; among them are the
  APB read-data vote inputs, over 2 ns in the base too. The ECO routes only
  the nets it touches and holds the untouched clock wires fixed, except the
  202 that pass within 1 um of a cell it changed, of which the router
  changed 15 (own check `frozen_cells`). Antennas are checked in the ECO and
  not repaired (433 nets).
- Message ids: FLW 62 and 64 stand twice in the clock balance for the same
  message in its two procedures.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs two groups
side by side: the sign-off function checks on the RTL (lock, design, bench,
coverage, mutants) and the upset tests, and the flow through global
placement with the floorplan check and the early sign-off run on the placed
database. The floorplan check reports the listed starting utilization
(own target `outline`) as open. On a clean clone of commit 261e1a2, `.ci/run`
(`make ci THREADS=8`) passed all five steps in 6 minutes 46 seconds on a
15-core AMD EPYC, with the control mutants' bar open in signoff/pending
(and on 13c5511 in 7 minutes 59 seconds, beside the flight ECO of run 076).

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
| `make checks` | own checks: copy separation, regions, shared logic, outline, hold buffers, clock skew, macro clock against the own capture, voted bits, nets on the stripe cuts; the timing checks extract the database at ss, tt and ff first |
| `make scan-shift` | scan shift simulation through every chain of the final netlist |
| `make reset-sim` | four-state reset simulation of the final netlist in Icarus |
| `make eco` | the flight revision, an ECO on the base's routed database (`make eco-gds` for its GDS) |
| `make eco-equiv` | sign-off's equiv and rtl checks on the flight configuration |
| `make eco-checks` | own checks on the flight database, with the change count, and the frozen cells and clock wires against the base |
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

Experiment scripts stay in runs/scripts, outside the build and CI, and each
runs at the commit named here: antenna_diodes.tcl and macro_reroute.tcl
(runs 065 and 066, on run 064's route, c8b72af), route_diodes.tcl (run
074, on run 073's route, 87805a6) and bypass_macro_delays.tcl (the bad input
of `capture_clock`, on run 075's tree, 6ed65ef). `make repair` runs at
616414c as in runs 070 and 071; the flow since has not been tried with it.

Figures in this file come from run 076 (runs/macro-clock-held-wires.rst),
runs 075 and 073 (runs/root-change.rst, runs/clock-drivers.rst) where
named, and the continuous-integration run named under Building and testing.
Older runs are in runs/index.rst.
