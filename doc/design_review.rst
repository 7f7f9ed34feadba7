Suhail-MMU design review
========================

The plan was reviewed against the requirements before design work. Each fault
below was shown with its failing case, and the plan was fixed before any RTL
was written. No requirement was eased.

The status in the last column says which of the named runs has passed on the
current RTL and which is still planned or open. Model runs named here
are those of ``make model`` and ``make model-broken`` (see the specification,
Protocol models).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - row
     - failing case
     - severity
     - fix
     - covered by (status)
   * - 1
     - Port 1's data pins face the core edge in the north row. Each dout1 net
       runs round the macro at 100 to 150 fF against the macro's 27.6 fF, with
       nowhere to buffer.
     - serious
     - A 45 um band between each macro and the core edge belongs to the
       macro's copy. Every dout pin drives a buffer or its capture flop within
       100 um.
     - signoff electrical checks on every SRAM pin, floorplan check of the
       bands and their owners (planned)
   * - 2
     - Copy 0's stripe lies between copy 1's stripe and copy 1's north-east
       macro, so copy 1's SRAM nets would cross another copy unbuffered.
     - serious
     - Copy 1 reaches each macro through a 60 um neck of its own region and
       owns a band along the macro's inner face.
     - floorplan check that every macro and copy cell is in its copy's region,
       placed timing of copy 1's SRAM paths (planned)
   * - 3
     - A fill wrote the translation word first. A lookup of the victim's page
       between the two writes read its tag with the new page's PPN, with good
       check bits.
     - serious
     - The two fill writes take back-to-back slots and no lookup reads the set
       between them.
     - testbench run that evicts a valid entry while another port looks it up
       in every slot around the fill, model run ``tag_after_lookup`` (passed: bench run ``eviction``, ``make model``)
   * - 4
     - The match ran in cycle 1 and the entry was written in cycle 3. Four
       ports missing one page started up to four walks, and a miss that matched
       a walk ending in between waited for a walk that no longer existed.
     - serious
     - The match is made in cycle 3 with the queue update, against the queue
       after the previous cycle's update.
     - testbench run with one page missed by all four ports in consecutive
       cycles (one walk, four answers), a miss racing a fill, model run
       ``match_in_cycle_1`` (passed: bench run ``shared_miss``, ``make model``)
   * - 5
     - Waiters replayed only after a fill, so the second core on an unmapped
       page hung. A walk overtaken by an invalidation stayed matchable, so a
       later miss got the PTE from before the fence.
     - serious
     - Every walk end releases its waiters, with the fault after a fault and a
       replay after a fill. An overtaken walk stops matching at once, and the
       invalidation's response waits for it.
     - testbench runs for a shared unmapped page, an AXI error and an
       invalidation during a walk, model runs ``fault_keeps_waiters`` and
       ``overtaken_walk_matches`` (passed: bench runs ``faults`` and ``inval_walk``, ``make model``)
   * - 6
     - Megapage pieces sat in two sets. After a write-protect and one
       invalidation by VA, the piece in the other set still returned W=1.
     - serious
     - A voted filter marks VPN[19:16] regions that may hold pieces, and an
       invalidation by VA in a marked region sweeps the 256 sets.
     - testbench run with pieces in two sets and one invalidation by VA, model
       run ``megapage_one_set`` (passed: bench run ``megapage``, ``make model``)
   * - 7
     - Raw SRAM words were voted on every lookup, so one upset word was counted
       on every lookup until scrubbed, and the first request after reset could
       hit a random valid tag.
     - serious
     - Raw words count only in scrub slots, and a lookup that sees one disagree
       sends the scrubber there. After every ``rst_n`` each copy writes all
       words of both macros with ``req_ready`` low.
     - upset test that corrupts one word in one copy's macro and checks a rise
       of exactly one, testbench run with a request in the first cycle after
       initialization, gate-level simulation from random starts (passed: upset test ``upset_sram``, bench run ``first_miss``; gate-level simulation not run)
   * - 8
     - A single APB bridge repeated its last access after an upset of its
       request flop, and a voter ahead of the acknowledge synchronizer broke
       the crossing rule.
     - serious
     - Each copy holds its own ``pclk`` bridge, voted in that domain, and each
       side synchronizes its own copy's level. Address and write data were
       taken from the pins, and are now held in the bridge (row 35).
     - signoff crossing check, upset test of a bridge flop in idle, APB reset
       runs (passed: upset test ``upset_bridge``, bench run ``apb_reset``, signoff crossings on the final database of run 009)
   * - 9
     - The units held 1,000 to 1,250 voted bits a copy against a ceiling of
       1,000, and the cut capacity ignored the straps and the route adjustment.
     - serious
     - Plan 1,100 and ceiling 1,250, cuts recounted. The specification's
       estimate is now about 1,570 at 8 walk-cache entries and stays open.
     - voted-bit count at every synthesis, congestion at the cuts in the first
       global route (open: 1,400 voted bits a copy with four walk-cache entries; about 5,200 to 5,900 nets per cut in runs 007 to 009, see row 28)
   * - 10
     - At ss the vote path kept about 1.3 ns, not 2.3. A gate opened by a
       disagreement among next values was about 1.5 ns short.
     - serious
     - Next-state logic is budgeted at 5.0 ns. A gate opens on its enable or
       on a disagreement among the copies' current values.
     - placed timing at ss, upset test of a gated register corrected on the
       next edge (upset test ``upset_gated`` passed; placed timing -0.425 ns in runs 008 and 009, within the 5% set for placement, and -0.842 ns on the frozen RTL in run 010, the miss-port inputs into the voters' chunk flags; timing after the clock tree open)
   * - 11
     - The corridor and middle band were misstated for the macro's real size,
       and the chains added up to 15.
     - minor
     - Figures recomputed, 17 chains with a ``pclk`` chain per copy.
     - floorplan check, scan shift simulation through every chain (floorplan
       check passed with 17 chains in runs 008 to 010; scan shift simulation
       passed on the final netlist of run 009)
   * - 12
     - The SRAM address and mask pins allow 0.04 ns of transition, which no
       cell meets at ss, so repair stops. The SRAM read row left out skew and
       clock OCV.
     - minor
     - The pins are listed as macro pins in the signoff configuration with a
       run-time Liberty copy. The row carries 0.4 ns for skew and OCV.
     - signoff timing and electrical runs, placement repair log (planned)
   * - 13
     - The clock root at the die centre fell in copy 1's stripe, and a shared
       trunk let one transient clock all three copies.
     - minor
     - The clock splits into four branches at the pin in the north corridor,
       and all four are balanced.
     - clock tree run, skew check between copies, signoff port-register skew
       (planned)
   * - 14
     - Scrub reads took lookup slots, and an interval of 0 or 1 starved the
       ports.
     - minor
     - Reads use idle slots and take one only after a whole interval without
       one. The interval is clamped at 64.
     - testbench throughput run (``lookups_per_kcycle``), register run that
       writes 0 (passed: bench runs ``workload`` (999 lookups per 1,000 cycles) and ``registers``)
   * - 15
     - A fill to a set between its scrub read and rewrite was undone in the
       disagreeing copy.
     - minor
     - Fills to the set being scrubbed wait for its rewrite.
     - upset test with a fill to the scrubbed set, model run
       ``fill_during_scrub`` (planned)
   * - 16
     - A translation accepted the cycle after an invalidation by VA could hit
       the entry being removed.
     - minor
     - The order is free until the invalidation's response, and the interface
       note says so.
     - testbench checker that accepts either result before the response and
       only the new one after it (passed: the bench checks every answer against the reference model)
   * - 17
     - A core reset during an APB transfer answered ``apb_pslverr`` but left
       the request raised, so the write was performed after reset.
     - minor
     - The bridge drops its request when it answers with an error, and the
       core-reset status is a listed crossing.
     - testbench run with ``rst_n`` in mid-write, signoff crossing check
       (bench run ``core_reset`` passed; crossing check not run)
   * - 18
     - Flat synthesis can merge the copies' identical logic, and equivalence
       accepts merged registers.
     - minor
     - ``mmu_copy`` keeps its hierarchy through synthesis.
     - shared-logic check on the netlist (planned)
   * - 19
     - The SRAM has only a typical timing view, so its ss delay is not known.
     - minor
     - None is possible with the kit's views. Every SRAM figure is marked as an
       estimate.
     - documents, signoff runs on the typical view reported as estimates
       (planned)

Changes from the protocol models
--------------------------------

The protocol models changed the plan after its review. These changes get the
same review before the RTL is frozen.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - row
     - failing case
     - severity
     - fix
     - covered by (status)
   * - 20
     - With the hold on a full queue, a held miss kept words read before a fill
       that ended during the hold, walked again and filled its page into the
       other way. Replaying the held miss instead deadlocked the queue.
     - serious
     - A translation is admitted only with a free queue entry for it, so stage
       3 never holds for the queue.
     - testbench run with three misses on one page and a fourth on another
       while the walk fills, model runs ``hold_with_replay`` and
       ``replay_held_miss`` (model runs passed; testbench run not written)
   * - 21
     - A miss that matched an owner ending with a fault in the same cycle
       waited on a freed entry and hung.
     - serious
     - The queue update gives such a miss the owner's outcome.
     - testbench run with a second miss in the cycle of a page fault, model run
       ``orphan_waiter`` (model runs passed; testbench run not written)
   * - 22
     - A walk result was filled after an invalidation had read the set, so the
       clear computed from that read could miss the new entry.
     - serious
     - Fills wait while an invalidation is in stages 1 to 3 or has its clear
       pending.
     - testbench run with a walk ending during an invalidation by VA of its
       page, model run ``fill_during_clear`` (model runs passed; testbench run not written)
   * - 23
     - An invalidation clear between a scrub read and its rewrite was undone
       in the disagreeing copy.
     - minor
     - Clears wait for an open scrub visit of their set, as fills do.
     - upset test with an invalidation of the scrubbed set, model run
       ``clear_during_scrub`` (model run passed; upset test not written)
   * - 24
     - A level-1 read that returned after an invalidation wrote its pointer to
       the walk cache, and a later walk used it after the fence.
     - serious
     - An overtaken walk writes no walk-cache entry.
     - testbench run that changes a level-1 pointer during a walk, model run
       ``stale_pointer_cached`` (model run passed; testbench run not written)
   * - 25
     - The filter cleared at the end of a sweep lost the mark of a megapage
       piece filled into a set already swept.
     - serious
     - The filter is cleared at the start of the sweep and rebuilt from the
       pieces it keeps.
     - testbench run with a megapage fill during a sweep, model run
       ``filter_cleared_at_end`` (model run passed; testbench run not written)

Changes from the implementation runs
------------------------------------

The placement and global-route runs found the following. Rows 26 and 27
change the RTL's error counting and rows 28 and 29 the plan's floorplan
figures. They get the same review before the RTL is frozen.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - row
     - failing case
     - severity
     - fix
     - covered by (status)
   * - 26
     - The chunk flags of a counted voter ran through XOR, AND and a 16-input
       OR after the voter's inputs, about 0.8 ns behind the vote, and were the
       worst placed paths (-3.67 ns, run 005).
     - serious
     - Each chunk registers its two comparisons with the own copy over 8 bits
       and decodes them after the register. Two copies wrong in different bits
       of one chunk then count against the own copy.
     - upset tests, placed timing (upset tests passed; placed timing in the
       next placement run)
   * - 27
     - The register file's read data has no reset and its voter was counted.
       Copies that power up with different read data count an error on the
       first edge after reset, and a four-state simulation shows every count
       unknown.
     - minor
     - The read data's voter is not counted.
     - four-state reset simulation (passed on the synthesized netlist of the
       fixed RTL)
   * - 28
     - The cut count left out the port nets. The miss-request data, responses,
       AXI, refill and APB nets add about 1,700 to the 4,206 voted nets, so
       about 5,900 nets meet about 6,000 derated tracks on each 2.6 mm cut
       (run 007).
     - serious
     - Open. Spreading the copies over their stripes cut global-route
       overflow by 70% but cannot clear a full cut. Fewer nets between copies
       are needed, by fewer voted bits or a floorplan with more boundary
       between the copies. Splitting each copy's placed cells at its median x
       (run 009) gives about 2,150 nets between the halves of all three
       copies, so six stripes of half the height, the halves of each copy
       voted between neighbours, would carry about 3,200 to 3,600 nets on the
       worst cut. Where the copies' SRAM pairs sit decides which halves can be
       neighbours, so that floorplan needs its own review.
     - global route of each placement (open: 128,766 overflow in run 007,
       154,090 in run 009)
   * - 29
     - The copies gather next to their SRAM data pins, so the nets between
       copies crowd into a column about 1 mm wide under the west macro pair.
     - serious
     - The placer's target density is 40%, which spreads each copy over its
       stripe, and copies 0 and 2 are now also placed beyond copy 1's neck,
       which they had left empty. The column remains the densest part of the
       route.
     - global route of each placement (open: overflow down by a quarter
       after the tree in run 010)

Second plan review
------------------

A second reading of the plan against the requirements found the cases below.
Each was worked through the plan as written. Rows 30 to 32 had already been
closed by the specification, and rows 33 to 35 changed the design.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - row
     - failing case
     - severity
     - fix
     - covered by (status)
   * - 30
     - The plan's invalidation clears TLB entries only. A level-1 pointer to
       a table page that the OS has freed stays in the walk cache, so a later
       miss reads a data word as a leaf PTE. An overtaken walk can also write
       its old pointer after the invalidation.
     - serious
     - Already in the specification: an invalidation clears the walk-cache
       entries for VPN[19:10], for the ASID, or all, in stage 3, and an
       overtaken walk writes neither the walk cache nor the TLB (row 24).
     - testbench run ``inval_walk``, its walk-cache part (passed)
   * - 31
     - The plan clears the megapage filter at the end of any full sweep. A
       sweep by VA for one megapage then clears the bit that also marks a
       second megapage in the same region, and a later invalidation by VA in
       the second megapage clears one set only, leaving its other pieces.
     - serious
     - Already in the specification: every sweep clears the filter when it
       starts and sets it again for each piece that it keeps (row 25).
     - testbench run ``megapage``, its filter part (passed)
   * - 32
     - With the plan's hold on a full queue, a miss that read its set before a
       fill can deadlock the pipeline with no walk active, or walk again and
       put the page in both ways.
     - serious
     - Already in the specification: a translation is admitted only with a
       free queue entry, so stage 3 never holds (row 20).
     - testbench run ``shared_miss``, its full-queue part (passed)
   * - 33
     - ASIDs are local to a hart, and a simple OS uses ASID 0 on every core.
       The tag, the walk-cache key and the queue match compare VPN and ASID
       only, so core 1 receives core 0's page for the same VPN.
     - critical
     - Every TLB entry, walk-cache entry and queue match includes the port,
       global entries too. The tag word holds eight ASID bits and the port in
       place of ASID bit 8 and the spare bit. Invalidations still remove the
       matching entries of every port.
     - testbench run ``shared_miss``, its part with one ASID in several
       address spaces (passed)
   * - 34
     - ``rst_n``, ``presetn``, ``pclk``, ``scan_en`` and ``test_mode`` pass
       through input buffers shared by the copies. A transient on one of them
       resets or loads all three copies at once, and the vote cannot correct
       it.
     - serious
     - Each splits at its pin into one root buffer for each copy, placed
       beside the pin so that the pin net stays short, and the pin net is kept
       from buffering. Every buffer below a root serves that root's copy only.
       ``clk`` and ``pclk`` split into branches at the clock tree. The
       shared-logic check rejects any top-level cell on these nets that feeds
       two copies.
     - own shared-logic check (failed on the first full pass's placement,
       passed on the split placement)
   * - 35
     - The copies sample the APB address, direction and write data from the
       pins. After a ``presetn`` assertion during a write, the master clears
       its outputs while the core side samples them, so a wrong register or
       value can be written and stays.
     - serious
     - Each bridge holds the three fields in ``pclk`` flops loaded in the
       setup phase, only while idle and out of reset, and the copies sample
       those flops.
     - testbench run ``apb_reset``, its sweep of reset times with the pins
       changing at different times (passed)

Review of the vote-fabric revision
----------------------------------

The first full pass did not route, and the specification was revised to cut
the vote nets across the stripe cuts. The revised specification was reviewed
against the requirements alone, with the concrete cases below. Row 36 records
a change that the plan asked for and that the macro model rules out.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - row
     - failing case
     - severity
     - fix
     - covered by (status)
   * - 36
     - Clocking the macros on the inverted core clock, so that stage logic
       reads dout directly: the macro's model drives dout unknown one time
       unit after every rising edge of the macro clock, selected or not, so on
       the inverted clock dout holds only from the core's rising edge to its
       falling edge, half of the cycle that would read it.
     - major
     - Not adopted. The macros stay on the core clock, and each copy captures
       its own macros' words and decides stage 3 on them. The raw-word voter
       and its 132 bits a copy go, and with them the dout nets across the
       cuts. Hit latency stays at 4 cycles.
     - every testbench run on the revised RTL (passed at 4b2510a)
   * - 37
     - Scrub reads compared only digests. A write sent to the wrong set by an
       upset address leaves a valid codeword that differs from the other
       copies' words. With probability 1/16 the digests agree, no visit
       starts, and a later upset in a second copy's word of that set makes the
       bitwise vote return a wrong PPN.
     - major
     - Every scrub read is a check visit that votes all four words. The visit
       costs 7 slots in 1,024, and the lookup rate falls from 999 to 993 in
       1,000 cycles.
     - testbench run ``workload`` (997 lookups in 1,000 cycles) and the upset
       test ``upset_sram`` (passed at 4b2510a)
   * - 38
     - A stuck cell in one copy makes every check read report its set again,
       and the check visit's slots take priority over replays and ports, so
       lookups stop.
     - major
     - Check reads, sweeps and invalidation reads never report. A set that a
       lookup reports gets one visit and is not reported again until the scrub
       pointer has passed it.
     - upset test ``upset_stuck``, a bit held wrong in one copy's macro: one
       extra visit, 512 lookups in 581 cycles against 574 (passed at 4b2510a)
   * - 39
     - The own capture samples dout at the rising edge after which the model
       drives dout unknown. The Liberty has no arc from that edge, so static
       timing cannot see a capture clock that arrives after the macro's.
     - major
     - The capture flops must be clocked no later than their macro. The
       clock balance delays each macro clock pin, by cells beside the pin in
       its copy's fence, until it is 0.30 ns after the latest capture flop at
       ss on the placement estimate, and the own check ``capture_clock``
       measures the margin at ss, tt and ff on the routed database's
       extraction.
     - ``capture_clock`` (open: -0.002 ns at ss on copy 1 in run 076, whose
       extraction clocks the capture flops 0.61 ns later than the estimate)
   * - 40
     - Request stages 2 and 3 and the own capture are not voted, against the
       requirements' rule that every state flop loads the voted next value.
       Stage 2 also opened the capture gates, so an upset there reloaded one
       copy's held words in a scrub visit and counted that copy three times.
     - major
     - The capture gates open on a voted bit loaded from stage 1. Stages 2 and
       3 stay unvoted: they hold nothing, are reloaded on every edge from the
       copy's previous stage, and reach only the copy's own next values, which
       the state vote outvotes, so a copy is back in step two edges after an
       upset. Voting them would add 124 bits a copy, 372 nets on each cut. The
       departure from the rule as written stays listed as open.
     - upset test ``upset_stage`` (passed at 4b2510a); open against the
       requirements
   * - 41
     - The cut capacity rested on an estimate of 880 other nets per cut, and
       runs 009 and 010 overflowed below the estimated capacity.
     - major
     - The own check ``cut_count`` counts the nets on each cut of a placed
       database against the usable tracks. On run 010's placement it counts
       5,571 nets on 5,373 tracks (104%), about 1,370 of them not vote nets.
     - own check ``cut_count`` (failed on run 010's placement)
   * - 42
     - Only digests crossed, so two flips in one parity class of one copy's
       word gave equal digests, and only that copy saw its nonzero syndrome.
     - minor
     - Each copy also sends one bit that says its own syndrome is nonzero, 17
       bits in all.
     - upset test ``upset_sram`` (passed at 4b2510a)
   * - 43
     - A step counted copies against the uncorrected vote, so two copies with
       the same wrong bit counted against the good copy. A word wrong in one
       copy is also counted at every lookup before its rewrite.
     - minor
     - Copies are counted against the corrected voted word. The state votes of
       a cycle whose lookup read differing words are left out of the count, so
       the word counts once, in its rewrite step.
     - upset test ``upset_sram`` (passed at 4b2510a)
   * - 44
     - A sweep read writes through port 0 in the same macro cycle, so port 0
       returns no data, and the capture and the digests compare undriven words.
     - minor
     - Only lookups and replays report a set.
     - testbench runs ``inval_walk`` and ``megapage`` (passed at 4b2510a)
   * - 45
     - A visit needs six held slots after its read, not seven.
     - minor
     - Six.
     - specification
   * - 46
     - Several floorplan figures (east macro at 1,954 um, an 867 um band, a
       2,497 um cut) came from an earlier core, not the frozen outline.
     - minor
     - Taken from the floorplan of the frozen outline: east macro at 1,933.4
       um, an 853.1 um band, 264.4 um stripes and a 2,446.3 um cut.
     - floorplan log of run 011
   * - 47
     - The voted-bit table and the timing budgets still held the raw words and
       the old SRAM read path, and had no row for the digest and word paths.
     - minor
     - Both tables updated. The digest report crosses the cuts twice in one
       cycle and keeps about 1.2 ns.
     - placed timing of run 011: the worst paths are port inputs into chunk
       flags, not the digest report
   * - 48
     - A copy whose write enable differed for one cycle (an upset in an
       unvoted stage or a voted control flop) skips the write of a gated word.
       When the old word has the same parity as the new one, its gate never
       opens, and the copy keeps the old word until the next write, counted
       in every cycle (found by the upset test written for a mutation
       survivor, runs/mutant-survivors.rst).
     - major
     - Each gated word keeps one unvoted flop per copy with its last enable,
       exported to the other copies, and the gate also opens in the cycle
       after any copy wrote.
     - upset test ``upset_stage`` with an equal-parity word (passed at
       df96f67, failed with the write flags taken out)

Closure review
--------------

The rows below come from the closure runs on the revised RTL (runs 016 to
023, runs/index.rst). Each was found by reading a run's own reports, and the
status names the run that covers the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - row
     - failing case
     - severity
     - fix
     - covered by (status)
   * - 49
     - Global routing after the tree overflows by 48,646 (run 016), in copy
       1's stripe west of x = 1,900 um. Every voted bit's three nets cross
       the stripe: 2,798 nets at its middle against 239 usable tracks in
       every 100 um before the straps, 230 to 286 nets in every 100 um of
       the west part (``make cut-traffic``, runs/closure-experiments.rst).
     - critical
     - met4 straps at 108.56 um instead of 27.14 um, which returns about 13
       met2 and 11 met4 tracks in every 100 um.
     - run 020: overflow 24,232 on run 016's placement (open: not zero)
   * - 50
     - The specification's cut count took one met4 strap a pitch where the
       grid has two (a vccd1 and a vssd1 strap), so it gave 5,373 usable
       tracks where there were 4,896, and ``cut_count`` judged against too
       many.
     - major
     - Both count two straps a pitch; the specification's table is redone
       for the new pitch (5,616).
     - ``cut_count`` on run 023's database (open until that run's checks)
   * - 51
     - Each copy's clock branch buffer stood beside the pin on the north
       edge, so each copy's tree began up to 1,300 um from its flops and the
       builder padded the register trees with delay buffers: copies' median
       latencies 0.97 ns apart, spread within a copy up to 2.4 ns, 963 hold
       buffers (run 016).
     - major
     - Each copy's branch buffer stands at the centre of its sinks, inside
       its fence.
     - run 019: medians 0.32 ns apart, 465 hold buffers, -0.838 ns after
       repair (open: the own skew check's 0.25 ns is not met)
   * - 52
     - A repair buffer that joins a copy's group but stands outside its
       fence beyond the legalizer's reach makes the legalizer drop the whole
       group's placement and pack it against the fence edges (run 021:
       52 um average displacement, wire length +52%, -18.8 ns placed).
     - critical
     - Fenced cells outside their fence move to its nearest point before
       every legalization.
     - scratch repeat of run 021's step: 1.1 um average, +1% wire length;
       run 023 (placement)
   * - 53
     - A conb_1 tie cell that abuts some cells breaks npc.2, and the
       legalizer's padding crashed with the copy fences (run 008).
     - minor
     - After the last legalization of the clock-tree stage and of the ECO,
       each tie cell that abuts another cell moves to the nearest place in
       its fence with a free site on each side.
     - run 016's database: 79 moved, none left abutting; npc.2 in run 023's
       DRC (open until that run's sign-off)
   * - 54
     - Jumpers alone leave about 2,250 antenna violations after global
       routing; diodes could not be legalized inside the fences.
     - major
     - Tried: diodes with the fences lifted (run 022) bring 2,959 to 164,
       with 16,654 diodes and 555 cells across fence edges.
     - open: the flow keeps jumpers only
   * - 55
     - The global-route, route and finish stages read the SDC as if the
       clock were ideal, so their reports timed the ports against a zero
       latency (-7.47 ns in run 016's global-route report, where the tree
       stage had -1.42 ns).
     - minor
     - Those stages read the SDC with the tree built, as the tree stage and
       sign-off do.
     - run 023's global-route report
   * - 56
     - The ECO read sign-off's parasitics of the base when they existed, so
       its result depended on whether the base's sign-off run had ended.
     - minor
     - The ECO extracts the base itself with sign-off's rules.
     - the ECO's test on run 020's route (runs/closure-experiments.rst)
   * - 57
     - Run 009's GDS had 58,908 wires touching an SRAM's inner met1 at its
       edge and 660 shorts.
     - major
     - Read on run 028's GDS (1,414 faults, 1,407 shorts; no route is clean
       yet): the first is a copy 0 wire across the second north-west macro's
       met1, row 62.
     - runs/release-run.rst; open until a route is clean
   * - 58
     - With each copy's clock branch at the centre of its sinks, the tree
       builder gave one buffer of its trunk from the pin the branches of
       copies 1 and 2 (``clkbuf_1_0__f_clk``, and the same on ``pclk``): a
       single transient there reaches two copies (own check shared_logic on
       run 023).
     - critical
     - A top-level trunk buffer that serves two copies gets a twin for each
       further copy, on the same input.
     - shared_logic passes on run 023's clock-tree database with the twins
       (runs/frozen-rtl-route.rst); shared_logic passes on run 028's final
       database
   * - 59
     - Global placement of the frozen RTL gave 17% more wire than the
       revision before: its top-level region (output buffers and voters in
       the channels between the fences) stopped converging after the timing
       reweighting and only met its target at iteration 2,143, while the
       copies settled round its wandering cells (runs 021 and 023).
     - major
     - The output cells stand beside their pins, held fixed, through global
       placement.
     - run 026 (6.38 m of wire after legalization against 7.50 m); run 028's
       global route overflow 21,525 against run 023's 72,728
   * - 60
     - In each copy the tree builder left the gated flops 0.5 to 0.7 ns ahead
       of the free-running ones, and copy 1 0.26 ns ahead of the others
       (run 023), which the own clock-skew check counts in full.
     - major
     - A latency balance after the tree adds clock delay cells at each
       copy's branch and each clock gate until their mean arrivals match the
       latest branch.
     - run 027 (spread 1.25 to 0.65 ns, hold buffers 384 to 184); own check
       clock_skew 0.707 ns on run 028, still over 0.25 ns
   * - 61
     - The clock ports drove the long net to the tree builder's root
       themselves through the SDC's driving cell: 0.22 pF, 1.24 ns and a
       1.65 ns slew at ss, and the worst antenna ratio of run 028.
     - major
     - A root buffer stands beside each clock pin and drives that net.
     - run 029 (latency 1.0 ns lower, -1.031 ns after the tree against
       -1.127); not yet in a full run
   * - 62
     - Global placement held every cell on an SRAM pin's net inside the box
       of its macro row, whose free space is the channel between the two
       west macros and the strips beside them; their nets to the stripe
       crossed the second macro, and the first LVS fault of run 028 is such
       a wire over the macro's met1.
     - major
     - For the west pairs, whose macro row adjoins the copy's stripe, the
       cells on macro pins are placed with the stripe's logic.
     - run 031 (overflow 18,309 against 21,525; initial detailed iteration
       62,439 violations against 75,681); not yet through LVS or a full run
   * - 63
     - The sign-off configuration's crossing entry still named the register
       block's ready flop, which the frozen RTL no longer has, so crossings
       failed in run 028 on three unlisted crossings from ``core_ready``.
     - minor
     - The entry names ``core_ready``, the initialization's done flag.
     - ``signoff run --only crossings`` on run 028's build: 12 of 12
   * - 64
     - The global route ran out of vertical tracks at the west end of copy
       1's stripe: each of the 432 miss-port pins has a net across each cut
       there, and the placer packed every copy's port logic up to the west
       strip at its 40% target while the stripes' east ends stayed empty
       (run 031: 9,800 of 18,309 overflow west of x = 600 um; 286 nets in
       the westmost 100 um against 239 tracks).
     - major
     - The stripes begin 170 um east of the west strip in the middle band,
       the target density is 0.32 and the met4 straps stand at 217.12 um.
     - runs 033 to 036 on run 031's netlist (probe global route of the
       placed database 15,729 to 8,713 with keep-out and density); run 037
       from a clean clone
   * - 65
     - The clock tree missed the own check's 0.25 ns between copies (run
       037: 0.692 ns). The spread lay between leaf nets (5.77 to 6.55 ns
       late arrival over 647 leaf nets, within 11 ps on any one), and some
       gated groups came out later than the branches, which the balance's
       delay cells could not mend.
     - major
     - Late gates move one level up the tree, the gate balance no longer
       overshoots, and each leaf net is delayed to the latest leaf net's
       mean, with mixed leaf drivers split by a twin (specification,
       Clocks).
     - runs 042 to 047 on run 040's placement (own check 0.232 ns after
       the whole stage in run 047, on placement parasitics); not yet
       through a route
   * - 66
     - The leaf balance of row 65 gave each twin buffer's output net the
       twin's own name. The database keeps instance and net names apart,
       but a Verilog netlist declares both in one scope, so run 048's
       netlist repeated 281 names and every sign-off check that reads it,
       the scan shift and the reset simulation stopped on it.
     - major
     - The twin's net is named ``<driver>_clock_cells_net``, and the flow
       stops (FLW-0082) if the twin's or the net's name is taken.
     - run 048 (the failure); run 052 (the tree with the fix on run 048's
       placement, its netlist read back by Yosys; see runs/release-v1.rst)
   * - 67
     - The flight ECO repaired setup to zero slack on a base that misses
       setup by 4.5 ns, so it took over the base's closure: 2,400 of its
       3,471 changed cells on run 048's base, 6.20% against the flight's
       limit of 4%.
     - major
     - The ECO repairs setup only below the base's worst slack when the
       base misses setup, and to zero when it meets it (FLW-0083).
     - run 054 (952 changed cells on run 048's base); run 053 (953, 1.70%,
       by the own check eco_changes in runs/release-053.rst)
   * - 68
     - Every incremental ``global_route`` call took FastRoute's default of
       50 rip-up passes, since the option is set on each call, and on this
       design's overflow the ECO's incremental route ran for more than
       half an hour (runs 049, 054). The flow's global-route stage makes
       the same two calls after each repair.
     - major
     - The ECO and the global-route stage pass the flow's limit of eight
       to both calls.
     - run 056 (the ECO's incremental route in 51 s); run 053 (the ECO in
       2,387 s in all); run 057 (the stage, stopped in setup repair); no
       whole global-route stage has run with the change
   * - 69
     - The RTL held 1,057 voted bits a copy against the ceiling of 1,000,
       and each cut carried 75.9% and 73.5% of its usable tracks against
       70% (run 053). Sixty of those bits a copy were the parities and
       write flags that let the clock gates of the 12 held words open when
       the copies disagree.
     - major
     - The held words are clocked on every edge and load the vote like
       any other state, so the parities, write flags and 12 clock gates a
       copy are gone (``mmu_held_word``). 997 voted bits a copy. The
       upset tests ``upset_held`` and ``upset_stage`` check that an upset
       held word and a skipped write are outvoted on the next edge.
     - voted_bits on the synthesized netlist; upset tests; cut count and
       global route of the next placement
   * - 70
     - The global route of run 053's tree put 1,868 and 1,668 of its
       overflow in one gcell row at each stripe cut, at the edge of the
       gaps where the flow set a met2 region adjustment of 0.05 to return
       tracks to the cuts. The adjustment lowered the total resource by
       10,840 and moved the overflow wherever its box was put.
     - major
     - No region adjustment in the gaps. The layer adjustments hold there
       as elsewhere.
     - run 058 (10,706 with the adjustment, 6,321 without, on run 053's
       tree); run 060 (the release run with the change)
   * - 71
     - A widened copy was placed in one rectangle over its stripe, the
       other copy's neck and its east box, and the cells placed in the neck
       and in the strip beside the box were moved to the box's nearest
       edges. The box's west end held cells over 64% of its area and its
       east end 33%, and 3,833 of run 058's 6,321 lay there.
     - major
     - After global placement the rectangle is split in proportion to the
       areas of the stripe and the east box, and each part is scaled onto
       its box (FLW-0094). Placement blockages over the neck were tried
       first and made gpl diverge, since it counts every blockage in every
       region's fixed area.
     - run 059 (global route of the placed database: 1,790 against 3,836
       for run 053's placement, with the new RTL of row 69 as well)

RTL fault found after the freeze
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - row
     - failing case
     - severity
     - fix
     - covered by (status)
   * - 72
     - A miss queued behind another port's walk when its core invalidates by
       ASID for a new root replays after the invalidation's response, becomes
       a live walk owner and walks the old root. Its leaf fills the TLB and
       its level-1 pointer the walk cache, and a new-root request of the same
       page, sent after the response, gets the old page. Only the walk in
       progress at the invalidation was marked as overtaken.
     - critical
     - Every queue entry keeps a voted mark set when an invalidation reaches
       stage 3 and cleared when a new operation takes the entry. A walk whose
       owner is marked starts overtaken: it fills nothing, caches no pointer
       and takes no new misses. The mark replaces the walk's live bit, so the
       count is 1,000 voted bits a copy.
     - bench run ``inval_walk`` (fails with 488 of 1,120 checks on the RTL
       before the fix, passes after it); model runs and the broken rules
       ``queued_miss_caches_pointer`` and ``queued_miss_fills``
