Suhail-MMU specification
========================

Suhail-MMU is the shared second-level TLB and page-table walker of a quad-core
radiation-hardened processor. It answers L1 TLB misses from four cores over
Sv32 page tables, holds 512 translations in a 2-way TLB, caches level-1 page
table pointers in a walk cache of four entries, and walks the tables in the L2
through one AXI4 read master. It is built flat in sky130hd at 12.0 ns with six
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros.

What is seen at the ports and registers is in the interface note
(*Suhail-MMU interface*), and what the chip team needs to place the block is in
*Suhail-MMU integration notes*. This note covers the design behind the ports,
its floorplan and clocking, the sizes and margins we derive for it, and the
protocol models that checked its ordering rules.

Figures marked *estimate* are derived in this note. Placement and signoff
results replace them as those runs are made, and the run records say which
figure replaced which.


Design
------

Three copies and voting
~~~~~~~~~~~~~~~~~~~~~~~

The block holds three identical copies of the MMU (``u_copy0`` to ``u_copy2``,
module ``mmu_copy``) that run in lockstep from the same inputs. Every state
flop of a copy, except those listed under Unvoted state, loads the bitwise
majority of the three copies' next values. A copy that took an upset is
therefore back in step on the next edge. Each copy keeps its own hierarchy
through synthesis, so the copies share no logic.

- Each copy holds its own voters, fed by its own next value and the next values
  of the other two copies. A copy exports every voted bit once and receives it
  twice.
- Every voter follows "Fault tolerance on the rho-VEX processor", section 4.3.
  Each output bit is the majority of its three inputs (``tmr_vote``). The
  copy's own input is compared by XOR with each of the other two. An own bit
  that differs from both lost the vote, and one that differs from exactly one
  of them marks that other copy. The OR of these flags over a word says which
  copy lost.
- The three copies' AXI read requests are joined into one request as in
  section 4.5.1 of the same document. The request registers are voted once, at
  the top next to the pins, and the returned read data fans out to all three
  copies unchanged.
- The miss responses, ``req_ready``, ``m_axi_rready``, ``irq`` and the APB
  outputs are voted the same way at the top. These output voters, the input
  buffers, the refill pipeline and the clock root are the only logic outside
  the copies.

Unvoted state
~~~~~~~~~~~~~

The flops below are not voted. Each one either holds a comparison of all
three copies, is rewritten before its value can spread, or has the same next
value in every copy.

==================================== ================== =========================================
state                                module             reason
==================================== ================== =========================================
both stages of every two-flop        ``mmu_sync``       a voter between the stages would sit on
synchronizer (resets, APB request,                      the metastability path, and the copies
acknowledge, core ready)                                may resolve a level a cycle apart. The
                                                        outputs of the reset and request
                                                        synchronizers are voted, and the
                                                        bridge's synchronizers feed its voted
                                                        state.
``err_hit``, the counted voters'     ``mmu_copy``,      loaded from a comparison of all three
chunk flags (``chunk_q``) and the    ``tmr_vote``       copies and read only by the voted
flag of a read of differing words                       counters, so an upset adds at most one
(``words_differ_q``)                                    count
scrubber's copies of the other two   ``mmu_scrubber``   loaded on every edge from the other
copies' step words and the step                         copies' offered words and read only by
qualifier (``other_word_q``,                            the step's word flags, so an upset adds
``step_q``)                                             at most one count
bridge's held write, address and     ``mmu_apb_bridge`` loaded from the pins in a transfer's
write data                                              setup phase and read by the core side
                                                        only under that transfer's request.
                                                        An upset reaches one copy's capture
                                                        and is outvoted in the register file.
bridge's read data (``prdata_q``)    ``mmu_apb_bridge`` loaded on every ``pclk`` edge, with the
                                                        core side's read data in the cycle that
                                                        ends a read and with zero otherwise, and
                                                        read only by the output voter. An upset
                                                        lasts one cycle and is outvoted at the
                                                        pins.
APB capture (``pwrite_q``,           ``mmu_regfile``    each copy loads them when its voted,
``word_q``, ``pwdata_q``)                               synchronized request rises. An upset is
                                                        outvoted one stage later in the
                                                        register file.
own capture (``own_tag_q``,          ``mmu_lookup``     loaded from the copy's own macros at the
``own_trans_q``)                                        end of a read cycle and read only by
                                                        the copy's cycle-3 logic and its scrub
                                                        steps. An upset reaches only that copy's
                                                        next values, which are outvoted, or one
                                                        scrub step, where the word vote
                                                        outvotes it.
request stage 1 except its kind,     ``mmu_lookup``     loaded on every edge from the copy's
set and entry, and stages 2 and 3                       next operation or previous stage, never
                                                        held, and read only by the copy's own
                                                        cycle-3 logic. An upset reaches only
                                                        that copy's next values, which are
                                                        outvoted. The kind, set and entry of
                                                        stage 1 drive the macros and are voted,
                                                        and a fill takes its tag fields from
                                                        the walk owner's queue entry.
``r_ready_q``                        ``mmu_walker``     its next value is the same constant in
                                                        every copy, and it is voted at the pin
refill stages                        ``mmu_refill``     outside the copies, a plain pipeline
                                                        without reset
==================================== ================== =========================================

The own-capture registers sit behind clock gates that open only when stage 2
reads, on two voted bits loaded from stage 1's kind, and they have no hold
multiplexer and no parity compare. This keeps the
SRAM read path short and inside the copy.

Error counting
~~~~~~~~~~~~~~

Each copy keeps one error count per copy, after the fault-count mechanism of
section 4.6.1 of the same document. The counts are copy state and are voted
like any other state.

- Each counted voter compares its own copy's value with each of the other
  two, ORs each comparison over every 8-bit chunk of its word and registers
  the two results. After the register, a chunk in which both comparisons
  differ flags the own copy, and one in which only one differs flags that
  other copy. Two copies wrong in different bits of one chunk are therefore
  counted against the own copy, which is outside what three copies can
  correct anyway. Registering the comparisons before decoding keeps the flags
  one gate behind the voter. The chunk flags
  of all counted voters of a copy are ORed into one flag per copy and
  registered again (``err_hit``). Each counter adds one in every cycle in which
  its copy's ``err_hit`` bit is set. The count therefore changes two cycles
  after the disagreement, on the second edge after the edge at which the wrong
  value was outvoted.
- One upset flop is corrected on the next edge, so it adds exactly one.
- An upset that makes one copy skip the write of a held word adds one, like
  any other difference in a next value.
- Raw SRAM words are counted only in the rewrite steps of a scrub visit. The
  scrubber keeps the other two copies' words of a step and the step qualifier
  for one cycle and compares all three words with ``word_q`` in the step. The
  flags reach ``err_hit`` in the step, a cycle after the vote, like a chunk
  flag. A word that is wrong in one copy is outvoted on every lookup until it
  is rewritten, and counting it on lookups would count it many times.
- A copy whose own word differs from the others' makes its next values differ
  in every cycle 3 that reads the word. When the digests of a word that the
  stage-3 operation read differ, or the syndrome bits of a lookup's copies
  differ, each copy registers that fact with the chunk
  flags and leaves the state votes of that cycle out of ``err_hit``. The
  rewrite flags are kept. A flop upset that falls into such a cycle is not
  counted, and neither is an upset in the own capture, which the check visit
  reads again.
- Voters behind synchronizers are not counted, because they disagree for a
  cycle whenever metastability resolves differently in the copies. The
  ``pclk`` bridge voters are not counted either, since their flags would need
  another crossing. The output voters at the top leave their flags open.
- The counters saturate and are cleared by software. The thesis decrements its
  counts over a window of instructions to judge a lane as broken. We leave that
  judgement to software, which reads the three counts and their rates.


Units of one copy
-----------------

================= ==============================================================
unit              contents
================= ==============================================================
arbiter           slot priority, registered one-hot ``req_ready``, round-robin
                  over the ports, response credits, queue credit
lookup pipeline   stage registers, the macros' address multiplexer, own
                  capture, digests, syndrome check, tag compare and way select
TLB               256 sets of 2 ways, one macro per way. Word 2s is the tag
                  word and word 2s+1 the translation word of set s.
pending-miss      4 entries of one request each, the walk owner, its waiters
queue             and misses held for the next walk
walker            one two-level walk at a time, one AXI read outstanding, walk
                  cache of 4 level-1 pointers keyed by port, ASID and
                  VPN[19:10]
invalidation      one invalidation at a time, single-set clear or sweep of 256
unit              sets, 16-bit megapage filter
scrubber          one set every ``SCRUB_INTERVAL`` cycles, check visits and
                  rewrites
initialization    writes every TLB word after reset
response buffers  per port, the port register and one held response
register file     core-clock side of the APB register block
APB bridge        the copy's own ``pclk`` bridge, voted in the ``pclk`` domain
================= ==============================================================

TLB words are 26 data bits and 6 SEC-DED check bits, which is a (32,26)
Hamming code with an overall parity bit (data in bits 25:0, check bits in 30:26,
overall parity in bit 31). The tag word holds valid, VPN[19:8], ASID[7:0],
the port that filled it, G, megapage and D. The translation word holds the
PPN, U, X, W and R. A way hits when it is valid and its port and VPN match the
request's, and its ASID matches or G is set. The port is part of every match,
because ASIDs are local to a core. Bit 8 of the request's ASID is ignored. Port 0 of each macro (read-write) reads the tag word and port 1 (read-only)
reads the translation word in the same cycle, and every write goes through
port 0. A megapage is stored as the 4 KiB piece that was asked for, with the
megapage flag set. A leaf with A clear ends its walk with a page fault, so it
is never cached.

Each copy captures its own macros' words and decides stage 3 on them. The
copies' words do not cross the cuts, because a copy whose word was upset
decides differently only in its own next values, and the state vote outvotes
those. Stage 3 compares tags on the own words without correcting them, and the
syndrome is computed in parallel. A lookup that finds a nonzero Hamming
syndrome in any of its four words neither hits nor walks. It is queued for
replay and sends the scrubber to its set, and it replays until it reads the
rewritten words. A word whose only error is in the overall parity bit still
holds good data, so the lookup uses it and the scrubber rewrites it.

To find a word that differs between copies early, each copy sends the others
17 bits in cycle 3 of a lookup or replay: a digest of its four words (the 4-bit
interleaved parity of each word) and one bit that says its own syndrome is
nonzero. The lookup reports its set to the scrubber when any of the three
syndrome bits is set or any two digests differ. Every copy computes the same
answer from the same three inputs, so the copies stay in step. A set reported
by a lookup gets one check visit, and is not reported again until the scrub
pointer has passed it, so that a stuck cell cannot hold the scrubber on one
set. Sweeps, invalidation reads and check reads never report. Two copies whose
words differ only in an even number of bits of every parity class give equal
digests. Such a word is outvoted at every lookup and is rewritten by the check
visit of its set in the next scrub pass, because every scrub read votes whole
words.

The macros stay on the core clock. Their model drives dout unknown one time
unit after every rising edge of the macro clock, whether or not the macro is
selected, and the Liberty times dout from the falling edge. On the inverted
clock dout would therefore hold only from the core's rising edge to its next
falling edge, half of the cycle that reads it, so stage logic could not read
dout directly for a whole cycle. On the core clock dout is valid from the
falling edge of the read cycle to the next rising edge, where the own capture
takes it.


Lookup pipeline
---------------

A hit with no contention takes this path. The response is valid 4 cycles after
acceptance, against the specification's limit of 5.

===== ========================================================================
cycle stage
===== ========================================================================
0     handshake on port p, request into the stage-1 register
1     stage 1 drives both macros' addresses
2     stage 2, the macros read and the data arrives after the falling edge,
      captured in the copy's own registers at the end of the cycle (4 words
      of 32 bits)
3     stage 3, syndromes, digests and tag compare on the own words, way
      select, pending-miss match and queue update, response or queue entry
4     ``missP_resp_valid`` high at the port
===== ========================================================================

The stages move on every cycle. Nothing holds the pipeline, so every decision
that could stall it is taken when an operation is admitted.

Slots
~~~~~

Each cycle the macros serve one operation in stage 1, called a slot. The
arbiter chooses the slot one cycle ahead and registers it, which lets
``req_ready`` come from a flop. In order of priority:

1. The tag write of a fill whose translation write took the previous slot.
2. The guard slots and rewrite steps of an open scrub visit.
3. A sweep read, or a drain slot of an invalidation.
4. A walk end, which is the translation write of a fill or the end of a walk
   without a fill.
5. The check read of a scrub visit.
6. A replay or a fault answer from the pending-miss queue.
7. The response of an invalidation.
8. A scrub read that has waited a whole interval.
9. A port request, round-robin. A slot that no port can use goes to a due
   scrub read, or stays empty.

Port 0 writes come from initialization, invalidation clears, scrub rewrites
and fills, and they never share a cycle. A clear is written in the cycle after
its decision in stage 3, while stage 1 holds a sweep read (which uses port 1
only) or an empty drain slot. A sweep reads each set's tag words through port 1
a few sets ahead of the clear that it writes through port 0, so it clears one
set per slot. An open scrub visit holds every slot from its check read to its
last rewrite step, so no fill or clear lands between them. A sweep waits for
an open visit, and no visit starts during a sweep.

Admission
~~~~~~~~~

A port is granted only in a slot that no engine operation wants, and only while
these hold:

- Room. Its requests in flight and its buffered responses are fewer than the
  two its buffer holds. The count is registered, and a response taken at the
  last edge leaves it a cycle later.
- Queue credit. The free queue entries outnumber the port operations that may
  still take one (those in stages 1 and 2, the one being accepted, and a
  stage-3 operation that takes an entry). A miss therefore always finds an
  entry in stage 3.
- Request kind. The kind pins are too late for the grant, so the arbiter keeps
  one voted bit per port, captured from the pins, that says the port's request
  was offered and not taken at the last edge and is a translation. A request
  whose kind is not known this way is granted only while the invalidation unit
  is idle, no invalidation is in stages 1 to 3, and no other port holding
  ready may carry one. A port granted twice in a row may therefore wait a
  cycle, and while an invalidation is in progress only requests known to be
  translations are granted.

With all four ports busy on resident translations, every response taken at once
and the scrubber at its reset rate, a check visit takes 7 slots in 1,024 (its
read and six held slots). The lookup rate is then 993 in 1,000 cycles, above
the 990 of the interface note.
The testbench prints ``FIGURE lookups_per_kcycle N`` over its steady-state
window and ``FIGURE hit_latency_cycles N`` for a quiet-phase hit.

Note that the queue credit costs hit throughput while misses are outstanding.
With k entries in use, the lookup rate falls to 4 - k in 4 cycles. The
alternative that keeps hits at full rate is recorded under Protocol models.


Pending-miss queue and walks
----------------------------

An entry holds one request (VPN, ASID, root, tag, port) and its state. The
*owner* has the walk in progress. A *waiter* waits on the owner of the same VPN,
ASID and port. A *held* miss waits for the walker to go idle.

- A miss is matched in stage 3 against the live walk only, together with the
  queue update. This is one of the paths the state vote must close in one
  cycle.
- A miss that matches the live walk becomes its waiter. A miss that matches
  nothing becomes the owner and starts a walk if no walk is in progress, and
  is held otherwise.
- A walk ends with an operation of its own in stage 3, so a miss meets its
  owner either before the end, as a waiter, or after it.
- A walk that ends with a page fault or an access fault answers its owner
  with that fault. Each waiter is answered with the same fault by an operation
  of its own, so a port gets at most one response a cycle. Faults are never
  cached.
- A walk that ends with a leaf is filled. The fill's tag write ends the walk
  in stage 3 and answers the owner from the walk result. Every lookup of the
  page that read the set before the fill is ahead of the tag write in the
  pipeline, so it has become a waiter by then. The waiters replay and hit the
  new entry.
- At every walk end, held misses replay. They hit, become waiters, or the first
  of them to reach stage 3 becomes the next owner.
- A replay keeps its queue entry and takes the slot of item 6 above. Replays
  and fault answers issue in turn from the entry after the last walk owner,
  because new misses take the lowest free entries and a fixed order could pass
  over a held miss at every walk end.
- An invalidation in stage 3 marks every queue entry with one voted bit, and
  an operation that takes a free entry in stage 3 clears its mark. A replay
  keeps its entry and its mark. A walk is overtaken while its owner is marked:
  the walk in progress, any walk result whose fill has not started, and every
  later walk of a request that was queued before the invalidation, which may
  carry a root that software has since replaced. An overtaken owner matches no
  miss, and the walker neither caches its level-1 pointer nor fills its
  result. The walk still answers its owner with its result. Its waiters, and
  misses held behind it, replay when it ends. A walk is not started in the
  cycle of an invalidation in stage 3.

The victim way of a fill is an invalid way if the owner's own lookup saw one
(way 0 if both are), otherwise the way named by one voted bit, 0 after reset,
that toggles on every fill. A page is
never held in both ways of a set, because there is one walk at a time and every
lookup that read before a fill ends as a waiter of that walk.


Fills, invalidations and the megapage filter
--------------------------------------------

A fill writes the translation word and then the tag word in two back-to-back
slots, and no lookup reads the set between them. Fills wait while an
invalidation may be in cycles 0 to 3 or has its clear pending, because that
invalidation's clear was decided from a read that does not include the fill.

The invalidation unit takes one invalidation at a time, and a second one waits
at its port (see Admission). An invalidation takes a queue entry, which holds
its tag and port until it answers.

- By VA, region not marked. Stage 3 decides the clear from the invalidation's
  own read of its set. It clears the ways that hold the VPN (of the ASID or
  global), a megapage piece of the megapage that maps it, or a tag word with a
  code error. One drain slot follows, and the clear writes both macros' tag
  words in the next cycle.
- By VA in a marked region, by ASID, and all. The unit sweeps the 256 sets and
  then takes three drain slots for the last clears. A by-VA sweep clears the
  exact VPN and every megapage piece of the megapage that maps it. Every sweep
  also clears tag words with a code error.
- Walk-cache entries are cleared when the invalidation reaches stage 3: for
  VPN[19:10] of any ASID, for the ASID, or all.
- The response is sent after the clear or the sweep, and after every walk that
  the invalidation overtook has ended.

A megapage can leave pieces in any set, so one voted bit per VPN[19:16] region
marks regions that may hold pieces. A bit is set when a megapage piece is
filled. Every sweep rebuilds the filter. It is cleared when the sweeping
invalidation reaches stage 3 and set again for each piece that the sweep keeps,
and a piece filled during the sweep marks its region as usual. Clearing at the
end instead would lose the mark of a piece filled into a set already swept.

An invalidation by VA outside a marked region visits only its own set; the
interface note (Invalidation) gives its answer time. A sweep takes 256 slots
and about 270 cycles when no fill or scrub slot interrupts it, within the
interface note's 300.


Scrubber
--------

The scrubber reads one set of both ways every ``SCRUB_INTERVAL`` cycles. At
the reset value one pass over the 256 sets takes 262,144 cycles, 3.2 ms at
83 MHz.

- It reads in an idle slot, and takes a port's slot only when a whole interval
  has passed without one.
- Every scrub read is a check visit, and a set reported by a lookup gets one
  as soon as a slot allows. A check visit reads the set and holds the next six
  slots, so the own capture keeps the read words. In each of the four steps the scrubber votes
  one word through one voted 32-bit register (``word_q``), loaded in the
  cycle before the step from the three copies' captured word. The steps take
  way 0 translation, way 0 tag, way 1 translation and way 1 tag. Each held
  slot takes the visit's set from the slot ahead of it in stage 1.
- The vote is corrected on its way into ``word_q``. A correctable vote is
  loaded corrected, and an uncorrectable one as zero, a valid codeword with
  the valid bit clear. Two flags loaded with it say whether the vote had a code
  error and whether it was uncorrectable. They are functions of the vote, so
  they are not exported, and the step reads no syndrome.
- A reported set is kept in one voted register with a lock bit, and further
  reports of that set are dropped until the pointer moves past it. Any report
  that arrives while a visit is pending or open is dropped too, since a dirty
  set reports again at its next lookup.
- In each step a copy writes ``word_q`` if its own word differs from it, and
  every copy writes when the vote had a code error. An uncorrectable
  translation word clears its tag word too, in the following step, through
  one voted flag.
- Each step counts the copies whose word differs from ``word_q``, the word it
  writes (the corrected vote, or zero when the vote can't be corrected), so a
  wrong word counts once per visit, and two copies with the same wrong bit
  count against themselves, not against the good copy. A tag word that is cleared after a
  lost translation word is counted against its own corrected vote.
- A word that is wrong in one copy also changes that copy's decision at every
  lookup of its set before the rewrite. Those cycles are left out of
  ``err_hit`` (see Error counting), so the count grows by one for the visit
  alone. A cell stuck in one copy counts once at every visit of its set.


Initialization and resets
-------------------------

After every release of ``rst_n`` each copy writes all 512 words of both macros
with zero, a valid codeword with the valid bit clear, one word per cycle, while
``req_ready`` stays low. This takes 512 cycles after the internal release, so
the first ``req_ready`` comes about 515 cycles after ``rst_n`` rises and the
first new read address can leave about 521 cycles after it. No lookup sees a stale or
random word, and the first request after a reset misses.

A reset of one clock domain alone does this:

- ``rst_n`` alone resets the core domain of all three copies at once. Requests,
  queue entries and walks in flight are dropped without responses, and the TLB
  is rewritten as above. The ``pclk`` side runs on. Each bridge sees the
  core-ready status through its synchronizer, answers a transfer at once with
  ``apb_pslverr``, and drops its request, so nothing is performed after the
  reset. A write whose request the core side had already taken is lost with
  the register file's reset. The read-data register has no reset, so a read
  whose acknowledge is already on its way still returns its value.
- ``presetn`` alone resets the three bridges. The core domain runs on with its
  registers unchanged. A request level that falls in mid-transfer ends the
  four-phase handshake on the core side, so a write already taken by the core
  side takes effect and any other has none. After the release a bridge takes
  no transfer for seven ``pclk`` cycles and until its synchronized acknowledge
  is low, so a new request never meets the old handshake.
- The refill pass-through has no reset and is not affected by either.

No port accepts a transfer while the logic behind it is in reset.

- The miss ports hold ``req_ready`` and ``resp_valid`` low from the assertion
  of ``rst_n`` to the end of initialization.
- The AXI master holds ``m_axi_arvalid`` and ``m_axi_rready`` low while
  ``rst_n`` is low. ``m_axi_rready`` rises on the first edge after the
  internal release and stays high, so the beat of a read sent before the reset
  is taken and dropped during initialization. The L2 must answer such a read
  within 500 cycles of ``rst_n`` rising, ahead of the first new read address.
- The APB port holds ``apb_pready`` low while ``presetn`` is low. While only
  the core domain is in reset or initializing, the bridges answer with
  ``apb_pslverr``.

In ``test_mode`` the reset pins drive the copies' resets directly.


Clocks, crossings and scan
--------------------------

Clocks
~~~~~~

``clk`` (12.0 ns) enters in the north corridor and splits at the pin into four
branches, one per copy and one for the top-level flops. A copy's branch ends at
its own clock gates, so no buffer after the pin serves two copies. All four
branches are balanced to one insertion delay, because every vote path runs
between copies and the refill flops sit on port paths. ``pclk`` (20.0 ns) is
asynchronous to ``clk`` and reaches only the bridges and the APB-reset
synchronizers.

The tree builder's own balance leaves the leaf nets, the nets that drive
flops, up to 0.8 ns apart, while the flops on one leaf net lie within about
10 ps of each other. The flow therefore balances the tree after the builder
in four steps: each copy's branch as a whole, clock gates whose flops are
late moved one level up the tree, each clock gate's flops, and last each leaf
net, with delay cells (``clkbuf_2`` or ``clkbuf_4``) ahead of the leaf
driver until its flops' mean arrival is within about half a cell of the
latest leaf net's. A leaf driver that also drives clock gates or buffers
first hands them to a twin of itself on the same input. The target is at
most 0.25 ns between any two flops of different branches at the slow
corner, midway between early and late arrival (own check ``clock_skew``).

Clock gates are ``mmu_clock_gate`` (``sky130_fd_sc_hd__sdlclkp_2``, test
enable on ``scan_en``), two per copy, on the own-capture registers described
under Unvoted state.

A held word (``mmu_held_word``: walk-cache entry, queue entry payload, held
response) is clocked on every edge. Its hold multiplexer sits ahead of its
voter, so each copy sends the word's next value and loads the vote like any
other state. An upset in a held word, or a write that one copy skips, is
outvoted on the next edge. These words are not clock-gated. A gate would
have to open whenever the copies' words differ, which needs a parity and a
write flag of each word across the copies, 60 voted bits a copy and 180 nets
on each cut (see Voted bits). The cost is the clock power of about 530 flops
a copy that load on every edge.

Resets
~~~~~~

``rst_n`` and ``presetn`` are asserted asynchronously and released through a
two-flop synchronizer in each copy. Each copy votes the three synchronizer
outputs, so the copies leave reset on the same edge.

``rst_n``, ``presetn``, ``pclk``, ``scan_en`` and ``test_mode`` split at their
pins like ``clk``, into one buffer tree for each copy and one for the
top-level cells that use them. A transient on one tree then reaches one copy,
and the vote outweighs it. A buffer shared by the copies would reset or load
all three at once.

APB crossing
~~~~~~~~~~~~

A transfer crosses with a four-phase handshake. Each copy's bridge raises a
request level. In the setup phase each bridge loads ``apb_pwrite``,
``apb_paddr[11:2]`` and ``apb_pwdata[15:0]`` into ``pclk`` flops without
reset, and raises its request on the next edge. These flops load only while
the bridge is idle and out of reset, so they hold their values while
``presetn`` is low, whatever the master does with its outputs then. Each copy
synchronizes its own bridge's request in two flops and votes the three results,
so all copies act on the same edge. On the next edge each copy captures its own
bridge's held write, address and write data, and the register file decodes
them in the following cycle. Each bridge synchronizes its own copy's acknowledge. The read
data is held in the copies until the request falls and reaches ``apb_prdata``
through the top voter. A mapped transfer thus takes the synchronizer, one
capture cycle and one access cycle on the core side, and the acknowledge
synchronizer on the ``pclk`` side. By our count its access phase lasts 6 to
8 ``pclk`` cycles at the nominal clocks.

================================ ============ ==================================
signal                           direction    synchronizer
================================ ============ ==================================
request level                    pclk to clk  two flops per copy, then voted
acknowledge level                clk to pclk  two flops per bridge
core-ready status                clk to pclk  two flops per bridge
write, address, write data       pclk to clk  none, held in the bridge and
                                              captured under the request
read data                        clk to pclk  none, stable until the request
                                              falls
``rst_n``                        async to clk two flops per copy, then voted
``presetn``                      async to     two flops per copy, then voted
                                 pclk
================================ ============ ==================================

Paths without a synchronizer are held to the specification's 12.0 ns limit
for crossings and asynchronous inputs. The APB input delay of 8.0 ns leaves
4.0 ns of it for the path from the pins to the capture flops.

Scan
~~~~

Full scan with muxed scan flops. A chain never crosses a copy boundary or a
clock domain, and no chain ends on a synchronizer's first stage. The netlist
holds 1,633 flops per copy (55 of them on ``pclk``) and 288 refill flops, in
17 chains:

================================ ======== ================= =============
chains                           count    flops per chain   domain
================================ ======== ================= =============
copy core logic                  3 x 4    394 or 395        ``clk``
copy bridge                      3 x 1    55                ``pclk``
refill pipeline                  2        144               ``clk``
================================ ======== ================= =============

The longest chain shifts in about 16 us at 25 MHz. Flops are swapped after the
floorplan and stitched by location after global placement. SRAM chip selects
are held inactive while ``scan_en`` is high, and the initialization after
reset clears whatever a test leaves in the macros.


Floorplan
---------

Sizes
~~~~~

The core is a 3:2 rectangle at 46% starting utilization (cells at their scan
size, taps and macros over the core), recomputed from every synthesis. The
right-hand column is the floorplan of the frozen RTL (commit cb6fb20).

=================================== ===================== =====================
item                                run 001 (placed)      frozen RTL
=================================== ===================== =====================
macro (LEF)                         683.1 x 416.54 um     same
six macros                          1.707 mm2             same
standard cells after synthesis      65,071, 0.581 mm2     40,852, 0.402 mm2
cells at scan size                  0.619 mm2             0.439 mm2
well taps                           1.6% of row area      same
core                                2,787.6 x 1,857.8 um  2,676.3 x 1,784.3 um
die (core inset 12.4 and 13.6 um)   2,812.4 x 1,885.0 um  2,701.1 x 1,811.5 um
=================================== ===================== =====================

The core area is (cells + macros x (1 - tap density)) / (0.46 - tap density),
which gives 2.118 / 0.4436 = 4.775 mm2 for the frozen RTL, 46.01% at the
floorplan.

Regions
~~~~~~~

The macro's port 0 data pins are on its south face and its controls on the
lower west face. Port 1's data pins are on the north face and its controls on
the east face. Figures below are for the current netlist, with x from the
core's west edge.

- North row, R0, port 0 facing south. Copy 0 way 0 and way 1 at the west
  (x = 59.8 and 803.2 um), copy 1 way 0 at the east, 59.8 um from the east
  edge (x = 1,933.4 um).
- South row, MX, port 0 facing north. Copy 2 way 0 and way 1 at the west, copy
  1 way 1 at the east, placed as in the north row.
- Between each macro and the core edge a band of 45 um belongs to the macro's
  copy and holds placed cells. Each dout pin drives a buffer or its capture
  flop within 100 um, because the macro allows 27.6 fF on dout. The 60 um gaps
  between macros are routing channels of the owning copy.
- Each row is 45 + 416.5 = 461.5 um tall before the macros snap to their grid,
  and after snapping the middle band is 853.1 um. It holds three stripes across
  the full width, copy 0 at the top, copy 1 in the middle and copy 2 at the
  bottom, each (853.1 - 2 x 30) / 3 = 264.4 um tall, with 30 um channels
  between them. Copy 1's stripe also carries every net between copies 0 and
  2, and run 011 overflowed there. Giving it 40% of the band (run 014) packed
  the outer stripes solid and raised the overflow, so the stripes stay equal.
- Copy 1 reaches its two macros through necks 90 um wide, one across copy 0's
  stripe up to a 45 um band along its north macro's south face, and one across
  copy 2's stripe down to its south macro. A macro has about 120 signal nets
  (addresses 18, din 32, dout 64 and the selects), and a 90 um neck about 205
  usable vertical tracks by the count under Cuts between stripes, so its macro
  nets use under 60% of them. The necks carry these nets, and
  the stripes of copies 0 and 2 narrow under those macros and beside the necks
  by a 30 um channel. The placer spreads copies 0 and 2 over the box beyond
  the neck as well as their main stripe, since a copy confined to its main
  stripe uses only about 1.85 mm of each cut (run 009).
- Every input except the clocks and ``scan_in`` splits at its pin into one
  buffer (root) for each copy that reads it and one for the top-level cells
  that read it. The roots sit beside their pins, so that the pin nets stay
  short, and no cell after a pin serves two copies.
- The miss-port pins, 432 in all with port 0 northmost, are spread at 1.36 um
  over 588 um of the west edge, centred on copy 1's stripe. Their nets reach
  copies 0 and 2 across one cut each and stay out of the macro rows.
- The refill corridor is the gap between the west pair and the east macro of
  each row, 1,933.4 - 1,486.3 = 447.1 um. ``refill_in`` enters the north gap, where
  its first stage sits within 60 um of the pins. The second stage sits in the
  south gap, and the bus crosses the three stripes between them. The clock
  pins, the APB pins, the reset pins and ``irq`` share the north gap, and the
  scan pins the south gap.
- A 40 um strip along the west edge holds the miss-port roots and response
  voters, and one along the east edge holds the AXI voters. In the middle
  band the copy stripes begin 170 um east of the west strip. Each of the 432
  miss-port pins has a net across each cut, and with the copies' logic
  packed up to the strip their vote nets had already taken every vertical
  track there (run 033). Copy
  regions are exclusive. Repair and clock buffers are assigned to the group of
  the copy whose net they drive before each legalization, and top-level cells
  stay in the gaps, channels and strips.

With 30 um channels and necks bordered by 30 um channels, no flop of one copy
lies within 25 um of a flop of another (the specification's multiple-upset
rule).

Cuts between stripes
~~~~~~~~~~~~~~~~~~~~

Each cut between two stripes is the core width less the two edge strips
(80 um) and a neck with its channels (150 um), 2,446.3 um. It is crossed by
met2 and met4, the two vertical signal layers.

=============================================== ==============
tracks                                          count
=============================================== ==============
met2 at 0.46 um                                 5,318
met4 at 0.92 um                                 2,659
less the 22 met4 straps (11 pitches of 217.12   154
um, a vccd1 and a vssd1 strap in each), 4 met2
and 3 met4 tracks each
less the global-route adjustments (0.35 on      2,090
met2, 0.1 on met4)
usable                                          5,733
=============================================== ==============

Until commit 71e12a2 the straps stood at a 27.14 um pitch, and this count took
one strap a pitch where there are two: 4,896 usable tracks, not the 5,373
written here then. The wider pitch returns about 13 met2 and 11 met4 tracks in
every 100 um of width; on run 016's database it halved the global-route
overflow (runs/index.rst, run 020). Doubling the pitch again, to 217.12 um,
returns another 117 tracks on a cut and took the overflow of a placed
database from 12,476 to 11,135 (run 035).

Every voted bit crosses each cut three times (each copy's next value reaches
the other two), and so does each digest bit. The other nets that cross a cut are the refill bus (144), the miss-port,
AXI, APB, scan, test and reset nets, copy 1's macro nets in the neck, and the
nets that repair splits on their way across.

The own check ``cut_count`` counts, on a placed database, the nets whose pins
lie on both sides of each cut, against the usable tracks above, and fails at
70%. On run 010's placement (1,400 voted bits, pins spread over the whole west
edge) it counts 5,571 and 5,498 nets, 104% and 102%, so about 1,370 nets on a
cut are not vote nets, well above the 880 that this section estimated before.
Global routing of that placement overflowed by 116,743. Under 70% (3,761 nets)
leaves about 2,390 nets for the vote, about 800 voted bits a copy, unless
the other nets come down with the pins.

Power grid
~~~~~~~~~~

The grid uses met1 rails, met4 vertical straps (a vccd1 and a vssd1 strap,
1.6 um wide, in every 217.12 um) and met5 horizontal straps (1.6 um every
27.2 um). The met5 straps cross the
macros and join their met4 rings. Signals are routed on met1 to met4. The
static IR drop limit is 3% per rail (48 mV at 1.60 V), with 6 mW assumed per
macro.


Sizes and margins
-----------------

Voted bits
~~~~~~~~~~

The bits each copy sends to the other two set the routing between copies. They
are the width of the cross-copy bundle (``XCOPY_W`` in ``mmu_pkg``).

================================= ======== ====================================
item                              bits     basis
================================= ======== ====================================
walk cache                        174      4 entries of valid, port, ASID,
                                           VPN[19:10] and PPN (43 bits) and a
                                           2-bit victim pointer
walker                            36       state, PPN and flags of the last
                                           PTE. The walk's VPN, ASID, port and
                                           root are read from its owner's queue
                                           entry.
lookup pipeline                   33       kind, set and entry of stage 1 (14),
                                           the two capture enables of stage 2,
                                           and the digests of the four own
                                           words with the syndrome bit (17)
pending-miss queue                245      entry states, their marks of a
                                           past invalidation and walk control
                                           (21) and 4 entries of 56 bits
response buffers                  272      per port, the port register (35) and
                                           one held response (33). The kind is
                                           not stored (see below).
arbiter                           25       ready, last grant, the encoded slot
                                           grant (3), counts, kind and pop bits
scrubber                          72       interval counter, pointer, last
                                           reported set and its lock, state,
                                           the word of the next rewrite step
                                           (32) and its tag-clear flag
invalidation unit                 45       including the 16-bit filter
initialization                    1        done. The addresses are counted in
                                           the scrubber's interval counter.
register file                     89       registers, handshake and the request
                                           synchronizer's output
APB bridge                        6        ``pclk`` state
reset synchronizers               2        core and APB outputs
total                             1,000
================================= ======== ====================================

Two responses per port are the fewest that keep the full lookup rate. With a
hit answered at once, a credit returns seven cycles after the grant that took
it, and round-robin over four busy ports grants each port every fourth cycle.
Two credits give each port two grants in seven cycles. One would give 4 lookups
in 7 cycles.

The total is at the ceiling of 1,000 set after the first full pass, and
above the roughly 800 that the cut count leaves for the vote (see Cuts between
stripes). The RTL frozen before that pass had 1,400. Most of the difference
was in the raw-word voter (132 bits), in voted request-stage fields that drive
no macro write (172) and in the parities and write flags of the clock-gated
words (60), which went with the gates.

A buffered response keeps no kind field. A translation always has R or X set,
because every other leaf ends its walk with a fault, so a response with both
clear is a fault or an invalidation answer, and its PPN[1:0] says which (01
page fault, 10 access fault, 00 invalidation). The copy expands the response
to the pins' layout at its output voter, where such a response shows zero in
bits 29:0. The walk cache is set to 4 entries, the lower bound of the accepted
range of 4 to 16. Each entry costs 43 voted bits a copy, and a fifth would
take the count over its ceiling.

Cells
~~~~~

Synthesis of the current RTL (commit ed24e43), without wires, gives these
cells. The netlist of commit 4b2510a, with clock-gated held words, had
36,919 cells and 0.360 mm2, and the same synthesis of the RTL frozen before
the first full pass 40,852 cells and 0.402 mm2.

============================================ =========== ============
item (three copies and top)                  cells       area (mm2)
============================================ =========== ============
flops (417 of them without reset)            5,343       0.131
MAJ3 voter cells                             3,164       0.032
XOR and XNOR, 2 and 3 inputs (voter flags,   7,359       0.066
SEC-DED, digests, compares)
clock gates                                  6           0.000
other logic and buffers                      18,537      0.114
SRAM macros                                  6           (1.707)
total                                        34,415      0.343
============================================ =========== ============

This is about 2% below the requirements' estimate of about 35,000 instances.
Run 001 placed an earlier netlist of 65,071 cells with eight walk-cache
entries and four responses per port.

Timing budgets at ss
~~~~~~~~~~~~~~~~~~~~

At ss, 1.60 V, 100 C and 12.0 ns, with 0.36 ns of setup uncertainty. Cell
figures come from the ss Liberty. A scan flop with reset has 0.69 to 0.83 ns of
clock-to-Q at 14 fF, and a MAJ3_1 falls in 0.77 to 0.95 ns at 4 to 13 fF. The
voter figure of 0.8 ns therefore assumes short voter loads or a stronger MAJ3,
and at the MAJ3_1's worst figure every slack below that crosses a voter falls
by 0.15 ns. SRAM figures come from its typical view with a 10% derate and are
estimates, since the macro has no ss view.

======================== ====================================================== ======
path                     budget (ns)                                            slack
======================== ====================================================== ======
state vote               clock-to-Q 0.75, next-state logic 5.0, wire to the     2.34
                         other copies 1.5, voter 0.8, setup 0.45, uncertainty
                         0.36, skew and clock OCV between copies 0.4, 5% data
                         OCV 0.4
chunk flags              as the state vote up to the voter inputs, then flag    1.64
                         XOR 0.3, 8-bit OR 0.9 in place of the voter
stage-3 match and        inside the 5.0 above: syndrome 2.2 in parallel with    2.0
update                   compare and way select 1.2, queue update 0.8
SRAM read (estimate)     falling edge 6.0, dout 0.58 at the 27.6 fF limit,      3.91
                         buffer 0.3, wire to the own capture 0.5, setup 0.45,
                         uncertainty 0.36, skew and OCV 0.4
digest and report        clock-to-Q 0.75, parity of 8 bits 0.9, wire to the     1.24
                         other copies 2.0, compare and syndrome OR 1.2,
                         scrubber next state 0.8, wire 2.0, voter 0.8, chunk
                         flags 0.7, setup, uncertainty and OCV 1.61
scrub word vote          clock-to-Q 0.75, word select 0.6, wire to the other    3.64
                         copies 2.0, voter 0.8, SEC-DED correction 3.0
                         (syndrome 2.2, position decode and flip 0.8), setup
                         0.45, uncertainty 0.36, skew and OCV 0.4
scrub step flags         clock-to-Q 0.75, 32-bit compare 1.5, copy order and    7.79
                         ``err_hit`` OR 0.4, wire 0.35, setup 0.45,
                         uncertainty 0.36, skew and OCV 0.4
SRAM address (estimate)  clock-to-Q 0.75, address multiplexer 1.0, wire and     9.2
                         buffer 0.6, address setup 0.11, uncertainty 0.36
miss request in          input delay 5.4, input buffer 0.3, wire to the far     1.49
                         stripe (1.2 mm) 1.2, accept multiplexer 0.3, wire to
                         the other copies 1.5, voter 0.8, setup 0.45,
                         uncertainty 0.36, OCV 0.2
miss response out        clock-to-Q 0.75, wire to the west strip 1.2, voter     3.04
                         0.8, output buffer 0.3, output delay 5.4,
                         uncertainty 0.36, OCV 0.15
AXI read data in         input delay 4.2, buffer 0.3, wire 1.2, walker logic    1.39
                         1.5, wire to the other copies 1.5, voter 0.8, setup
                         0.45, uncertainty 0.36, OCV 0.3
AXI request out          clock-to-Q 0.75, wire 1.2, voter 0.8, buffer 0.3,      4.24
                         output delay 4.2, uncertainty 0.36, OCV 0.15
refill in                input delay 6.6, buffer 0.3, first stage within        3.89
                         0.5 mm 0.4, setup 0.45, uncertainty 0.36
refill across            clock-to-Q 0.75, 1.4 mm buffered 1.4, setup 0.45,      9.04
                         uncertainty 0.36
refill out               clock-to-Q 0.75, second stage within 0.5 mm of the     3.59
                         pins 0.4, buffer 0.3, output delay 6.6, uncertainty
                         0.36
APB in (20 ns)           input delay 8.0, buffer 0.3, wire 1.2, bridge logic    6.09
                         1.0, wire to the other copies 1.5, voter 0.8, setup
                         0.45, uncertainty 0.36, OCV 0.3
APB to held transfer     input delay 8.0, buffer 0.3, wire 1.2, enable           9.39
(20 ns)                  multiplexer 0.3, setup 0.45, uncertainty 0.36
held transfer to         clock-to-Q 0.75, wire to the own copy 1.2, hold        8.94
capture (12 ns bound)    multiplexer 0.3, setup 0.45, uncertainty 0.36
APB out (20 ns)          clock-to-Q 0.75, wire 1.2, voter 0.8, buffer 0.3,      8.59
                         output delay 8.0, uncertainty 0.36
======================== ====================================================== ======

Every path that ends at a counted voter also ends at its chunk flags, 0.7 ns
later than at the voter output. On the port inputs this leaves 0.79 ns for the
miss request and 0.69 ns for the AXI read data, which makes those flag ends
the tightest paths of the budget, with the digest report, which crosses the
cuts twice in one cycle. The SRAM read rests on the typical view and now ends
in its own copy. Its capture takes dout at the rising edge at which the model
drives dout unknown one time unit later. The Liberty has no arc from that edge,
so static timing does not check this hold, and the capture flops must not be
clocked later than the macro. The clock balance delays each macro's clock pins
until they are 0.30 ns later than the latest flop that takes its dout, at ss on
the placement estimate, and the own check ``capture_clock`` measures the margin
at each corner on the routed database's extraction. The SRAM address and mask pins allow 0.04 ns of transition,
which no cell meets at ss. They are listed as macro pins in the signoff
configuration with a run-time copy of the Liberty.

Hold is checked at ff. The shortest vote paths run from a copy's current value
through its hold multiplexer to another copy's voter, and their margin is
mostly the skew between the copies' branches, which we hold under 0.15 ns at ff
to keep hold buffers under 6% of cell area.

Placement repairs to a 1.0 ns transition and adds 60 ps of hold margin at both
corners, while the signed-off limits stay at the specification's 1.5 ns and
40 ps, so that a late change has room. The refill flops and the clock tree are
placed once and not moved afterwards.


Registers
---------

The register map is the one in the interface note (*Suhail-MMU interface*,
APB3 register block). The registers are 16 bits wide and live in the core
domain as copy state, voted like the rest, and every access crosses through
the bridges above.


Protocol models
---------------

The ordering and replay rules of the queue, the walks, fills and
invalidations are the main job of this block, so two Murphi models check
them. ``make model`` runs them outside CI with rumur, and every run must end
within five minutes.

- ``model/miss_messages.m`` has the units as message handlers that step
  independently (front end, stage 3, queue, walker with walk cache, fill,
  invalidation unit and sweep, memory, page tables and cores). A message that a
  unit does not expect in its state is an error. The lookup pipeline is an
  in-order channel of depth 2. Reads sampled by the memory reach the walker
  later, so an invalidation can fall between them.
- ``model/lookup_pipeline.m`` steps the lookup pipeline one clock cycle per
  rule. It holds stages 1 to 3 with their captured words, the registered slot
  and ``req_ready``, the queue, the walker hand-off, the fill, the invalidation
  unit, the scrubber and one TLB set of 2 ways.

Both check that every request is answered exactly once (a response to a tag
with nothing outstanding is an error), that every translation was valid at some
time after acceptance or was cached before it and not removed by a completed
invalidation, that no request accepted after an invalidation's response gets a
translation from before it, and that the invalidation's own response comes
with its entries gone. Software may give the cores' address space a new root
table and then invalidate; a request accepted before that invalidation's
response may walk the retired tables, and its walk must leave no TLB or
walk-cache entry behind it. They also check that a page has one walk owner at a
time, and that every request can still be answered from every reachable state
(at two requests in the message model). The pipeline model checks in addition
that a page is held in one way at most and that a scrub rewrite never restores
a word written after its read.

Runs
~~~~

Every run has 2 queue entries, one walk at a time and three page-table versions
a page (no mapping, then two mappings), and all but the two answer runs have
one change of the root table, which keeps the retired tables for walks that
still use them. The pipeline runs hold one set of 2
ways, and the message runs one set a page.

.. list-table::
   :header-rows: 1
   :widths: 18 46 12 12 8

   * - run
     - size
     - states
     - rules fired
     - time (s)
   * - ``pipeline``
     - 2 ports, 2 pages, scrubber
     - 1,496,886
     - 3,584,810
     - 17
   * - ``pipeline_ways``
     - 2 ports, 3 pages so that fills evict, no scrubber
     - 5,034,122
     - 11,788,788
     - 67
   * - ``pipeline_queue``
     - 3 ports, 2 pages, every port invalidates, no scrubber
     - 7,815,408
     - 18,383,394
     - 117
   * - ``pipeline_answer``
     - as ``pipeline_queue``, with the hold on a full queue and waiters
       answered from the walk result
     - 7,916,097
     - 18,984,087
     - 114
   * - ``messages``
     - 3 requests, 2 pages in one 4 MiB region, level-1 entry a pointer or a
       megapage, without the answer property
     - 26,153,324
     - 82,731,764
     - 116
   * - ``messages_live``
     - 2 requests, with the answer property
     - 2,064,550
     - 5,472,261
     - 22
   * - ``messages_answer``
     - as ``messages``, with the hold on a full queue and waiters answered
       from the walk result
     - 28,351,013
     - 92,459,565
     - 129

Times are wall-clock with 4 threads while the machine carried other jobs. The
two answer runs leave the root change out to stay within the limit (with it
they took 160 s and 159 s). At three requests the
message model cannot prove within five minutes that every request stays
answerable, so that property runs at two requests.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Ports have one request outstanding each, and the message model has three
  requests in all. Four ports with four tags each, response buffers and their
  credits, and one response per port per cycle are not modelled.
- The pipeline model has one set, no walk cache, no megapage, no sweep and one
  memory read per walk. The message model has one set per page and one
  walk-cache entry, and covers those without cycle timing.
- Votes, upsets, SEC-DED and the error counts are not modelled. A scrub visit
  is a read, a vote that may disagree, and a rewrite of the words read.
- The scrubber and fills that evict are not run together. ASIDs, global
  entries, invalidation by ASID and a second 4 MiB region are not modelled, so
  the filter's rebuild from the pieces a sweep keeps is not checked.
- Misses held for the next walk, and lookups retried after a code error, are
  not modelled.
- The models match misses on the page alone. Since translations became private
  to a port, their rule that a page sits in one way at most stands for the
  entries of one port, and the port match is left to the testbench. The models
  were not changed or run again for it.
- In the models, waiters of a marked owner replay when the invalidation
  passes stage 3 rather than at the walk's end, and an owner whose fill has
  begun keeps matching when it is marked.
- One root table serves every page, and it changes at most once, after every
  page is mapped. In the message model the root change and a change of the
  level-1 pointer do not fall in one run.
- Resets, initialization and the APB block are left to the testbench.

Decisions
~~~~~~~~~

The models settled these rules, each checked by a run above:

- Admission by queue credit. With a hold on a full queue, a held miss keeps
  words read before a fill that ends during the hold, starts a second walk and
  fills the page into the other way. Making the held miss replay instead
  deadlocks, because replays hold every entry while a new miss ahead of them
  holds stage 3. Admitting a translation only when an entry is free for it
  removes the hold and both faults.
- A miss that meets its owner's end takes that end's outcome. The RTL meets
  this by ending a walk with an operation in stage 3.
- Fills wait for an invalidation in stages 1 to 3 or with its clear pending.
- Invalidation clears, like fills, wait for an open scrub visit of their set.
- The walker writes no walk-cache entry for an overtaken walk, and a level-1
  read that returns after an invalidation counts as overtaken.
- Every request queued when an invalidation reaches stage 3 keeps a mark, and
  a walk for a marked owner is overtaken from its start. Marking only the walk
  in progress lets a waiter or held miss that replays after the response walk
  the retired tables, cache their level-1 pointer and fill their leaf.
- The megapage filter is cleared at the start of a sweep, not at its end.
- Stopping an overtaken walk's matching, or holding the invalidation's response
  until that walk answers, is each enough for the ordering checks. We keep
  both. The first keeps later misses off a walk whose result predates the
  invalidation, and the second keeps the promise of the interface note that
  walks in progress have answered.
- Waiters answered from the walk result, with the hold on a full queue kept,
  is the checked alternative (``pipeline_answer``, ``messages_answer``). It
  keeps hits at full rate while misses are outstanding, but it needs two more
  rules. The fill release must not need a pipeline slot, and a filled owner
  must stop matching before a later invalidation reaches stage 3.

Counterexamples
~~~~~~~~~~~~~~~

``make model-broken`` builds each model with one rule broken by a constant and
expects the failure below. One thread keeps the search breadth-first, so each
trace is a shortest one. The last column names the testbench run that each
trace calls for.

.. list-table::
   :header-rows: 1
   :widths: 20 30 10 40

   * - broken rule (run)
     - check that fails
     - steps
     - testbench run
   * - match in cycle 1 (``match_in_cycle_1``)
     - one walk owner per page
     - 8 (6 cycles)
     - two ports miss one page in consecutive cycles, one walk expected
   * - fill writes apart (``fill_split``)
     - invalidation answered with an old entry in place
     - 16 (12 cycles)
     - an invalidation by VA reads the set between the two writes of a fill of
       its page
   * - fill writes apart, no invalidations (``tag_after_lookup``)
     - hit on a translation word of another page
     - 31 (24 cycles)
     - a lookup of the victim page in the slot between the two fill writes
   * - fills ignore the scrubber (``fill_during_scrub``)
     - scrub rewrite restores a word written after its read
     - 14 (11 cycles)
     - a fill lands between a scrub read of its set and the rewrite of a
       corrupted word
   * - clears ignore the scrubber (``clear_during_scrub``)
     - scrub rewrite restores a word written after its read
     - 19 (15 cycles)
     - an invalidation by VA clears a set between its scrub read and rewrite
   * - fills ignore an invalidation (``fill_during_clear``)
     - fill writing under an invalidation
     - 12 (9 cycles)
     - a walk result arrives while an invalidation by VA of its page is in
       stages 1 to 3
   * - hold on a full queue, replay after a fill (``hold_with_replay``)
     - a page is held in one way at most
     - 21 (17 cycles)
     - three ports miss one page with the queue full, the walk fills during
       the hold
   * - no same-cycle end (``orphan_waiter``)
     - waiters wait on a live owner
     - 10 (8 cycles)
     - a second miss on a page reaches stage 3 next to the end of its walk
       with a page fault
   * - faults keep waiters (``fault_keeps_waiters``)
     - waiters wait on a live owner
     - 8
     - an AXI error on a walk with a waiter, and two cores on one unmapped
       page
   * - overtaken walk matches, response does not wait
       (``overtaken_walk_matches``)
     - page fault from before a completed invalidation
     - 12
     - a core maps a page and invalidates it during a walk of that page, then
       misses on it again
   * - no megapage filter (``megapage_one_set``)
     - invalidation answered with an old entry in place
     - 12
     - a megapage piece cached for one page, a change of the megapage, and an
       invalidation by VA of another page in it
   * - filter cleared at the end of a sweep (``filter_cleared_at_end``)
     - a megapage piece is marked in the filter or not yet swept
     - 11
     - a megapage piece filled into a swept set during an invalidation of all,
       then a change of the megapage and an invalidation by VA of its other
       page
   * - overtaken walk caches its pointer (``stale_pointer_cached``)
     - walk-cache pointer from before a completed invalidation
     - 11
     - a level-1 pointer changes while a walk's level-1 read is in flight,
       followed by an invalidation by VA and another miss on the page
   * - hold, waiters answered, release through the pipeline
       (``release_in_pipeline``)
     - deadlock
     - 12
     - needs the hold, so it becomes a run only if the alternative is chosen
   * - hold, held miss replays (``replay_held_miss``)
     - deadlock
     - 17
     - three misses on one page and a new miss from the answered core while
       the walk fills
   * - hold, waiters answered, owner outlives an invalidation
       (``filled_owner_outlives_fence``)
     - translation from before a completed invalidation
     - 14
     - needs the alternative, as above
   * - only the walk in progress overtaken, pointer
       (``queued_miss_caches_pointer``)
     - walk-cache pointer from before a completed invalidation
     - 11
     - ``inval_walk``: a miss queued with the old root, a root change and an
       invalidation in stage 3, then the queued walk starts after the
       response
   * - only the walk owner overtaken, fill (``queued_miss_fills``)
     - translation from before a completed invalidation
     - 21 (14 cycles)
     - ``inval_walk``: a miss held behind a walk with the old root, a root
       change and an invalidation that overtakes the walk, then a new
       request after the response


Open points
-----------

- The RTL of commit 116c224 has 1,000 voted bits a copy. Run 076 built it
  to GDS: the stripe cuts carry 71.0% and 70.0% of their usable tracks by
  this specification's count, against 70%, and the global route overflows by
  3,277 after the tree, which the detailed route resolves.
- The macro clock pins of copy 1 arrive 2 ps at ss before its latest
  capture flop in run 076 (own check ``capture_clock``): the balance's
  0.30 ns margin on the placement estimate was not enough where the
  extraction clocks the capture flops 0.61 ns later than the estimate.
- The outline was sized at cb6fb20 for a larger netlist; the current one
  starts at 44.87% utilization in it, against 46% +-1 (run 076).
