.. ============================================================================
.. run11.rst
.. Run 11: the closure run with run 10's three misses mended
.. ============================================================================

==============================================
Run 11: Closure Run with the Misses Mended
==============================================

Run 10 (Run 10: Closure Run) ended SIGNOFF OPEN with three misses besides
the payload goal: removal of rst_core_n in scan shift (-11.8 ps at FF), slew
at FF on one net (0.322 ns against 0.32) and one clock pin's slew at TT
(63.7 ps against 60). Run 11 mends each at its cause in the flow and
rebuilds the block from placement to GDS, then runs ``make signoff
SIGNOFF_ARGS=--record NUM_CORES=12``. Every stage ran at 12 threads.

1 Causes and fixes
==================

Each miss was traced on run 10's databases before any change.

========================  ==================================================  ==================================================
miss (run 10)             cause                                               fix
========================  ==================================================  ==================================================
clock slew at TT,         the first stage of the egress copy of the core      after global placement, each ``bsr_sync`` first
63.7 ps at                reset (``sync_meta``) followed its D input, the     stage goes beside its second stage, and
``u_egress_fifo.``        core reset, into the core's logic: 90.9 um from     legalization places both; the floorplan check
``u_core_reset_sync.``     its second stage, on a clk_egress leaf whose        fails any pair more than 5 um apart (92f7b68,
``sync_meta``             buffer stood 88 um away                             cf80742)
slew at FF, 0.322 ns      the placement repair left one BUFx10 driving 118    the repairs at placement, after the trees and
on 13 select inputs       select inputs (73.6 fF); its far pins read 147 ps   at global route split every net of more than 64
                          on placement estimates and 322 ps extracted at FF   loads (flow/repair_limits.tcl, 92f7b68); run 10's
                                                                              layout had 72 such nets
removal in scan           the budget counts from the register nearest the     the shift-mode hold repair counts the reset ports
shift, -11.8 ps at FF     mean arrival, which fell 23 ps against the          25 ps earlier than the SDC, and the buffers
                          synchronizer's leaf from placement estimates to     between each reset port and its synchronizer are
                          extraction; and the func repair at global route,    held (dont_touch) from then on (92f7b68); the ECO
                          which keeps no hold check on the resets, removed    stage passes over held cells (e93e73b), and the
                          one of the four hold buffers on rst_core_n          final stage connects their supply pins (5630a5f)
========================  ==================================================  ==================================================

2 Commits of the stages
=======================

Synthesis, floorplan and power grid are run 10's databases: no input of
those stages changed after run 10 (``git diff`` from a488990 and from
b9671d4 to 7d6c616 is empty for the RTL, the synthesis and floorplan
scripts, flow/common.tcl, flow/pdn.tcl and the func SDC). The later stages
ran in the same clone, advanced by ``git pull``:

=====================================  ==========
stages                                 commit
=====================================  ==========
placement to detailed route            92f7b68
ECO stage                              e93e73b
final, GDS, sign-off                   5630a5f, pending list of 7d6c616
=====================================  ==========

No input of a stage changed after it ran (``git diff`` from 92f7b68 to
7d6c616 is empty for the placement, tree, repair, scan-hold, global-route
and detailed-route scripts and both SDCs, and from e93e73b for the ECO and
extraction scripts). Equal inputs did not give an equal layout, however. A
later ``make signoff NUM_CORES=12`` from one clean checkout of 1e6d394,
whose stage inputs equal those of 7d6c616, ended SIGNOFF OPEN like run 11
with close figures, but they differ from run 11's from global route on,
the first stage for which a figure of it is known. Its logs and databases
were not kept. The table below gives its figures against run 11's, with
those of a second clean checkout of 1e6d394 that was built one stage at a
time as far as global route.

==========================  ============  ============  ============
figure                      run 11        checkout by   ``make
                                          stage         signoff``
==========================  ============  ============  ============
clk_core WNS, global route  +16.0 ps      +16.0 ps      +16.4 ps
first detailed-route pass   31,504        not built     31,963
ECO stage swaps             48 SLVT,      not built     none
                            2 RVT
setup, worst of all         +7.73 ps      not built     +7.13 ps
hold, worst of all          +3.50 ps      not built     +5.38 ps
placed cells                82,834        82,834 at     82,831
                                          global route
power (workload, TT)        109.2 mW      not built     109.24 mW
die area                    42,627.6 um2  42,627.6 um2  42,627.6 um2
==========================  ============  ============  ============

The stage-by-stage checkout ran each stage with ``NUM_CORES=12`` on four
CPUs, and each database was compared with run 11's before the next stage
started. Every database up to global route is the same file as run 11's,
whose floorplan and grid are run 10's::

   1be0ff346879b2939d08803ea19e7e21  2_floorplan.odb
   b8464f261c79729575c2e71dfeb11e7b  3_pdn.odb
   926d0264e50bef09bc0a93faa437e7da  4_place.odb
   c5f4f9db4f2b5c6f92a57ff61d28034b  5_1_cts.odb
   4999f519fe2d350d7f36cac63c6faa8d  5_2_repair.odb
   cdf768ee8f4cbbd762b8642099b8811d  5_3_scan_hold.odb
   fb9f22eb1dd8a740da88b112923a531f  6_1_grt.odb

The synthesized netlist has the same cells and nets as run 10's. It
differs only in its ``src`` attributes, which hold the path of the clone,
and the synthesis database is the same file. The global-route report of
the checkout reads ``wns_ss clk_core 16.0 ps`` and ``cells 82834``, as run
11's does.

In these runs no stage up to global route changed with the run or with the
thread count. The tree, repair, scan-hold and global-route stages gave run
11's databases again when run on run 11's own inputs, the repair and global
route gave them at 8 threads as well, and the CI clone at 5c36b40 placed
the block at 8 threads into the same file as run 11. The global-route
stage was thus run four times on the same input (run 11, twice more at 12
threads and once at 8) with one result.

The cause of the difference was not found. The rebuild's stage inputs and
thread count were those of run 11, so either one of its stages up to global
route gave another result from the same input, or its run differed in
something that was not recorded (the machine, its load or the tools). A
result that varies between runs of a multithreaded stage on a loaded
machine is the likely explanation, but the repeats above did not show it.
A single checkout built stage by stage equals run 11 up to global route.
Detailed route and the stages after it were not rebuilt that way, and the
``make signoff`` rebuild shows that a single checkout need not reproduce
run 11's route, ECO and final databases exactly.

The final stage ran twice. Its first database left the 26 supply pins of
the 13 held buffers on no net, since global_connect passes over held cells,
and a first sign-off pass (stopped before its end) failed the grid check on
them, and the removal and slew rows of the pending list as no longer
needed. The final stage now lifts the hold for the connection and stops
(FLW-80) on any supply pin left on no net; on that first database the check
failed as it should, naming the 26 pins.

3 Stages
========

The table below gives each stage of run 11 against run 10, with placement
parasitics up to the scan-hold stage, global-route parasitics at global
route, and extracted parasitics from the route on (the ECO row after the
stage's own extraction).

==============  =======  =======  ==========  ==========  ==========  ==========  =========  =========
stage           cells    cells    core WNS    core WNS    egress WNS  egress WNS  FF hold    FF hold
                run 10   run 11   run 10      run 11      run 10      run 11      run 10     run 11
==============  =======  =======  ==========  ==========  ==========  ==========  =========  =========
placement       76,536   76,187   -32.9       -105.4      -143.8      -143.8      -11.0      -11.0
clock trees     78,013   77,671   -252.7      -252.6      -161.0      -144.0      -303.3     -303.1
repair          82,348   82,689   +21.0       +20.6       +98.2       +62.5       +10.2      +10.3
global route    82,449   82,834   +15.2       +16.0       +73.8       +86.1       +10.4      +10.1
route           82,449   82,834   -13.4       +0.7        +100.3      +101.2      +9.0       +4.6
ECO             82,449   82,834   +4.0        +7.7        +100.3      +101.2      +9.0       +6.6
==============  =======  =======  ==========  ==========  ==========  ==========  =========  =========

The fanout limit split 74 nets at placement (826 buffers, against 1,174 in
85 nets for slew alone in run 10), and its buffer trees start as BUFx2
cells: placement ended with 337 pins over the slew limit and -105.4 ps, where
run 10 had 3 pins and -32.9 ps. The repair after the trees sized them, and
from the repair stage on the figures match run 10's. No signal net of the
final layout has more than 64 loads.

The synchronizer move put all 16 first stages within 2.2 um of their second
stages (90.9 and 33.6 um for the two reset copies after global placement).
The shift-mode hold stage read the removal of rst_core_n at +49.3 ps at FF
against the SDC's budget, and holds 13 buffers: the port buffer and 7 hold
buffers of rst_core_n, and the port buffer and 4 hold buffers of
rst_egress_n.

Global routing ended with no overflow at 27.5% of the resources. Detailed
routing took 1 h 45 min at 12 threads with a peak of 39.3 GB, from 31,504
markers to 0::

   [INFO DRT-0199]   Number of violations = 31504.
   [INFO DRT-0199]   Number of violations = 4613.
   [INFO DRT-0199]   Number of violations = 3128.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 18:15:47, elapsed time = 01:44:51, memory = 35309.33 (MB), peak = 39289.12 (MB)

The ECO stage found no slew or capacitance miss on the extracted route
(run 10: 22), and closed setup by 48 SLVT swaps and hold by two RVT swaps,
with no cell moved and no wire changed::

   ECO entry: setup 0.7 ps at SS, hold 4.6 ps at FF, 0 slew or capacitance misses
   ECO swap round 1: 18 endpoints under the margin, 48 cells to SLVT, setup now 7.7 ps
   ECO hold swap round 1: 2 cells to RVT, hold 6.6 ps at FF, setup 7.7 ps at SS
   ECO: no stronger cell, delay cell or electrical miss; no wire changed

The layout picture (runs/run11_route.png, with runs/run11_small.png) and
the congestion map at global route (runs/run11_congestion.png) show the
floorplan of run 10; the busiest routing is in the logic strip between the
macro rows, with no overflow anywhere.

4 Sign-off
==========

``make signoff SIGNOFF_ARGS=--record NUM_CORES=12`` at 7d6c616 ended::

   PASS  placement, size, structure, design, grid, bench, crossings, coverage
   PASS  parasitics, electrical, slack, macros, corners, equiv, lvs, exceptions
   PASS  clocks, constrained, sdc, gatesim, power, routing, mutants, ir, drc, rtl
   OPEN  goals        1 of 2 items passed
         fail bench_payload_bytes_per_cycle: 12.21 (at least 15) [open: ...]
   SIGNOFF OPEN bilene_bsr (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

This is the result that the closure asked for: SIGNOFF OPEN with only the
payload goal open. The die-area goal passes (42,627.6 um2 against 42,628).

The worst path of each mode, corner and check, from the sign-off's timing
reports:

==========  ======  =====  =========  ==========================================  ==========================================
mode        corner  check  slack      start                                       end
==========  ======  =====  =========  ==========================================  ==========================================
func        SS      setup  +7.7 ps    engine 1 ``item_descriptor[23]``            engine 1 parser ``d_window[24]``
func        SS      hold   +35.7 ps   mover insert ``lane_data[44]``              mover detect ``mark_data[15]``
func        FF      setup  +221.4 ps  ``m_axis_tready``                           ``u_egress.m_axis_tdata[72]``
func        FF      hold   +6.6 ps    engine 0 ``insert_code[11]``                config ``counter[0][25]``
scan_shift  SS      setup  +727.3 ps  core reset synchronizer                     egress copy ``sync_meta``
scan_shift  SS      hold   +35.7 ps   mover insert ``lane_data[44]``              mover detect ``mark_data[15]``
scan_shift  FF      setup  +841.6 ps  core reset synchronizer                     egress copy ``sync_meta``
scan_shift  FF      hold   +3.5 ps    egress copy of the core reset, ``q``        ``scan_out[11]``
==========  ======  =====  =========  ==========================================  ==========================================

The removal of rst_core_n in scan shift, the miss of run 10, now reads
+39.9 ps at FF, +67.8 ps at TT and +115.5 ps at SS. The worst clock pin
slew is 41.7 ps (run 10: 63.7 ps), and no pin is over its slew or
capacitance limit at any corner.

The figures against run 10 (sign-off figures; run 10's from ``make
signoff`` at 36aa3c8):

==========================  =================  =================
figure                      run 10             run 11
==========================  =================  =================
setup, worst of all         +3.99 ps           +7.73 ps
hold, worst of all          -11.76 ps (scan    +3.50 ps (scan
                            shift removal)     shift, scan_out)
func hold at FF             +9.0 ps            +6.6 ps
removal in scan shift, FF   -11.8 ps           +39.9 ps
clock slew, worst           63.7 ps            41.7 ps
slew and capacitance        13 pins over       none over
placed cells                82,449             82,834
cell area                   11,026.1 um2       11,016.2 um2
utilization (stage report)  60.4%              60.4%
synthesized cells           76,478             76,478
wire length                 710,394 um         716,149 um
power (workload, TT)        109.2 mW           109.2 mW
static drop VDD / VSS       2.16% / 1.81%      2.16% / 1.81%
coverage, lines/branches    98.5% / 97.2%      98.5% / 97.2%
mutants                     29/30, 20/20       29/30, 20/20
gate-level runs             24 of 24           24 of 24
payload bytes per cycle     12.21              12.21
==========================  =================  =================

runs/signoff.csv is renewed from this run.

5 Project scripts
=================

Every project script of ``make signoff`` passed on run 11's layout:

- scan shift of the final netlist: ``TRACE PASS``, 10,278 flops on 16
  complete chains of 642 or 643 flops, 5 lockup latches, ``SHIFT PASS``
- four-state run: ``XCHECK PASS``
- withdrawn macro: none in both netlists, both databases and the GDS
- floorplan and scan check: ``FLOORPLAN CHECK PASS`` (56.2% at the
  floorplan, SLVT 12.7% of 82,834 cells, 16 synchronizer pairs at most
  2.2 um apart)
- wires: every one of 84,108 signal nets has a wire, and the bad case fails
- views: ``VIEWS PASS`` in func and scan at SS, TT and FF, within 4.9 ps in
  func and 16.6 ps in scan (m_axis_tvalid's setup at SS); the bad case
  fails (385 port checks over 25 ps)
- abstract: ``LEF PASS``, and the moved-pin bad case fails
- pad currents: 156.06 mA on each rail, every pad drawing current; the bad
  plan fails
- formal proofs: ``FORMAL PASS`` for the FIFO read enable (12,908 points),
  the ingress end event (4,523 points) and the ingress reset write
- unit benches: ``UNIT PASS`` for all seven, mover latency 8 cycles, buffer
  read 1 cycle, engine rate 1.000

The clock report at SS gives the port registers of clk_core 421.8 ps of
insertion with 18.1 ps of skew (run 10: 421.1 and 18.2), and those of
clk_egress 172.2 ps with 22.3 ps (run 10: 171.4 and 15.7).

6 Release run
=============

``signoff run signoff/bilene_bsr.toml --release -j 12`` on the same layout,
in a folder of its own, took 24 minutes and ended::

   FAIL  goals        1 of 2 items passed
   SIGNOFF FAIL bilene_bsr (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release bars allow nothing open, so the payload goal fails there; every
other check passes.

7 Stage guards on bad inputs
============================

The stops that the fixes added to the flow were each run once on a bad
input, in scratch sessions on run 11's databases: FLW-21 (a synchronizer
first stage without its second) stops on the grid database with the egress
copy's second stage renamed; FLW-60 (no reset buffer to hold) stops on the
grid database, which has no buffer on either reset port yet; FLW-80 (a
supply pin on no net) stops on the ECO database connected by a plain
global_connect, naming the 26 pins of section 2. FLW-22 (no synchronizer
first stage at all) was not run on a bad input.

8 Not checked
=============

The DRC deck judged 89 of the die's 442 windows, as the sign-off samples
them; the other windows were not judged. The ECO stage changed no wire, so
its reroute was not exercised in this run either. The stages were built in
one clone advanced between stages rather than in one uninterrupted ``make
signoff``. Section 2 shows that a single checkout gives the same databases
up to global route, and that one such ``make signoff`` differed from there
on for a reason that was not found. The detailed route and later stages of
a single checkout were not rebuilt one at a time.
