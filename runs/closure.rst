.. ============================================================================
.. closure.rst
.. Run 10: the closure run at one commit
.. ============================================================================

=======================
Run 10: Closure Run
=======================

Run 10 rebuilds the block from a clean checkout, from synthesis to GDS and
through ``make signoff SIGNOFF_ARGS=--record NUM_CORES=12``, with the RTL
change of review row 23 (the egress side takes the core reset only through
its two-flop copy, a488990), the SLVT clock gates and tree buffers
(ee5a021), the proportional reroute of the ECO stage (592794f) and the
ECO stage's slew step (36aa3c8). Every stage ran at 12 threads.

1 Commits of the stages
=======================

Run 10 was built in a clean clone of the repository, advanced by ``git
pull`` between stages. Each pull changed no input of a stage that was
already built (``git diff`` of the stage's scripts, RTL and constraints
between the two commits is empty), so every stage equals the one that a
single checkout of the last commit would build. The table below gives the
commit at which each group of stages ran.

=====================================  ==========
stages                                 commit
=====================================  ==========
synthesis                              a488990
floorplan, power grid, placement       b9671d4
clock trees to detailed route          ee5a021
ECO stage, final, GDS, sign-off        36aa3c8
=====================================  ==========

The ECO stage was started five times on the same routed database; the first
four stopped on faults of its new steps (section 3).

2 Stages
========

The table below gives each stage of run 10 against run 9, with placement
parasitics up to the scan hold stage, global-route parasitics at global
route, and extracted parasitics from the route on (the ECO row after the
stage's own extraction).

==============  =======  =======  ==========  ==========  ==========  ==========  =========  =========
stage           cells    cells    core WNS    core WNS    egress WNS  egress WNS  FF hold    FF hold
                run 9    run 10   run 9 (ps)  run 10      run 9 (ps)  run 10      run 9      run 10
==============  =======  =======  ==========  ==========  ==========  ==========  =========  =========
floorplan       76,175   76,478   --          -71.0       --          -145.2      --         -17.5
placement       75,959   76,536   -143.5      -32.9       -132.4      -143.8      -10.9      -11.0
clock trees     78,050   78,013   -446.2      -252.7      -129.5      -161.0      -370.0     -303.3
repair          84,023   82,348   +18.4       +21.0       +57.4       +98.2       +13.4      +10.2
global route    84,154   82,449   +15.1       +15.2       +54.3       +73.8       +10.1      +10.4
route           84,154   82,449   -41.1       -13.4       +36.6       +100.3      -3.9       +9.0
ECO             84,154   82,449   +3.4        +4.0        +36.6       +100.3      +6.9       +9.0
==============  =======  =======  ==========  ==========  ==========  ==========  =========  =========

The new RTL has 303 more cells at the floorplan than run 9's netlist (the
egress stage's reset change and the synchronizer walk are the only changes
in between). The SLVT clock gates and tree buffers took the tree stage from
-446.2 to -252.7 ps before repair, and repair then needed 4,239 hold buffers
(5,842 in run 9), so the block ends 1,705 cells smaller. Global routing
ended with no overflow at 27.3% of the resources (M2 46.4%, M7 1.1%).
Detailed routing took 1 h 57 min at 12 threads with a peak of 38.3 GB, and
its passes went from 31,143 markers to 0 in six passes::

   [INFO DRT-0199]   Number of violations = 31143.
   [INFO DRT-0199]   Number of violations = 4404.
   [INFO DRT-0199]   Number of violations = 3270.
   [INFO DRT-0199]   Number of violations = 133.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 20:03:23, elapsed time = 01:57:27, memory = 32637.33 (MB), peak = 38285.59 (MB)

The ECO stage read the extracted route and swapped 99 cells to SLVT for
setup, and the drivers of two long nets (two BUFx10) to their SLVT twins for
slew. No cell moved, so no net was rerouted::

   ECO entry: setup -13.4 ps at SS, hold 9.0 ps at FF, 22 slew or capacitance misses
   ECO swap round 1: 32 endpoints under the margin, 93 cells to SLVT, setup now -5.4 ps
   ECO swap round 2: 1 endpoints under the margin, 6 cells to SLVT, setup now 4.0 ps
   ECO electrical round 1: 2 drivers to SLVT, 13 slew or capacitance misses left
   ECO: no net changed; no wire changed
   ECO wires: every one of 83727 signal nets has a wire

3 Faults of the ECO stage met in this run
=========================================

The ECO stage was started five times on the same routed database. Each
stop had its own cause, and each fix is a commit of its own.

===  ==============================================  ==================================================
#    what was seen                                   cause and fix
===  ==============================================  ==================================================
1    22 slew misses (up to 4.1 ps over 320 ps at     the repairer reads its own global-route estimates
     SS); no change, then a whole-block route        and saw none; with no changed net the reroute
     after GRT-0253                                  session had nothing to route and failed, and the
                                                     stage fell back to a whole-block route. Fix:
                                                     driver steps on the extracted parasitics, and no
                                                     reroute without a changed net (94f580c)
2    two BUFx10 to BUFx12 left 10 misses (0.9 ps     the last 13 loads sit at the end of one long
     over), and five M2 markers stayed for eleven    wire; the slew buffer moved cells, and the
     reroute passes                                  rerouted nets met held wires. Fix tried: a slew
                                                     buffer (3677dfe), then a 1.0 um halo (80ed2a5)
3    with the 1.0 um halo, 10 markers after 5        cells that change size or are added move, and
     passes; with SLVT twins first and one BUFx12,   their neighbours cannot all be rerouted against
     9 markers after 16 passes                       fixed wiring. Fix: only SLVT driver twins,
                                                     which keep every wire (52e41f3, be26d43)
4    the twins' nets lost their wires (four          the twins were swapped after global_route
     unwired nets)                                   -start_incremental, whose end destroys the wires
                                                     of every net on a changed cell. Fix: the twins
                                                     come with the other threshold-voltage swaps
                                                     (36aa3c8)
===  ==============================================  ==================================================

The stage's proportional reroute was not needed in the fifth start, so run
10 does not show it on a real change; its trial on run 9's database stands
(ECO Reroute of the Changed Nets).

4 Sign-off
==========

``make signoff SIGNOFF_ARGS=--record NUM_CORES=12`` at 36aa3c8 judged run
10's final layout with the pending list as committed then, and ended::

   PASS  placement, size, structure, design, bench, grid, crossings, coverage
   PASS  parasitics, macros, corners, equiv, lvs, power, exceptions, constrained
   PASS  sdc, gatesim, ir, routing, mutants, drc, rtl
   FAIL  electrical   11 of 13 items passed
         fail slew/func/FF: 13 pins over; worst _085059_/C 0.322 ns (at most 0.32)
   FAIL  slack        43 of 45 items passed
         fail removal/scan_shift/TT: -0.005749 ns (at least 0), rst_core_n to u_core_reset_sync.rst_n_out$_DFF_PN0_/RESETN
         fail removal/scan_shift/FF: -0.011761 ns (at least 0), rst_core_n to u_core_reset_sync.rst_n_out$_DFF_PN0_/RESETN
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 63.651 ps (at most 60), u_egress_fifo.u_core_reset_sync.sync_meta$_DFF_P_/CLK; 1 of 10288 pins over
   OPEN  goals        1 of 2 items passed
   SIGNOFF FAIL bilene_bsr (not signed off): 23 passed; failed: slack, clocks, electrical; open: goals

The die-area goal passes (42,627.6 um2 against 42,628). The three new
misses are listed in signoff/pending with their figures and causes, and a
second ``signoff run`` of the same layout with that list is recorded in
section 5. The crossings check passes with no item for the core reset in
func: the entry that needed ``other`` for the raw core reset at egress is
gone. It still lists two items as not verified, both of scan shift or scan
out (``other/rst_core_n``, the tester's resets in shift mode, and
``other/u_egress.*``, the chains' last clk_egress flops to scan_out in
func).

The worst path of each mode, corner and check is given below, from the
sign-off's timing reports.

==========  ======  =====  =========  ====================================  ====================================
mode        corner  check  slack      start                                 end
==========  ======  =====  =========  ====================================  ====================================
func        SS      setup  +4.0 ps    engine 0 parser ``pointer[3]``        engine 0 sequencer ``word[23]``
func        SS      hold   +26.7 ps   config ``template_staging[52]``       engine 1 packer ``word[8]``
func        FF      setup  +232.1 ps  ``m_axis_tready``                     ``u_egress.m_axis_tdata[76]``
func        FF      hold   +9.0 ps    ingress ``wr_data[91]``               payload buffer 4, bank 1
scan_shift  SS      setup  +763.0 ps  core reset synchronizer               egress copy ``sync_meta``
scan_shift  SS      hold   +5.8 ps    ``rst_core_n`` (removal)              core reset synchronizer
scan_shift  FF      setup  +881.8 ps  core reset synchronizer               egress copy ``sync_meta``
scan_shift  FF      hold   -11.8 ps   ``rst_core_n`` (removal)              core reset synchronizer
==========  ======  =====  =========  ====================================  ====================================

The figures against run 9 are listed below (sign-off figures; run 9's from
``make signoff`` at 5e731be).

==========================  =================  =================
figure                      run 9              run 10
==========================  =================  =================
setup, worst of all         +3.42 ps           +3.99 ps
hold, worst of all          +4.62 ps           -11.76 ps (scan
                                               shift removal)
func hold at FF             --                 +9.0 ps
placed cells                84,154             82,449
cell area                   11,109.6 um2       11,026.1 um2
utilization (sign-off)      --                 60.8%
synthesized cells           76,175             76,478
wire length                 717,264 um         710,394 um
power (workload, TT)        107.8 mW           109.2 mW
static drop VDD / VSS       2.16% / 1.81%      2.16% / 1.81%
coverage, lines/branches    98.5% / 97.2%      98.5% / 97.2%
mutants                     29/30, 20/20       29/30, 20/20
gate-level runs             24 of 24           24 of 24
payload bytes per cycle     12.21              12.21
==========================  =================  =================

The run table's area column now includes run 10. runs/signoff.csv is
renewed from this run.

5 Sign-off with the new pending rows
====================================

The three new misses went into signoff/pending with their figures and
causes, and ``signoff run signoff/bilene_bsr.toml -j 8`` judged the same
layout again, into a folder of its own::

   OPEN  electrical   11 of 13 items passed
   OPEN  slack        43 of 45 items passed
   OPEN  clocks       14 of 16 items passed
   OPEN  goals        1 of 2 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF OPEN bilene_bsr (not signed off): 24 passed; open: slack, clocks, electrical, goals

The expected result was SIGNOFF OPEN with only the payload goal open. The
three other open checks are the misses of section 4, which were worked at
their causes only as far as section 3 describes: the removal and slew misses
need delay or buffer cells that the ECO stage cannot yet reroute against the
held wiring, and the clock slew needs a new placement.

6 Project scripts
=================

Every project script of ``make signoff`` passed on run 10's layout:

- scan shift of the final netlist: ``TRACE PASS``, 10,278 flops on 16
  complete chains of 642 or 643 flops, 6 lockup latches, ``SHIFT PASS``
- four-state run: ``XCHECK PASS``
- withdrawn macro: none in both netlists, both databases and the GDS
- floorplan and scan check: ``FLOORPLAN CHECK PASS`` (56.2% at the
  floorplan, SLVT 12.6% of 82,449 cells)
- wires: every one of 83,727 signal nets has a wire, and the bad case fails
- views: ``VIEWS PASS`` in func and scan at SS, TT and FF; the bad case
  fails (378 port checks over 25 ps)
- abstract: ``LEF PASS``, and the moved-pin bad case fails
- pad currents: 156.0 mA on each rail, every pad drawing current; the bad
  plan fails
- formal proofs: ``FORMAL PASS`` for the FIFO read enable (12,908 points),
  the ingress end event (4,523 points) and the ingress reset write
- unit benches: ``UNIT PASS`` for all seven, mover latency 8 cycles, buffer
  read 1 cycle on the rebanked banks, engine rate 1.000

The clock report at SS gives the port registers of clk_core 421.1 ps of
insertion with 18.2 ps of skew (run 9: 579.2 ps, extracted), and those of
clk_egress 171.4 ps with 15.7 ps.

7 Release run
=============

``signoff run signoff/bilene_bsr.toml --release -j 4`` on the same layout,
in a folder of its own, took 62 minutes and ended::

   FAIL  electrical   11 of 13 items passed
   FAIL  slack        43 of 45 items passed
   FAIL  clocks       14 of 16 items passed
   FAIL  goals        1 of 2 items passed
   SIGNOFF FAIL bilene_bsr (not signed off): 24 passed; failed: slack, clocks, electrical, goals

The release bars allow nothing open, so every pending row fails there.

8 Not checked
=============

The ECO stage's proportional reroute moved no net in this run, so its only
demonstration remains the trial on run 9's database. The stages were built
in one clone advanced between stages rather than in one uninterrupted
``make signoff``; section 1 gives the evidence that the result is the same.
The DRC deck judges its sampled windows only, as in earlier runs. The three
new misses were not mended in this session.
