Suhail-MMU interface
====================

Suhail-MMU answers second-level TLB misses from four cores over Sv32 page
tables. It holds a 512-entry, 2-way TLB and a walk cache of level-1 pointers,
walks page tables in L2 memory through one AXI4 read master, and has an APB3
register block. Internally it is three lockstep copies with majority voting,
which is invisible at the ports except through the error counters.

This note gives what is seen at the ports and registers, fully enough to
verify from. Internal structure is in the specification.

Clocks and resets
-----------------

============ ====== ==========================================================
port         dir    description
============ ====== ==========================================================
``clk``      in     core clock, 12.0 ns; every port below except APB and the
                    test ports is sampled and driven on its rising edge
``rst_n``    in     core reset, active low, asserted asynchronously
``pclk``     in     APB clock, 20.0 ns or slower, asynchronous to
                    ``clk``, and it may be stopped between transfers
``presetn``  in     APB reset, active low, asserted asynchronously
============ ====== ==========================================================

Both resets are released synchronously inside the block, two edges of their
own clock after the pin rises.

Miss ports
----------

There are four identical ports, ``miss0`` to ``miss3``. Each has a request
channel and a response channel with valid/ready handshakes. A transfer takes
place on a rising edge of ``clk`` where valid and ready are both high. Valid
must not wait for ready. Once valid is high at an edge, valid and the payload
stay unchanged until the transfer.

=========================== ====== ========================================
port (P = 0..3)             dir    description
=========================== ====== ========================================
``missP_req_valid``         in     request offered
``missP_req_ready``         out    request taken this cycle
``missP_req_data[63:0]``    in     request, layout below
``missP_resp_valid``        out    response offered
``missP_resp_ready``        in     response taken this cycle
``missP_resp_data[39:0]``   out    response, layout below
=========================== ====== ========================================

Request layout:

========= ============ ======================================================
bits      field        meaning
========= ============ ======================================================
19:0      ``vpn``      virtual page number (VA[31:12])
27:20     ``asid``     address space identifier (the cores implement eight
                       ASID bits)
28        reserved     ignored
50:29     ``root``     root page-table PPN, from satp
54:51     ``tag``      request tag, echoed in the response
56:55     ``kind``     0 translate, 1 invalidate by VA, 2 invalidate by ASID,
                       3 invalidate all
63:57     reserved     ignored
========= ============ ======================================================

Response layout:

========= ================ ====================================================
bits      field            meaning
========= ================ ====================================================
21:0      ``ppn``          physical page number of the 4 KiB page (for a
                           megapage, PTE.PPN[1] with VPN[9:0] below it)
22        ``r``            PTE.R
23        ``w``            PTE.W
24        ``x``            PTE.X
25        ``u``            PTE.U
26        ``g``            G of the leaf PTE (a G bit in a level-1 pointer is
                           ignored)
27        ``a``            PTE.A (always 1 in a translation)
28        ``d``            PTE.D
29        ``mega``         the leaf was a level-1 PTE (4 MiB megapage)
30        ``page_fault``   the walk found no valid leaf
31        ``access_fault`` an AXI read of the walk returned an error
35:32     ``tag``          the request's tag
36        ``inval``        the response answers an invalidation
39:37     reserved         zero
========= ================ ====================================================

In a fault response, and in the response to an invalidation, bits 29:0 are
zero. A response carries at most one of ``page_fault``, ``access_fault`` and
``inval``.

Translation
~~~~~~~~~~~

A translate request is answered once, with the leaf of a two-level Sv32 walk
from ``root``. PTE addresses are 34 bits, ``{root, VPN[19:10], 2'b00}`` at
level 1 and ``{PTE.PPN, VPN[9:0], 2'b00}`` at level 0. The walk ends with a
page fault on a PTE with V clear, or with W set and R clear, on a level-0 PTE
that is not a leaf, on a level-1 leaf with PPN[0] not zero (a misaligned
megapage), and on a leaf with A clear. An AXI response other than OKAY or
EXOKAY ends it with an access fault. The MMU checks no permission and never
writes a PTE. U, X, W, R, G and D are returned for the core to check.

Valid leaves are cached in the TLB and valid level-1 pointers in the walk
cache. Faults are never cached. Every cached entry belongs to the port that
asked for it, global entries too, and a request uses only its own port's
entries. Cores may therefore use one ASID for different address spaces, as
hart-local ASIDs allow. The set index does not include the port, so the
entries of several ports for one page share the two ways of their set. The
walk cache is keyed by port, ASID and VPN[19:10], not by ``root``, so software
that gives an ASID a new root table invalidates by that ASID first, as Sv32
requires. Every translation returned is the content of
the page tables at some time after the request was accepted, or an entry
cached before that which no completed invalidation has removed (see Ordering).

A port may have up to two requests outstanding, counting those whose
responses it has not yet taken. Responses to one port can return in any
order. The tag identifies them. Requests from one port to the
same page are answered once each. While the first of them walks, the others
wait for that walk and are answered from its result. A request never waits on
another port's walk, so each port walks a page for itself.

Invalidation
~~~~~~~~~~~~

============= ================================================================
kind          entries removed
============= ================================================================
1, by VA      every TLB entry for ``vpn`` of ``asid`` or marked global,
              every cached piece of a megapage that maps ``vpn`` (of ``asid``
              or global), and walk-cache entries for VPN[19:10] of any ASID
2, by ASID    TLB and walk-cache entries of ``asid``, global entries kept
3, all        every TLB and walk-cache entry
============= ================================================================

An invalidation removes these entries for every port, whichever port sent
it. ``root`` is ignored, and ``vpn`` too for kinds 2 and 3. The response has
``inval`` set and the request's tag. It is sent after the entries are
removed, and after every walk that was in progress when the invalidation was
accepted has answered its requests. A request accepted after
``missP_resp_valid`` first rises with that response never returns a translation cached or walked before the invalidation.

An invalidation by ASID or all, and one by VA whose VPN[19:16] region may
hold a cached megapage piece, visits all 256 sets and is answered within 300
cycles of acceptance at the reset scrub rate when no walk is in progress. An
invalidation by VA elsewhere is answered 9 cycles after acceptance when no walk
is in progress, or up to 6 cycles later when a scrub visit starts during it.

Timing and throughput
~~~~~~~~~~~~~~~~~~~~~

``missP_req_ready`` is registered and high on at most one port in a cycle,
rotating round-robin among ports with a valid request, so one request is
accepted per cycle at most. A request is taken within four edges of the
first edge that samples its valid, unless engine operations take those slots
or an admission rule of the specification holds the port.

A hit with no contention is answered 4 cycles after acceptance:
``missP_resp_valid`` is high in the fourth cycle after the accepting edge.
The limit is 5.

With all four ports busy on resident translations and every response taken
at once, the block accepts one request per cycle less the cycles taken by
scrub rewrites, fills and invalidation sweeps. At the reset scrub rate this is
at least 990 lookups in 1,000 cycles.

Each port buffers two responses. Holding ``missP_resp_ready`` low stops the
grants to that port once its responses and requests in flight fill the
buffer. The other ports go on, unless the pending-miss queue or the walker
is waiting on the held port.

Ordering
~~~~~~~~

Where requests meet on one address or resource, the outcome is:

- One port twice on one page that misses: one walk, each request answered
  once from its result. The order of the responses is free.
- Two ports on one page that misses: one walk for each port, in either order.
- A miss accepted while a fill of that page is being written: it either hits
  the new entry or waits for the walk and receives its result.
- A translation accepted before an invalidation's response may see the entry
  as before or after the invalidation. The order is free.
- An invalidation accepted while a walk is in progress: the walk answers its
  own requester with its result, which is not cached. Requests that were
  waiting on that walk, or that arrive later, walk again.
- A page fault or access fault answers the walk's requester and every request
  waiting on that walk with the same fault.
- A scrub rewrite of a set and a fill of the same set: the fill waits until
  the rewrite is done, and neither is lost.
- The page tables changed without an invalidation: a translation may come
  from the old or the new PTE.

AXI4 read master
----------------

====================== ====== ================================================
port                   dir    description
====================== ====== ================================================
``m_axi_arvalid``      out    address valid
``m_axi_arready``      in     address taken
``m_axi_araddr[33:0]`` out    PTE address, 4-byte aligned
``m_axi_rvalid``       in     read data valid
``m_axi_rready``       out    read data taken
``m_axi_rdata[31:0]``  in     PTE
``m_axi_rresp[1:0]``   in     response, OKAY 0, EXOKAY 1, SLVERR 2, DECERR 3
====================== ====== ================================================

Every read is a single 32-bit beat with the AXI4 defaults for the ports left
out (ARLEN 0, ARSIZE 4 bytes, ARBURST INCR, one ID, no RLAST). At most one
read is outstanding. ``m_axi_rready`` is high whenever the core domain is out
of reset.
A read is never abandoned once its address is sent.

Refill pass-through
-------------------

======================= ====== ==============================================
port                    dir    description
======================= ====== ==============================================
``refill_in[143:0]``    in     refill bus from the memory controller
``refill_out[143:0]``   out    ``refill_in`` delayed by exactly two ``clk``
                               cycles
======================= ====== ==============================================

The pass-through has no reset and is not affected by either reset.

APB3 register block
-------------------

======================= ====== ==============================================
port                    dir    description
======================= ====== ==============================================
``apb_psel``            in     select
``apb_penable``         in     access phase
``apb_pwrite``          in     write
``apb_paddr[11:0]``     in     byte address, bits 1:0 ignored
``apb_pwdata[31:0]``    in     write data
``apb_prdata[31:0]``    out    read data, valid while ``apb_pready`` is high
``apb_pready``          out    transfer ends
``apb_pslverr``         out    transfer failed
``irq``                 out    interrupt, level, ``clk`` domain
======================= ====== ==============================================

Registers live in the core clock domain, so every access waits for a
handshake across the two clocks. A register access takes 6 to 8 ``pclk``
cycles in its access phase at the nominal clocks, and a transfer answered with
an error takes 2, or 3 when it directly follows a register access. The master must hold the address, data and
controls stable until ``apb_pready``.

======= ==================== ====== ======== ==================================
offset  register             access reset    description
======= ==================== ====== ======== ==================================
0x000   ``SCRUB_INTERVAL``   RW     1024     bits 15:0, cycles between scrub
                                             visits; a write below 64 stores 64
0x004   ``ERR_COUNT0``       RW1C   0        bits 15:0, copy 0's error count
0x008   ``ERR_COUNT1``       RW1C   0        bits 15:0, copy 1's error count
0x00C   ``ERR_COUNT2``       RW1C   0        bits 15:0, copy 2's error count
0x010   ``IRQ_STATUS``       RW1C   0        bit k set when an error of
                                             copy k is counted
0x014   ``IRQ_ENABLE``       RW     0        bit k enables ``IRQ_STATUS`` bit k
======= ==================== ====== ======== ==================================

Unused bits read as zero. A write of any value with bit 0 set to an
``ERR_COUNTk`` clears it. Counters saturate at 0xFFFF. ``irq`` is high while
any enabled status bit is set. An access to another offset ends with
``apb_pslverr`` high and no effect, and reads zero.

An error is counted once for each cycle in which a copy's state disagrees with
the majority, and once for each SRAM word in which a copy disagrees when the
scrubber checks it. A cycle in which a read meets an SRAM word that differs
between copies is left out, since that word is counted when it is checked. One upset flip-flop or one upset SRAM word therefore adds
exactly one to its copy's count (an upset flop that is overwritten in the same
cycle is never seen). The count rises two cycles after the disagreement.

Resets
------

``rst_n`` alone resets the core domain: the TLB and walk cache are emptied,
every request in flight is dropped without a response, and the registers
return to their reset values. While ``rst_n`` is low, and in functional use
until the 516th ``clk`` edge after ``rst_n`` rises, at which a request can
first be taken (the 517th if the release synchronizer resolves a cycle late),
while every TLB word is written, every ``missP_req_ready``
and ``missP_resp_valid`` and ``m_axi_arvalid`` is low. ``m_axi_rready`` is low
while ``rst_n`` is low and rises with the internal release, by the fourth edge
after ``rst_n`` rises, so that a read left over from before the reset is
drained and ignored during initialization. The L2 must answer such a read
within 500 cycles of ``rst_n`` rising. An APB transfer while the core domain is in reset or
initializing ends at once with ``apb_pslverr`` and has no effect.

``presetn`` alone resets the APB side. While it is low ``apb_pready``,
``apb_pslverr`` and ``apb_prdata`` are low and no transfer is taken. The core
domain runs on. A write in progress at the reset either takes effect with the
address and data of its transfer or has no effect, whatever the master does
with its outputs during the reset.

The first request after ``rst_n`` misses, whatever the TLB's power-up
contents.

Test ports
----------

==================== ====== ==================================================
port                 dir    description
==================== ====== ==================================================
``scan_en``          in     shift enable
``test_mode``        in     scan test mode: resets come from the pins
``scan_in[16:0]``    in     chain inputs
``scan_out[16:0]``   out    chain outputs
==================== ====== ==================================================

In functional use ``scan_en`` and ``test_mode`` are held low. ``scan_out`` is
then undefined. With ``test_mode`` high and ``scan_en`` low (scan capture) the
block works as in functional use, except that ``rst_n`` and ``presetn`` act
directly, without the two-edge release.
