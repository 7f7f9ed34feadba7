Runs
====

One row per run that decided something. Slack is at ss_100C_1v60 with 5%
OCV and 0.36 ns setup uncertainty, ideal clocks before the clock tree. Area is
standard-cell area without macros, taps or fill: the synthesized netlist's
for runs 001 to 005, and the placed cells' from run 006 on, which adds the
scan flops' size and the repair buffers. Run 008's slack is after the clock
tree, with propagated clocks, as is run 010's, and run 009's is sign-off's on
its final database, as are runs 028's and 040's (hold at ff). Runs 019,
023, 024, 027, 029, 037, 045, 047 and 052 give it after the tree in the flow's view
(run 041 before the tree's repair), runs 030 and 031 on
global-route parasitics, and run 025 the base's before the ECO's repair, with the flight
SDC on extracted parasitics. The DRC column counts the detailed router's own
violations, run 018's after its second iteration (iteration 1) and run 032's
after its fourth (iteration 3). The overflow of runs 033, 035 and 036 is that
of a global route of the placed database, before any tree. Run 040's TNS is
sign-off's sum over the failing endpoints at ss, as are run 048's and run
053's (both revisions). Run 059's overflow is that of a global route of its
placed database, and run 060's slack is sign-off's (TNS not recorded). Run 056's
slack is the ECO's own report after its route, on placement parasitics.
Runs 070 and 071 give the repair stage's slack after its timing repair, on
the extracted route with estimates for the nets that it changed (run 070:
its third trial), and the DRC column the detailed router's count where the
run was stopped. The TNS of runs 073, 075 and 076 is sign-off's sum over the
failing endpoints at ss.

=== ============ ============================ ======== ======== ===== ======== ======= ========== ======================
run stage        source                       WNS (ns) TNS (ns) hold  overflow DRC     area (mm2) record
=== ============ ============================ ======== ======== ===== ======== ======= ========== ======================
001 placement    working tree after 2605b49   -15.21   -3,733   +0.19 not run  --      0.581      first-placement.rst
002 placement    9d3b6a8                      -4.00    -903     +0.09 not run  --      0.437      second-placement.rst
003 global route placement of run 001         --       --       --    537,710  --      0.581      first-global-route.rst
004 global route netlist of run 001, new flow -13.47   -1,540   +0.09 433,610  --      0.581      flow-repair.rst
005 placement    b4b0f91                      -3.67    -336     +0.10 not run  --      0.437      third-placement.rst
006 placement    b4b0f91, timing repair       -1.10    -90      +0.10 not run  --      0.690      placement-repair.rst
007 global route b4b0f91, 40% density         -4.81    -1,245   +0.10 128,766  --      0.696      spread-placement.rst
008 detail route e58c3b6 RTL, full flow       -2.31    -67      +0.03 153,620  581,789 0.701      first-full-pass.rst
009 sign-off     e58c3b6 RTL, flow ad0a579    -8.31    -2,930   -0.24 154,090  566,145 0.701      first-gds.rst
010 global route cb6fb20 RTL, flow 9353ed3    -1.43    -90      +0.06 116,743  --      0.711      wider-stripes.rst
011 global route d370b08 RTL, flow e5fd2e7    -1.33    -9       +0.06 39,410   --      0.667      vote-fabric.rst
012 placement    4b2510a RTL, flow b21b755    -6.6     --       --    not run  --      --         wider-middle.rst
013 global place 4b2510a RTL, blockages 0.32  --       --       --    diverged --      --         wider-middle.rst
014 global route 4b2510a RTL, middle 40%      -1.49    -23      +0.06 46,953   --      0.706      wider-middle.rst
015 clock tree   run 011, no insertion delay  -2.85    -704     +0.06 not run  --      0.671      wider-middle.rst
016 global route df96f67 RTL, flow 54f4542    -1.42    -76      +0.04 48,646   --      0.710      frozen-rtl-placement.rst
017 placement    9734ad4 RTL, outputs free    -2.20    -76      +0.02 not run  --      0.704      frozen-rtl-placement.rst
018 detail route run 016, 12 iterations       --       --       --    48,646   100,315 0.710      closure-experiments.rst
019 clock tree   run 016, branches at centre  -0.84    -22      +0.05 not run  --      0.700      closure-experiments.rst
020 global route run 016, met4 at 108.56 um   --       --       --    24,232   --      0.710      closure-experiments.rst
021 placement    27b20ae, release run stopped -18.81   -11,907  +0.02 not run  --      0.775      fence-legalization.rst
022 global route run 020, antenna diodes      --       --       --    --       --      --         closure-experiments.rst
023 global route 0f20929 clean clone          -1.37    -24      +0.06 72,728   --      0.711      frozen-rtl-route.rst
024 detail route run 020 (df96f67 RTL)        -1.42    -76      +0.04 24,232   87,180  0.710      frozen-rtl-route.rst
025 flight ECO   run 024                      -6.87    -3,722   -0.94 --       93,105  --         frozen-rtl-route.rst
026 global place run 023's floorplan, fe3dfa1 --       --       --    not run  --      --         convergence-and-balance.rst
027 clock tree   run 023's placement, 341179c -1.42    -48      +0.06 not run  --      0.713      convergence-and-balance.rst
028 sign-off     341179c clean clone          -7.43    -2,277   -0.25 21,525   75,681  0.688      release-run.rst
029 clock tree   run 028's placement, b9aced8 -1.03    -26      +0.06 not run  --      0.686      release-run.rst
030 global route run 028's tree, grt repair   -1.57    -365     +0.03 21,525   --      --         release-run.rst
031 global route run 028's floorplan          -4.74    -848     -0.01 18,309   62,439  0.683      release-run.rst
032 detail route run 031, 64 iterations       --       --       --    18,309   18,238  --         west-end-congestion.rst
033 placement    run 031's netlist, 0.32      -0.33    -4.0     +0.02 12,476   --      --         west-end-congestion.rst
034 global place run 033, west blockage       --       --       --    diverged --      --         west-end-congestion.rst
035 placement    run 033, met4 at 217.12 um   -0.33    -4.0     +0.02 11,135   --      --         west-end-congestion.rst
036 placement    run 033, west keep-out       -0.82    -21      +0.01 8,713    --      --         west-end-congestion.rst
037 clock tree   b668745 clean clone          -0.73    -39      +0.00 not run  --      --         keep-out-release-run.rst
038 clock tree   run 037, no delay derate     --       --       --    not run  --      --         keep-out-release-run.rst
039 placement    run 037, gpl overflow 0.05   --       --       --    lost     --      --         keep-out-release-run.rst
040 sign-off     4744d33 clean clone          -6.33    -2,153   -0.18 10,323   82,645  --         keep-out-release-run.rst
041 clock tree   run 040's placement          -1.53    --       -0.33 not run  --      --         keep-out-release-run.rst
042 clock tree   run 040, leaf balance        --       --       --    not run  --      --         keep-out-release-run.rst
043 clock tree   run 040, twins, legalized    --       --       --    not run  --      --         keep-out-release-run.rst
044 clock tree   run 040, leaf delay memory   --       --       --    not run  --      --         keep-out-release-run.rst
045 clock tree   run 044 with repair          -1.12    -58      +0.04 not run  --      --         keep-out-release-run.rst
046 clock tree   run 045, clock cells held    stopped  --       --    not run  --      --         keep-out-release-run.rst
047 clock tree   run 046, owned cells held    -1.07    -52      +0.06 not run  --      --         keep-out-release-run.rst
048 sign-off     e39bda3 clean clone          -4.50    -1,505   +0.02 11,023   85,958  --         release-v1.rst
049 ECO          run 040's route, e39bda3     stopped  --       --    --       --      --         release-v1.rst
050 detail route run 040's route, no change   --       --       --    --       74,807  --         release-v1.rst
051 ECO          run 040's route, wires named stopped  --       --    --       --      --         release-v1.rst
052 clock tree   run 048's placement, names   -1.07    -52      +0.06 not run  --      --         release-v1.rst
053 sign-off     e897b0b clean clone          -4.50    -1,505   +0.02 11,023   85,948  --         release-053.rst
053 flight ECO   run 053's base, e897b0b      -4.37    -2,791   +0.02 --       89,013  --         release-053.rst
054 ECO          run 048's route, setup bound stopped  --       --    --       --      --         eco-speed.rst
055 ECO          as 054, with a wire scan     stopped  --       --    --       --      --         eco-speed.rst
056 ECO          as 055, 8 rip-up passes      -3.03    -155     +0.04 --       89,399  --         eco-speed.rst
057 global route run 052's tree, 8 passes     stopped  --       --    11,023   --      --         eco-speed.rst
058 global route run 053's tree, no gap adj   --       --       --    6,321    --      --         gap-and-neck.rst
059 placement    ed24e43 RTL, east-box map    -0.53    -9.0     --    1,790    --      --         gap-and-neck.rst
060 sign-off     c6368c5 clean clone          -2.03    --       +0.10 3,484    49,162  --         gap-and-neck.rst
060 flight ECO   run 060's base, c6368c5      -5.41    --       +0.09 --       48,658  --         gap-and-neck.rst
061 sign-off     cdcd0e9 clean clone          -2.03    --       +0.10 3,484    49,162  --         detail-route-iterations.rst
062 detail route run 061's route, 6 iters     --       --       --    3,484    1,134   --         detail-route-iterations.rst
063 sign-off     run 062's route, base        -1.92    --       --    --       1,134   --         detail-route-iterations.rst
064 sign-off     3794890 clean, 64 iters      -1.92    --       +0.11 3,484    11      --         detail-route-iterations.rst
065 antennas     run 064's route, diodes        --       --       --    --       7       --         antenna-diodes.rst
066 reroute      run 064's route, five nets     --       --       --    --       --      --         detail-route-iterations.rst
067 trials       run 064's tree and routes    --       --       --    3,381    --      --         macro-detours.rst
068 sign-off     e685cce clean, detours       -3.65    -730     +0.09 3,301    0       --         macro-detours.rst
069 sign-off     058b5a2 clean, box guides    -1.76    --       +0.10 3,301    0       --         macro-detours.rst
070 trials       run 069's route, repair      -1.20    --       --    --       1       --         post-route-repair.rst
071 sign-off     616414c clean, repair stage  -1.23    --       --    3,301    58      --         post-route-repair.rst
072 flight ECO   run 069's base, 850bff3      stopped  --       --    --       --      --         post-route-repair.rst
073 sign-off     9b3467f clean, clock drivers -2.20    -638     +0.09 --       0       --         clock-drivers.rst
074 antennas     run 073's route, diodes      --       --       --    --       --      --         clock-drivers.rst
075 sign-off     102b1d0 clean, queue marks   -2.16    -918     +0.07 3,215    0       0.674      root-change.rst
075 flight ECO   run 075's base, 102b1d0      -4.39    -897     +0.06 --       0       --         root-change.rst
076 sign-off     c028aaf clean, held wires    -1.90    -762     +0.10 3,277    0       0.667      macro-clock-held-wires.rst
076 flight ECO   run 076's base, 13c5511      -1.90    -713     +0.08 --       0       --         macro-clock-held-wires.rst
=== ============ ============================ ======== ======== ===== ======== ======= ========== ======================
