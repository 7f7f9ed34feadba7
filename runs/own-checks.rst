Own checks on bad inputs
========================

The project's own checks (``make checks``, ``make scan-shift``,
``make reset-sim`` and the chain items of ``make check-floorplan``) were each
run once on a doctored input, to see them fail. The inputs were scratch copies
of the placed database of run 005 and of the synthesized netlist, edited by
hand or by a few lines of OpenROAD Tcl. None of them is kept as a test.

Layout and netlist checks
-------------------------

========================= ============================================ ==========================================
check                     bad input                                    result
========================= ============================================ ==========================================
copy_separation           a copy-0 flop moved next to a copy-1 flop    ``FAIL 0.00um 25um`` (12 pairs)
copy_regions              a copy-1 flop put in copy 0's group          ``FAIL 240 0``
shared_logic              a copy-1 flop fed from a copy-0 net that     ``FAIL 1 0``
                          is not a cross-copy net
shared_logic              netlist with u_copy1 an instance of          ``FAIL 1 0``
                          mmu_copy_0
shared_logic              placed database of the first full pass,      ``FAIL 4 0`` (input buffers on
                          whose flow still buffered ``rst_n``,         ``presetn``, ``rst_n`` and ``test_mode``
                          ``presetn``, ``test_mode`` and ``scan_en``   feed all three copies, and a repair
                          at their pins                                buffer on ``scan_en`` feeds two)
outline                   die changed to 1.40:1                        ``FAIL util=46.02%,core=1.5001,die=1.4000``
hold_buffers              4,000 extra hold buffers                     ``FAIL 6.68% 6%``
clock_skew                placed database with ideal clocks            ``FAIL ideal 0.25ns``
voted_bits                netlist missing                              ``FAIL error 1250``
capture_clock             run 075's clock tree database with every     ``FAIL -0.971ns 0ns`` (copy 2 at ss,
                          macro clock pin moved in front of its delay  copy 0 at ff -0.124 ns); the database as
                          cells (runs/scripts/bypass_macro_delays.tcl) built passes with ``+0.045ns``, worst at
                          and ``CHECKS_SPEF=estimate``                 ff
any                       a check stopped by its time-out              ``FAIL exit-124 -``
check-floorplan chains    placed database of run 006, not stitched     ``FAIL scan_chains: 0 of 17 scan outputs
                                                                       end a chain``
========================= ============================================ ==========================================

The control-port rule of shared_logic (no top-level cell on a clock, reset
or test control may feed two copies) was judged on a real database rather
than a doctored one: it fails on the placement of the first full pass (run
009) and passes on the same netlist placed with the split control inputs.

On the placed database of run 005, before the flow marked its top-level
cells, copy_regions failed for real (239 output voters and their buffers had
been pulled into copy 0's and copy 1's fences). The flow now marks the
synthesized top-level cells, so that new cells that they drive stay at the top
level too.

Scan shift simulation
---------------------

On a netlist stitched from a copy of run 005's placement, the simulation
passed with 17 chains (438 flops in each ``clk`` chain of a copy, 28 in each
``pclk`` chain, 144 in each refill chain) in about 50 s. It failed as follows:

- one SCD tied low: ``SCAN SHIFT FAIL: chain 1 breaks after u_copy0/u_engine.g_port[2].u_resp.held_q[28]``;
- one SCE tied low: ``chain  8: length  438, 65 of 65 bits wrong``;
- a chain length set one too long by hand: ``chain  4: length   29, 235 of 474 bits wrong``;
- a missing netlist, tool or model each gave its own ``SCAN SHIFT FAIL`` line.

Four-state reset simulation
---------------------------

On the synthesized netlist of commit 7664bc3 the run failed honestly: the
register file's read data has no reset, so in four-state simulation its voted
value stays unknown, and the error counts that watch it became unknown
(``ERR_COUNT0 read is unknown``). Review row 27 and commit e58c3b6 took that
voter out of the counts. With a reset tied off in one flop of copy 0
(``init_address[0]``), the run failed with 513 unknown control-output
samples, and with the same flop tied off in all copies, with 5,609. A missing
netlist and a forced time-out each failed with their own message.

Floorplan check and the pending list
------------------------------------

The floorplan check (``make check-floorplan``, in CI) holds the starting
utilization to 46% +-1, the own target ``outline``. The RTL of ed24e43 starts
at 44.84% in the outline frozen at cb6fb20, and signoff/pending lists that
miss, so the check now reports it as open, as sign-off does with a listed
item, and CI can pass. Only the utilization check names a key. On the
global placement of a CI run of commit dfcec8f:

- with signoff/pending as committed: ``OPEN  utilization: 44.84% ...``,
  ``979 checks, 0 failed, 1 open``, exit 0;
- with a copy of signoff/pending without the ``outline`` row
  (``PENDING_FILE``): ``FAIL  utilization: 44.84% ...``, exit 2;
- with ``PENDING_FILE`` naming a missing file: ``cannot read``, exit 2.
