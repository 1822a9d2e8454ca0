.. ============================================================================
.. run12.rst
.. Run 12: release 1.1 rebuilt with the repairs of both levels
.. ============================================================================

==============================================
Run 12: Release 1.1 with the Repairs
==============================================

Run 12 rebuilds release 1.1 (``bilene_bsr``, two engines) from synthesis
with the RTL of 42f084d, which carries the repairs that both levels share
(Bilene-BSR Design Specification, section 9.2), and then runs ``make signoff
SIGNOFF_ARGS=--record NUM_CORES=8``. Every stage ran at 12 threads. The
release keeps its own flow settings, so the run differs from run 11 only in
the RTL, in the bump offsets, which the flow now takes from the die, and in
the route stage, which lets the router find its own pin access.

1 Changes
=========

The RTL repairs are listed with their rules and cases in the specification's
section 9.2. Each has a case of the top-level bench that fails on the RTL
before it and passes after it on both levels (``make tb-more``, Bilene-BSR
Test Cases, section 3). The flow changes are these:

=============================  ==================================================  ==========
change                         reason                                              commit
=============================  ==================================================  ==========
bump offsets from the die      the derivative's offsets had stayed those of an     e019dbe
                               earlier outline; the release's feed points move by
                               0.045 um in y (VSS rows from 9.645 um, centred in
                               the die's height, against 9.6)
route drops the stored access  the router crashed (signal 11 in                    17db77c
points                         ``dbAccessPoint::getVias``) while it read the
                               points that global route's pin access had stored
                               before the repairs resized and added cells
route allocator on its own     as a target-specific export, ``MALLOC_ARENA_MAX``   6fb78a4
command line                   reached every stage that ``make gds`` built before
                               the route
=============================  ==================================================  ==========

2 How the stages were built
===========================

Synthesis, floorplan, grid, trees, repair, shift-mode hold repair, route,
ECO, markers, final and GDS were built by ``make gds NUM_CORES=12``. The
placement and the global route were built by their make commands run by
hand, with the same environment less make's own variables, because
OpenROAD stopped with signal 11 in them under ``make gds``:

========================  ===========================  ===========================
stage                     under ``make gds``           outside make
========================  ===========================  ===========================
placement                 3 of 3 stopped, after the    6 of 6 went past that point,
                          scan stitch                  at 4, 8 and 12 threads, 2 of
                                                       them with
                                                       ``MALLOC_ARENA_MAX=4`` and
                                                       3 with a copy of the script
                                                       that printed each step of
                                                       the constraint read
global route              1 of 1 stopped, at the       1 of 1 passed (12 threads)
                          timing repair
detailed route            1 of 1 stopped, reading the  1 of 1 stopped alike
                          stored access points
========================  ===========================  ===========================

The route's stop is explained and mended (section 1). A first version of
the mend, which dropped the points after the constraints were read and
global route had loaded the database, stopped in ``dbMPin::clearPinAccess``,
so the points now go right after the database is read. The stops of the
placement and the global route left no database, and their cause was not
found: the same command passed every time outside make, also with the
allocator setting that make had passed on. The run's placement is the one
built at 12 threads outside make; a second build of it, also at 12 threads,
differs from it in its bytes, so the placement stage is not reproducible
to the byte at 12 threads on this machine. The figures below are those of
the databases that the later stages read.

3 Stages
========

The table below gives each stage of run 12 against run 11, with placement
parasitics up to the shift-mode hold stage, global-route parasitics at
global route, and extracted parasitics from the route on.

==============  =======  =======  ==========  ==========  ==========  ==========  =========  =========
stage           cells    cells    core WNS    core WNS    egress WNS  egress WNS  FF hold    FF hold
                run 11   run 12   run 11      run 12      run 11      run 12      run 11     run 12
==============  =======  =======  ==========  ==========  ==========  ==========  =========  =========
placement       76,187   75,159   -105.4      -104.2      -143.8      +62.8       -11.0      -11.2
clock trees     77,671   76,648   -252.6      -234.8      -144.0      -87.5       -303.1     -289.7
repair          82,689   81,243   +20.6       +2.0        +62.5       +61.7       +10.3      +14.8
global route    82,834   81,390   +16.0       +15.2       +86.1       +55.7       +10.1      +10.1
route           82,834   81,390   +0.7        -0.4        +101.2      +72.5       +4.6       +8.1
ECO             82,834   81,390   +7.7        +9.6        +101.2      +72.5       +6.6       +8.1
==============  =======  =======  ==========  ==========  ==========  ==========  =========  =========

The repair after the trees inserted 4,388 hold buffers and the shift-mode
hold stage 21. Global route ended with no overflow at 27.3% of the
resources and 862,062 um of wire, in 39 s. Detailed route took 50 min 50 s
at 12 threads under jemalloc, with a peak of 32.8 GB, from 30,099 markers
to 0 in eight passes (run 11: 1 h 45 min, 39.3 GB under glibc's
allocator, from 31,504)::

   [INFO DRT-0199]   Number of violations = 30099.
   [INFO DRT-0199]   Number of violations = 4383.
   [INFO DRT-0199]   Number of violations = 3062.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 08:41:09, elapsed time = 00:50:50, memory = 7125.27 (MB), peak = 32777.62 (MB)

The ECO stage found no slew or capacitance miss on the extracted route and
closed setup by 14 SLVT swaps, with no cell moved and no wire changed, so
the marker stage had nothing to reroute::

   ECO entry: setup -0.4 ps at SS, hold 8.1 ps at FF, 0 slew or capacitance misses
   ECO swap round 1: 3 endpoints under the margin, 14 cells to SLVT, setup now 6.0 ps
   ECO: no stronger cell, delay cell or electrical miss; no wire changed
   ECO markers: the ECO changed no wire

After the ECO the reset bound reads +6.0 ps, clk_core +9.6 ps and
clk_egress +72.5 ps at SS. The final layout holds 81,390 cells of 10,906.6
um2 at 60.1% utilization, 12.8% of them SLVT. The layout picture
(runs/run12_route.png, with runs/run12_small.png) and the congestion map at
global route (runs/run12_congestion.png) show run 11's floorplan.

The trees' own clock report at TT read 62.0 ps at the rclk pin of the
first egress FIFO macro, over the 60 ps limit, on placement parasitics.
Run 11 had signed off at 41.7 ps with the same tree settings, and the
derivative places that macro's clock buffer halfway to its pin
(``macro_clock_midway``), which the release does not.

4 Sign-off
==========

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` ran on the layout at
17db77c. Its sign-off run failed one check, crossings, and every project
script passed. The crossing entry for the chains that end on clk_egress
flops named two patterns, ``u_egress.*`` and ``u_egress_fifo.*``, and in
run 12 every such chain ends on the FIFO, so the first pattern matched
nothing::

   FAIL  crossings    6 of 7 items passed, 81 s
         fail other/u_egress.*: u_egress.*: matches no crossing that an earlier entry has not taken

Which of the two ends a chain follows the placement, so the entry now
names both with one pattern (``u_egress*``), with the same reason, in the
configuration of both levels. The sign-off run was then repeated on the
same layout with ``--record`` (``signoff run signoff/bilene_bsr.toml -j 8
--out build/signoff/bilene_bsr --record``), and ended::

   PASS  crossings    7 of 7 items passed, 177 s
   PASS  slack        45 of 45 items passed, 255 s
   PASS  drc          3 of 3 items passed, 1163 s
   OPEN  goals        1 of 2 items passed, 0 s
         fail bench_payload_bytes_per_cycle: 12.21 (at least 15) [open: ...]
   SIGNOFF OPEN bilene_bsr (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check besides the goals passes, among them lock, design, bench,
coverage, mutants, gatesim, equiv, rtl, structure, placement, macros,
grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained and exceptions. The die-area goal passes
(42,627.6 um2 against 42,628), and the payload goal is open on the pending
list.

The worst path of each mode, corner and check, from the sign-off's timing
reports:

==========  ======  =====  =========  ==========================================  ==========================================
mode        corner  check  slack      start                                       end
==========  ======  =====  =========  ==========================================  ==========================================
func        SS      setup  +6.0 ps    ``rst_core_n``                              engine 1 packer ``accumulator[28]``
func        SS      hold   +31.8 ps   engine 1 packer ``fill[5]``                 sequencer ``signature[0][27]``
func        FF      setup  +239.9 ps  ``m_axis_tready``                           ``u_egress.m_axis_tdata[75]``
func        FF      hold   +8.1 ps    ingress ``wr_data[16]``                     payload buffer 1, bank 0 macro
scan_shift  SS      setup  +819.4 ps  core reset synchronizer                     egress copy ``sync_meta``
scan_shift  SS      hold   +31.8 ps   engine 1 packer ``fill[5]``                 sequencer ``signature[0][27]``
scan_shift  FF      setup  +897.6 ps  core reset synchronizer                     egress copy ``sync_meta``
scan_shift  FF      hold   +8.1 ps    ingress ``wr_data[16]``                     payload buffer 1, bank 0 macro
==========  ======  =====  =========  ==========================================  ==========================================

The removal of rst_core_n at its synchronizer in scan shift reads +40.1 ps
at FF. The worst clock pin slew of the registers is 33.3 ps at TT, and no
pin is over its slew or capacitance limit at any corner.

==========================  =================  =================
figure                      run 11             run 12
==========================  =================  =================
setup, worst of all         +7.73 ps           +5.99 ps
hold, worst of all          +3.50 ps           +8.09 ps
clock slew, registers       41.7 ps            33.3 ps
placed cells                82,834             81,390
cell area                   11,016.2 um2       10,906.6 um2
synthesized cells           76,478             75,814
registers                   --                 10,305
wire length                 716,149 um         711,434 um
power (workload, TT)        109.2 mW           109.2 mW
static drop VDD / VSS       2.16% / 1.81%      2.16% / 1.81%
coverage, lines/branches    98.5% / 97.2%      98.2% / 96.8%
mutants                     29/30, 20/20       29/30, 20/20
gate-level runs             24 of 24           24 of 24
payload bytes per cycle     12.21              12.21
==========================  =================  =================

runs/signoff.csv is renewed from the repeated run.

5 Project scripts
=================

Every project script of ``make signoff`` passed on run 12's layout:

- scan shift of the final netlist: ``TRACE PASS`` and ``SHIFT PASS`` on 16
  chains of 643 or 644 flops, with one lockup latch
- four-state run: ``XCHECK PASS``
- withdrawn macro: none in both netlists, both databases and the GDS
- floorplan and scan check: ``FLOORPLAN CHECK PASS`` (56.1% at the
  floorplan, 16 synchronizer pairs at most 1.6 um apart, 39 VDD and 52 VSS
  feed points on the pads of the die)
- wires: every one of 82,638 signal nets has a wire, and the bad case fails
- views: ``VIEWS PASS`` in func and scan at SS, TT and FF, within 4.6 ps in
  func and 15.5 ps in scan; the bad case fails (381 port checks over 25 ps)
- abstract: ``LEF PASS``, and the moved-pin bad case fails
- pad currents: 155.95 mA on each rail, every pad drawing current, and the
  bad plan fails (Bilene-BSR Integration Notes, section 6)
- formal proofs: ``FORMAL PASS`` for the FIFO read enable (12,908 points),
  the ingress end event (4,507 points), the ingress reset write, and the
  derivative's two survivors
- unit benches: ``UNIT PASS``

The clock report at SS gives the port registers of clk_core 408.1 ps of
insertion with 18.1 ps of skew, and those of clk_egress 173.0 ps with 12.2
ps. It also shows the read clock pin of egress FIFO slice 0 at 68.7 ps at
SS, 65.0 ps at TT, over the 60 ps target, which sign-off's clock check (on
the register clock pins) does not judge.

6 What failed or went unchecked
===============================

- The FIFO macro's clock pin slew above stays open in release 1.1. The
  derivative's ``macro_clock_midway`` setting is the fix, and needs the
  trees and every later stage again.
- The release bars (``signoff run --release``) were not run on run 12; they
  allow no open item, so the payload goal fails them.
- The stops of OpenROAD under make in placement and global route are not
  explained (section 2).
- The run's placement was built outside make, and is not reproducible to
  the byte at 12 threads.
