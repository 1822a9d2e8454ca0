.. ============================================================================
.. v2_closure.rst
.. Closure run of the derivative on its frozen outline
.. ============================================================================

=====================================================
Closure of the Derivative (runs v2-9 to v2-12)
=====================================================

Run v2-9 builds the derivative ``bilene_bsr_v2`` (RTL of 1c0241a, three
engines) from synthesis on the frozen outline of 274.482 x 184.410 um, with
the flow settings that the first full pass (run v2-7, First Full Pass of the
Derivative) called for. Synthesis, floorplan and grid ran with the flow of
c46acef, placement and every later stage with the scripts of a2c8aef, whose
stage scripts the later commits up to c748463 leave unchanged for a full
build. Stages ran at 8 threads beside other runs of up to 12 threads in
all. Release 1.1 keeps its own settings (flow/levels/bilene_bsr.tcl), so its
recorded layout still rebuilds.

The closure is not routed yet. Run v2-9 took the flow's new settings
through placement, the trees, their repair and the shift-mode hold stage,
where every figure moved the way the first pass called for (sections 2 to
4). It was then stopped, for two reasons. Its synthesis carried only the
first of the three settings that the RTL comparison needs (section 6), and
its global route did not converge (section 5). Run v2-10 builds the
derivative again from synthesis at 8aae154, with every synthesis setting,
and from the floorplan on at d4ed0b8, with engine regions that the placer
no longer packs.

Run v2-10 placed at +1.4 ps core, +37.2 ps egress and +4.2 ps reset bound
(111,018 cells, 58.3% utilization), its trees read 39.1 ps of clock pin
slew at worst at TT, and its repair ended at +30.5 ps core, +45.8 ps egress
and +33.6 ps reset bound, with hold at +14.8 ps (117,326 cells, 4,175 hold
buffers). Its shift-mode hold stage is built, and its global route,
detailed route, ECO, final stages and sign-off are the next steps. The placement is shown in v2_closure_place.png.

Runs v2-11 and v2-12 (sections 8.1 to 8.3) followed. Run v2-11 builds the
derivative from the RTL with the repairs of both levels; its detailed route
did not converge on a band whose engines' columns were 68% full. Run v2-12
places that netlist again with the band evened out, splits the wide clock
leaf nets that the spread placement left, and routes globally with more of
M2 and M3 held back.

1 Configuration
===============

The derivative's configuration (signoff/bilene_bsr_v2.toml, with
designs/bilene_bsr_v2.json) runs its malformed run as ``+test=malformed
+case=malformed_three_engines +ready_percent=60 +seed=11``, and the release
keeps ``malformed``. The variant ``three_engine_cases`` and the pending rows
on the engine count are gone, since nothing needs them. The figures of the
derivative's own configuration at 845eac9 are listed below.

=========================================  ================================  ==========================
check                                      figure                            command
=========================================  ================================  ==========================
lock, design, bench                        3 passed, 12 of 12 runs, 15.203   ``signoff-quick``
                                           bytes per cycle
coverage                                   98.2% of lines, 97.2% of          ``signoff-coverage``
                                           branches
mutants                                    28 of 30 and 19 of 20             ``signoff-mutants``, 634 s
=========================================  ================================  ==========================

The three survivors of the draw (7, 21 and 106) are now proven equivalent
on their units (Bilene-BSR Design Specification, section 10). The sign-off
command does not read the project's proofs, so its counts stay as above.

=========================================  ==============================================================
proof                                      result
=========================================  ==============================================================
``make formal-map-arbiter`` (7)            no two engines ask for the map in one cycle (PDR, 38 s), and
                                           the mutant's arbiter equals the RTL's with one request a cycle
                                           (4,539 of 4,539 points, 9 s)
``make formal-engine-structure`` (106)     4,420 of 4,420 points, with three invariants of the engine
                                           proved by the same induction, 90 s
``make formal-fifo`` (21)                  as before (section 8.5 of the specification)
=========================================  ==============================================================

Each proof has a bad case that fails (``formal-map-arbiter-bad``,
``formal-engine-structure-bad``), and CI runs all four.

2 Placement on the frozen outline
=================================

The frozen core is 0.3% larger than the provisional one, yet its first
placement (the clean clone of 2df2331, on the netlist of run v2-7) read
-250.6 ps against -108.5 ps (run v2-8). The worst paths of both belong to
the same family, from an engine's parser pointer to its sequencer's word
and forward registers, and the cells of each path lie within about 20 um
of each other in both placements. What moved is the drive of the pointer's
fanout, listed below from the two stage reports.

=============================  =========================================  =========================================
stage of the path              provisional core (run v2-8)                frozen outline (clean clone of 2df2331)
=============================  =========================================  =========================================
pointer flop, SDFHx1           69.0 ps                                    138.9 ps
first buffers                  BUFx6f 37.9 ps, BUFx10 43.9 ps             BUFx24 64.4 ps
fanout buffers                 one BUFx2 of 64 loads, 152.9 ps            BUFx2 of 56 loads 135.5 ps, BUFx2 of
                                                                          64 loads 184.6 ps
arrival at the sequencer       1,152.9 ps                                 1,307.5 ps
=============================  =========================================  =========================================

Design repair at placement sizes nothing for timing, so the slack followed
the buffer sizes that it happened to pick, and every scan flop was barred
from resizing (SDF* among the cells kept from the repairs), so a pointer
flop that drives a wide net stayed at x1. The reset bound (-141.7 ps) ran
through the core reset synchronizer and a chain of eight BUFx5 that design
repair built. The egress figure (-146.7 ps) was a lockup latch clocked by
clk_core into the SI pin of a clk_egress flop of the FIFO, which the SDC
bounds only once the latches exist: the stage had read the SDC before it
stitched the chains.

The flow now reads the SDC again after the stitch, repairs setup at
placement on placement estimates (``place_setup_repair``), and lets timing
repair, but not design repair, resize scan flops among SDFHx1 to SDFHx4
(``scan_flop_sizing``). Design repair is kept from them because each flop
that it resized made it retime the flop's checks: with the flops free, its
pass inside global placement had not ended after 42 minutes, against about
10. The figures before and after are listed below.

=====================================  =========  ==========  ==========  ===========  =========
placement                              flow       core (ps)   egress      reset bound  cells
                                                              (ps)        (ps)
=====================================  =========  ==========  ==========  ===========  =========
provisional core, netlist of v2-7      c88213d    -108.5      -161.4      -6.2         110,152
frozen outline, netlist of v2-7        2df2331    -250.6      -146.7      -141.7       110,226
frozen outline, netlist of v2-7        a2c8aef    +7.8        +10.4       +6.4         110,223
frozen outline, run v2-9's netlist     a2c8aef    +2.3        +20.2       +7.8         109,729
=====================================  =========  ==========  ==========  ===========  =========

On the netlist of run v2-7 the setup repair took the stage from -252.8 ps
to -14.4 ps in 2 minutes with 49 resized cells, 3 removed buffers and 7
scan flops upsized, and legalization then gave +7.8 ps.

3 Clock slew at TT
==================

Run v2-7's 155 pins over the limit were leaves of the packer word clock
gates, whose 32 sinks spread over about 50 x 100 um in its unfenced
placement. With the engines held in their slots, each packer word's sinks
spread over 8 to 16 um by 19 to 44 um (frozen outline, netlist of v2-7).
The tree stage now reports the worst clock pin slew at TT on its own
estimates (scripts/clock_report.tcl, run by the tree target), and the
derivative's trees are held to 50 ps there, 10 ps under the limit, because
run v2-7's worst pin rose from 108.5 ps on the trees' estimates to 117.6 ps
at sign-off. ``make clock-slew-bad`` shows the target stopping a tree.

The trees were built three ways on the same placement (frozen outline,
netlist of v2-7). The worst pin at TT is listed below.

=========================================  ==============  ================  ===============
trees                                      worst pin (ps)  worst register    register skew
                                                           pin (ps)          at TT (ps)
=========================================  ==============  ================  ===============
stock clustering                           70.7 (FIFO      under 34.2        44.3
                                           slice rclk)
clusters of 16 within 30 um, SRAM clock    40.0            31.4              52.4
buffers halfway
stock clustering, SRAM clock buffers       40.0            under 26.7        44.3
halfway
=========================================  ==============  ================  ===============

The FIFO slice's read clock got its own buffer beside the nearest clk_egress
leaf buffer, 40.3 um from the pin, and drove that wire at 70.7 ps. The
buffer now stands halfway to the pin (``macro_clock_midway``). Smaller
clusters gave no better leaves and 8 ps more skew, so the stock clustering
stays. Run v2-9's trees read 38.3 ps at worst (the same FIFO pin), and no
pin over 60 ps.

4 Setup margin into the route
=============================

Run v2-7 read +15.1 ps at global route, +14.3 ps on the routed layout with
placement estimates and -7.1 ps on its own extraction. That loss of 22 ps
left setup to its ECO, whose slew buffers forced the reroute. The
derivative's repair after the trees and its repair at global route now aim
30 ps above the target (``repair_setup_margin`` and ``grt_setup_margin``),
against 20 and 15 before, so that the ECO should need only same-footprint
threshold-voltage swaps. Run v2-9's stages up to the shift-mode hold stage
are listed below against run v2-7's (SS setup and FF hold in func, placement
estimates).

==============  =======  =======  ==========  ==========  ==========  ==========  ==========
stage           cells    cells    core WNS    core WNS    egress WNS  core hold   core hold
                v2-9     v2-7     v2-9 (ps)   v2-7 (ps)   v2-9 (ps)   v2-9 (ps)   v2-7 (ps)
==============  =======  =======  ==========  ==========  ==========  ==========  ==========
floorplan       112,142  --       -71.0       --          --          --          --
placement       109,729  111,222  +2.3        -116.1      +20.2       -11.4       -11.3
clock trees     111,682  113,305  -188.1      -254.5      -0.2        -273.6      -293.7
repair          115,747  118,850  +30.2       +18.8       +71.4       +14.6       -0.8
scan hold       115,765  --       --          --          --          +15.0       --
==============  =======  =======  ==========  ==========  ==========  ==========  ==========

The repair after the trees resized 71 cells and inserted 145 buffers for
slew, resized 262 cells (108 up, 154 to a faster threshold voltage) and
inserted 17 buffers for setup, and inserted 3,900 hold buffers for 2,097
endpoints, against 5,299 in run v2-7. The shift-mode stage added 18. The
reset bound reads +32.6 ps after the repair. The gap between global route
and extraction is measured again once the route is extracted.

5 Global route and the route's time
===================================

Run v2-7's detailed route took 5 h 8 min at 12 threads, with a peak of
47.5 GB. It met 47,220 markers after its first pass against run 11's
31,504, for 984,469 um of wire against 718,806 (1.37 times, on a die 3%
larger), and its pin access took 22 min against 3. The markers per um of
wire were about the same (0.048 against 0.044), so the route was slow
because the block wires more in nearly the same area. Of the first pass's
markers, 20,190 were end-of-line and keep-out markers on M2, and global
route had filled M2 to 52% and M3 to 43% while M5 stood at 14% and M7 at
1%.

Two changes followed from that. The derivative's route runs under jemalloc
where the machine has it, since glibc held run v2-7's router at 40 GB
between its passes, and the router keeps its marker report after every
pass, so that the first pass can be read by layer, kind and place. Global
route was to keep more of M2 and M3 for pin access (0.50 on M2, 0.40 on
M3, 0.25 on M4 and 0.10 above, in place of 0.25 on every layer).

On run v2-9's placement, global route did not converge with that setting,
nor with two others, as listed below. Each ran on the shift-mode hold
stage's database, and none ended within the session. Run v2-7's placement,
with its engines unfenced, had needed 9 extra iterations and 4.6 minutes.

========================================  ===========  ===========  ==========================
layer adjustments                         pin access   extra        state
                                          (min)        iterations
========================================  ===========  ===========  ==========================
M2 0.50, M3 0.40, M4 0.25, M5-M7 0.10     12.4         27           stopped after 77 min
M2 0.40, M3 0.30, M4 0.20, M5-M7 0.10     18.6         32           stopped after 88 min
0.25 on every layer (run v2-7's)          20.3         23           stopped after 64 min
========================================  ===========  ===========  ==========================

Since run v2-7's own setting did not converge on it either, the cause lies
in run v2-9's placement and not in the adjustments. Its engine regions were
sized at an engine density of 0.55, but the placer pads every cell by a site
on each side and saw each region 70.8% full against its target density of
0.60 (GPL-0019), so it packed the engines, and the band became the busiest
part of the block. Run v2-10 sizes the regions at 0.45, where the placer
sees them 57.9% full, and the three regions fill their slots (25.5 to 161.0
um, 1 um apart). The layer adjustments are back at 0.25 on every layer, in
a file of the level's own (flow/levels/bilene_bsr_v2_route.tcl), so that a
later change reruns global route alone. A global route of each placement alone (placement database, 0.25 on every
layer, no pin access, no repair) was started to compare them. Run v2-10's
reached its sixth extra iteration 10.4 minutes into global route, where
run v2-9's took about 18, but at the stop run v2-10's had made 12 extra
iterations in 34 minutes and run v2-9's 15 in 46, at about the same rate,
and neither had ended. The cure is not shown, and the regions may not be
the whole cause.

The gap from global route to extraction, the route's time and its peak
memory are still to be measured on the closure run.

The cause was then found on a placement of the RTL at a46c6c5 with the
flow of e019dbe (engine regions at 0.45, as in run v2-10). Global route of
the placement alone (``global_route -allow_congestion`` with 20 extra
iterations at most, no pin access) left 55 gcells one track over after its
20 iterations, every one in the column from x = 104.88 to 105.45 um and
from y = 64 to 138 um, on the horizontal layers M2 (16), M4 (32) and M6 (7).
The power grid is the same in every 5.4 um column, so the column is the
place where the most nets cross the band, between the two western engines
and the mover. The placer's regions leave the engines at 45% of their area,
so the engines themselves are not packed. Three placements of the same
netlist, and a second setting of the adjustments, were routed alike:

==========================================  ===========  ==========  ===========  ===========  ==================
placement and adjustments                   extra        global      wire (um)    M2 usage     engine registers
                                            iterations   route                                 (x, um)
==========================================  ===========  ==========  ===========  ===========  ==================
engines fenced, 0.25 on M2 to M7            20, 55 over  9 min 57 s  1,303,068    47.6%        in their slots
engines unfenced, 0.25 on M2 to M7          3            2 min 16 s  1,151,163    51.5%        154.6, 142.0 (east)
fenced pass, engines free in the second     0            39 s        1,178,310    --           95.6 for engine 0
engines fenced, 0.25 on M2 and M3, 0.10     converged    2 min 13 s  1,231,537    45.0%        in their slots
on M4 to M7
==========================================  ===========  ==========  ===========  ===========  ==================

With 0.10 on M4 to M7 the fenced placement routes globally without
overflow (M4 33.9%, M5 14.9%, M6 27.3%, M7 2.8%), keeps the engines where
the floorplan puts them, and leaves M2 less full than run v2-7's unfenced
route, so the derivative routes with these adjustments
(flow/levels/bilene_bsr_v2_route.tcl). Freeing the engines for the second
pass moved engine 0's registers out of its slot, and without the fences
engines 0 and 1 left theirs for the east end, so both fail the floorplan
check.

6 RTL comparison
================

The ``rtl`` check of the first full pass found 375 RTL registers without a
partner, 4,450 of 14,339 next states that differed and 23 undecided. Three
synthesis settings of the derivative alone (flow/levels/bilene_bsr_v2.mk,
read by flow/synth_keep.tcl) remove every cause, as the specification's
section 9.1 describes: arrays with a write port become one register per
word before the coarse pass, registers without a reset start at 0, and no
state machine is recoded. Each step was compared by the check alone on the
database that synthesis writes, and the last passes.

::

   PASS  rtl          7 of 7 items passed, 2290 s
     registers: 14642 of 14657 registers' next states proved equal to the RTL
     macros: 1988 of 1988 macro inputs proved equal to the RTL
     random: 0 differences from the RTL in 64 random runs of 20000 cycles

Run v2-9 had been synthesized with the first setting alone, which leaves 91
registers without a partner, so it cannot pass the check. Its stages up to
the shift-mode hold stage stand as the evidence of sections 2 to 4, and run
v2-10 builds the derivative again from synthesis at 8aae154, with all three
settings. Release 1.1's synthesized netlist is byte for byte the same with
the new scripts.

7 Corner spacing beside rerouted nets
=====================================

The router reads a held special wire written without a shape as half a
wire width longer at each end, so a held wire's corner ran alongside a
rerouted wire's corner instead of diagonal to it, and the pair was checked
as side spacing, which passes (ECO Reroute of the Changed Nets Only,
section 6). On run v2-7's ECO case, its own checker found 8 of sign-off's
153 markers with the held nets read that way, and all 153 with each held
wire given ``+ SHAPE COREWIRE``. The reroute now writes that shape, and its
trial on the same case cleared the 101 corner-spacing markers beside held
nets in the checked windows, and its router markers fell to 0 in six
passes (the old session ended on 4). The derivative's repair margins (section
4) aim at an ECO with no reroute at all.

8 CI
====

CI now places each level with ``PLACE_STOP=global`` (a legal placement of
the floorplan, with no grid, no timing-driven mode and no design repair),
runs each level's flow and benches in makes of their own, runs Yosys once
a level in place of twice, and shifts the scan chains in four sessions. Every
check that CI ran before still runs, on the CI placement where it reads a
placement, and ``--early`` gives the same verdict on it (PARTIAL, 4
passed) as on the full placement. The full flow rebuilds the clean clone's
placements of 2df2331 byte for byte. On a clean clone at c748463 with an
empty HOME, ``.ci/run`` passed in 29.5 minutes (1,769 s), against 54.8 at
2df2331, on a machine shared with this run's repair and global route and
two other sessions (load average 15 to 23 on 15 cores), and at 484b5ef,
with the derivative's new synthesis, in 31.7 minutes (1,904 s) at a load
average of about 19. At 2a1c52d, with the cases beyond sign-off and the
model's tests added, it passed in 10.6 minutes (636 s) under ``nice -n 19``
beside two layout runs, at a load average of 4 to 5.

8.1 Run v2-11
-------------

Run v2-11 builds the derivative from synthesis with the RTL of 42f084d,
which carries the repairs that both levels share (Bilene-BSR Design
Specification, section 9.2), and the flow of 44b8664, whose global route
takes 0.10 on M4 to M7 (section 5). Each stage ran under make at 3 or 4
threads beside release run 12. Its global route converged on the
shift-mode hold stage's database, after the trees and their repairs:

=================  ========  ===========  ==========  ==========  ==========  =========
stage              cells     cell area    core WNS    egress WNS  reset       FF hold
                             (um2)        (ps)        (ps)        bound (ps)  (ps)
=================  ========  ===========  ==========  ==========  ==========  =========
placement          111,007   14,673.8     +2.1        +16.0       +5.0        -10.7
repair             117,103   15,474.7     +29.9       +48.0       +31.5       +14.8
global route       117,246   15,509.4     +30.0       +70.4       +31.0       +10.2
=================  ========  ===========  ==========  ==========  ==========  =========

The floorplan check passes all 15 items on its placement, with the engine
registers centred at x = 54.2, 95.6 and 134.3 um, each in its slot, and the
bump plan of the frozen die. The trees' worst clock pin slew at TT is
35.1 ps (the FIFO's rclk). Global route took 5 extra iterations and 1 min 39 s, and ended with
no overflow at 29.4% of the resources (M2 44.7%, M3 41.7%, M4 36.0%, M5
17.9%, M6 27.4%, M7 3.2%) and 1,297,574 um of wire. The pin access before
it took 11 min and the whole stage 30 min at 3 threads.

The build folder was lost with its machine before the route could run to
its end, and run v2-11 was built again from synthesis on a new machine by
``make LEVEL=bilene_bsr_v2 grt NUM_CORES=12`` (RTL 42f084d, flow 7b87d5e,
whose stages up to global route equal 44b8664's). Every figure of the table
above came out the same to the last digit at 12 threads, the cell counts
included, and no stage stopped with signal 11 under make. Synthesis to
global route took 1 h 38 min.

Detailed route then ran alone at 14 threads under jemalloc (the library was
mapped into the router), by ``make LEVEL=bilene_bsr_v2 route
NUM_CORES=14``:

=====================  ============  ============  ===========  ============
step                   elapsed       CPU time      markers      peak memory
                                                   after it     (GB)
=====================  ============  ============  ===========  ============
pin access             4 min 42 s    1 h 4 min     --           3.1
first pass             51 min 18 s   11 h 30 min   72,739       43.6
second pass            1 h 18 min    17 h 24 min   23,227       44.1
third pass             1 h 5 min     14 h 25 min   22,579       44.1
=====================  ============  ============  ===========  ============

Run v2-7's route, under glibc with four arenas, had 47,220, 7,477 and
5,515 markers after the same passes, with 11 h 45 min, 13 h 47 min and
9 h 30 min of CPU time. The first pass's count is the same as the earlier attempt's. That
attempt's record gave the pass as 35 min 1 s at 8 threads; a pass of
11 h 30 min of CPU time cannot end in 35 min at 8 threads, so that time was
misread and is withdrawn. The router writes its marker report from the second pass on
(``reports/6_2_route_drc.rpt-1.rpt``), none after the first. Of the
22,278 markers that the second pass's report lists, 17,786 (80%) lie in
the band's western part (x = 32.2 to 152.2 um, y = 44.2 to 140.2 um),
about a quarter of the core, and 3,281 (15%) in its eastern part. The
most common kinds are end-of-line keep-out on M2 (5,455), M4 (2,589) and
M3 (1,597), spacing on M3 (2,226) and shorts on M2 (1,768).

The third pass removed 3% of the markers, so the route was stopped after
it, 3 h 20 min into the stage, as not converging. Its third report lists
21,873 markers, 18,007 (82%) of them in the band's western part. The
machine's swap was not touched.

8.2 The band's fill
-------------------

The congestion map of run v2-11's global route (v2_closure_congestion.png,
drawn by the stage) is red over the band's western half, where the three engines sit, and much cooler east of
x = 150 um. ``make LEVEL=bilene_bsr_v2 band-density`` reads the standard
cells of the global-route database by 30 um column of the band (y = 44.2
to 140.2 um, between the SRAM rows, less the macros that stand in it):

=================  ==========  ======
column (um)        cells       fill
                   (um2)
=================  ==========  ======
2.2 to 32.2        909.3       33.4%
32.2 to 62.2       1,958.6     68.0%
62.2 to 92.2       1,929.5     67.0%
92.2 to 122.2      1,928.3     66.9%
122.2 to 152.2     1,968.8     68.3%
152.2 to 182.2     1,454.0     50.5%
182.2 to 212.2     1,353.9     47.0%
212.2 to 242.2     1,369.4     50.0%
242.2 to 272.3     484.4       32.6%
=================  ==========  ======

The engines' columns stand at 67 to 68%, against 47 to 51% for the mover
and egress columns. The engine regions hold each engine's own cells at
45% of their area (58% as the placer counts them, with its padding;
section 5); the rest of each column is logic that the second
placement pass, the repairs and the trees put around the held engines.
The fenced placement also wires 13% more than the unfenced one (section 5,
1,303,068 against 1,151,163 um at global route). These are the likely
causes of the route's slow convergence, whose markers after the second
pass lie 80% in these columns (section 8.1): run v2-7, whose engines were not
fenced, routed the derivative's logic before the repairs, on an earlier
outline, with 35% fewer markers after its first pass and 68% fewer after
its second. Freeing the engines for the second pass took them out of
their slots (section 5). The ways left within the frozen die are to keep
logic that is not an engine's (descriptors, dispatcher, the mover's
repair buffers) east of x = 150 um, where the band is half full, and to
give each engine region a larger share of its slot. Neither has been
tried.

8.3 Run v2-12
-------------

Run v2-12 keeps run v2-11's synthesis, floorplan and grid (RTL 42f084d) and
lays the derivative out again from placement with the flow of a70acb9,
which makes three changes, each taken from a figure of run v2-11 or of this
run's own earlier stages. Placement and the tree stage of the chosen
settings ran at 7 and 2 threads outside make, each with a copy of the
committed scripts in a folder of its own, and their databases were taken
into the build folder; the later stages ran under make at 14 threads.

*Placement.* With no change, the second placement pass put other logic
into the engines' columns at the same fill as elsewhere (about 1,250 um2
per 30 um column, run v2-11), on top of the held engines (900 um2 each),
since the placer charges a held cell at the target density too. A partial
blockage over each engine region for that pass (``engine_band_density``,
the percent of its sites left to the placer) leaves the other logic less
room there; it is removed before legalization. Two values were placed
side by side:

=================  ==========  ==========  ==========
column (um)        run v2-11   60%         45%
=================  ==========  ==========  ==========
2.2 to 32.2        30.5%       45.2%       46.7%
32.2 to 62.2       63.8%       53.6%       51.0%
62.2 to 92.2       62.7%       52.1%       49.6%
92.2 to 122.2      63.7%       53.2%       50.3%
122.2 to 152.2     65.3%       54.1%       50.8%
152.2 to 182.2     48.6%       46.2%       47.2%
182.2 to 212.2     45.8%       46.3%       49.0%
212.2 to 242.2     46.4%       46.8%       47.2%
242.2 to 272.3     31.5%       47.5%       46.7%
core WNS (ps)      +2.1        +2.5        +2.3
=================  ==========  ==========  ==========

These are the band's columns after placement (``scripts/band_density.tcl``
on each ``4_place.odb``). At 45% the fill is even across the band, within
46.7 to 51.0%; the placer's wire length rose from 822.7 to 885.7 mm
(8%). Both went through the trees, their repair, the shift-mode hold stage
and global route; at 45% global route found less wire (1,374,238 against
1,391,378 um after its first pass), and 45% was kept.

*A judging route.* Run v2-11's global-route adjustments were kept for a
first route of the 45% placement at 14 threads under make. Its first pass
took 44 min 25 s (9 h 51 min CPU, peak 44.0 GB) and left 57,132 markers,
against 72,739 for run v2-11. Of these, 35,802 lay on M2 (18,535
end-of-line keep-out, 6,807 to recheck, 5,224 shorts, 3,771 end of line,
1,465 spacing) and 11,917 on M3, where global route had used 49% and 44%
of the tracks, against 19 to 39% on M4 to M6 and 3% on M7. The route was
stopped after that pass, because its trees broke the clock slew limit
(below).

*Trees.* The tree builder clusters the sinks of a small gated tree by its
buffers' load limit, not by distance. With the engines' columns emptied,
the context registers of each source spread across the band, and their
leaf nets, 4 to 9 pins on a BUFx16f, reached 100 um: 107 clock pins were
over 60 ps of slew at TT, 115.5 ps at worst (``scripts/clock_report.tcl``
on the tree stage). Neither ``-distance_between_buffers 30`` (112.8 ps)
nor ``-sink_clustering_max_diameter 40`` (115.5 ps) changed those nets.
The tree stage now splits every net of the tree whose driver and register
or clock-gate pins spread over ``clock_leaf_span`` (40 um): the pins go
by position into groups no wider than that, each with a BUFx8 at its
centre. It split 36 nets with 70 buffers, and the worst clock pin read
24.1 ps at TT, with none over 60. The registers' skew at TT rose from
52.9 to 60.5 ps, and the port registers' stayed at 21.0 ps.

*Global route.* To move wire off M2 and M3, their adjustments were raised
to 0.50 and 0.35, with M4 to M7 left at 0.10. On the shift-mode hold
stage of the 45% placement, without pin access, global route then
converged without overflow after 9 extra iterations (against 5), with
25% less demand on M2 (350,580 against 464,811), 8% less on M3 and 2.5%
more wire (1,401,830 against 1,367,762 um). At 0.45 on M2, 0.30 on M3 and
0.15 above it had not converged after 12 extra iterations and was stopped.

The chosen settings then ran from the tree stage to global route (the
tree stage at 2 threads outside make, the rest under make at 14 threads,
beside a CI run for part of the time):

=================  ========  ===========  ==========  ==========  ==========  =========
stage              cells     cell area    core WNS    egress WNS  reset       FF hold
                             (um2)        (ps)        (ps)        bound (ps)  (ps)
=================  ========  ===========  ==========  ==========  ==========  =========
placement          112,028   14,850.4     +2.3        +34.2       +9.3        -10.9
repair             118,378   15,709.2     +29.4       +72.4       +32.3       +9.1
global route       118,784   15,780.1     +30.3       +91.7       +30.5       +10.1
=================  ========  ===========  ==========  ==========  ==========  =========

Global route took 9 extra iterations and 8 min 2 s, and ended with no
overflow (M2 56.7% of its derated tracks, M3 49.1%, M4 46.4%, M5 24.3%, M6
32.8%, M7 5.7%) and 1,408,110 um of wire; pin access before it took 4 min
34 s, and the whole stage 37 min 40 s. Its band fill by column is 48.2 to
53.8% (``make LEVEL=bilene_bsr_v2 band-density``), against 32.6 to 68.3%
for run v2-11. The placement is shown in v2_12_place.png and the global
route's congestion map in v2_12_congestion.png; the map scales each layer
by its derated tracks, so with half of M2 reserved it reads hotter than
run v2-11's, and it cannot be compared with that map by colour.

A first detailed route, by ``make LEVEL=bilene_bsr_v2 route NUM_CORES=14``,
left 45,631 markers after its first pass and 7,958 after its second, and
was stopped in its third, 2 h into the stage, because its session had to
end. The route was then run again from the start on the same global route
database, alone at 14 threads under jemalloc, with make's own command line
for the stage (the new checkout's file dates had made make call for a new
synthesis; the stage databases were then dated in their order, so that the
later stages run under make). Its first two passes ran beside the benches
of the cases beyond sign-off and two one-thread quick sign-off runs, and
took 15% longer than the first attempt's; they left the same marker counts,
so the route repeats at 14 threads.

=====================  ============  ============  ===========  ============
step                   elapsed       CPU time      markers      peak memory
                                                   after it     (GB)
=====================  ============  ============  ===========  ============
pin access             3 min 26 s    47 min        --           3.1
pass 0                 43 min 24 s   9 h 40 min    45,631       43.8
pass 1                 58 min 0 s    13 h 4 min    7,958        44.2
pass 2                 43 min 42 s   9 h 45 min    6,626        44.2
pass 3                 30 min 57 s   6 h 35 min    246          44.2
pass 4                 8 min 19 s    58 min        15           44.2
pass 5 (guide tiles)   5 min 48 s    13 min        7            44.2
pass 6 (guide tiles)   3 min 55 s    8 min         7            44.2
pass 7 (stubborn       18 min 43 s   4 h 14 min    0            44.2
tiles)
whole route            3 h 32 min    44 h 37 min   0            44.2
=====================  ============  ============  ===========  ============

The route ended with no marker and no antenna violation, 1,170,231 um of
wire and 1,455,484 vias; the stage took 3 h 39 min 46 s. The passes are
numbered as the router numbers them, pass 0 being the first. Pass 2 removed
only 17% of the markers (run v2-11's pass 2 removed 3%, leaving 22,579),
but pass 3 then removed 96% of them. After the router
had written the database and the stage report, OpenROAD stopped with
signal 11 in the router's destructor on exit (a free under jemalloc), and
the stage returned 139, so under make the stage would fail although its
database is whole. The stage report, with placement parasitics on the
routed database, gives setup +29.7 ps core, +88.8 ps egress and +38.4 ps
reset bound at SS and hold +6.0 ps core and +15.1 ps egress at FF. The
routed layout is shown in v2_12_route.png.

*ECO stage* (``make LEVEL=bilene_bsr_v2 gds NUM_CORES=14``). On the
extracted route the block enters at setup -44.5 ps core at SS (global
route's estimate was +30.3 ps, so 75 ps went to the routed parasitics),
+92.3 ps egress and +23.1 ps reset bound, hold +0.2 ps core and +14.6 ps
egress at FF, and 41 pins over their slew or capacitance limit. The swaps
took 614 cells to SLVT in two rounds (-8.5 ps), 9 cells back to RVT for
hold (+5.0 ps at FF), and 9 drivers to SLVT against the electrical misses
(23 left), and the drive steps kept 2 stronger cells (+3.4 ps at SS). The
repair of the 23 electrical misses then stopped the stage: global route's
incremental update reported congestion too high (GRT-0232) on the grid of
the routed block, which it routes at full capacity without the level's
adjustments. The update's guides only steer the reroute of the touched
nets beside held wires, which the reroute session, the marker stage and
the deck judge, so the stage now lets the incremental update keep its
overflow (``-allow_congestion``, f1bd0e8). The stage run again reached the same
figures, changed 4 cells for the repair and touched 11 nets, and its
reroute session routes 370 nets, 359 of them only because they have a
shape within the 1.0 um halo of a changed cell in the dense band, against
the other 119,364 nets held: 1,940 markers after its first pass (6 min
16 s, 14 threads, peak 20.2 GB). The session's passes fell to 517, 425,
116 and 50 markers in 25 minutes and to 3 at its 24th and last pass, after
53 min 13 s. It then stopped on its own check: 72 nets that were not on
its list had no wire (clk_core among them), although the routed database
has none without a wire (a count on 6_2_route.odb), so the nets lost their
wires inside the ECO stage, after the touched nets were listed; global
route's incremental work, which reported that it had dropped the non-default
rule of two clock nets to ease congestion, is the one step there that
reroutes nets no changed cell touches. The stage then fell back to routing
the whole block, which was stopped. The ECO stage then added every net
without a wire after the incremental end to the nets it reroutes
(6e5f7d5). Run so, the stage listed 83 nets without a wire (the 11
touched and those 72), routed 442 nets in 1 h 15 min and left 8 markers
after its 24th pass, and the extraction of its result read -17.2 ps of
setup at SS and -19.8 ps of hold at FF: the launch of the worst path left
the clock port 111.0 ps late against 78.5 ps on the routed database, because clk_core and
the engine clock nets had been rerouted. That run was stopped at its
marker stage.

The 72 nets were those of the drive-strength trials. Those trials ran
inside global route's incremental window, and the router marks the nets
of every cell whose master changes, even a trial that is undone at once;
the 28 undone trials lay on the worst paths, launch clock included, since
the trials walk every cell on a path. The trials now run before the
window, and the 2 kept steps are undone and made again inside it
(0d9157f). Run again, the stage reached the same figures up to the repair,
and the incremental end left only the 11 touched nets without a wire.

=====================  ============  ===========  ============  ============
stage                  setup core    TNS core     hold core     slew or
                       at SS (ps)    at SS (ps)   at FF (ps)    capacitance
                                                                misses
=====================  ============  ===========  ============  ============
ECO entry (extracted   -44.5         --           +0.2          41
route)
ECO before reroute     +3.4          0            +5.0          23
(its own reading)
ECO extracted, after   -16.9         -127.7       -1.9          28
its reroute
marker stage           -16.9         -127.7       -1.9          28
swap stage             -5.8          -24.5        +1.8          28
=====================  ============  ===========  ============  ============

Egress setup stayed at +92.3 ps and egress hold at +14.6 ps, and the reset
bound at +16.7 ps. The reroute session routed 379 nets, 368 of them from
the 1.0 um halo, against 119,427 held, in 34 min 12 s at 14 threads (peak
21.3 GB): 2,399 markers after its first pass, then 782, 687, 182, 88, 42,
29, 26, 26, 2, 2, 1, 1 and 0 after its 14th; the ECO stage took 52 min 53 s,
and the marker stage found no marker. The refactored stage of 03d8576
(its swap loops moved to a shared file) ran again in a second build folder
from the same routed database at 14 threads, printed the same ECO lines
and the same marker counts pass for pass down to 0, and was stopped before
writing its database.

The ECO judges its changes on the parasitics of the route before them,
and its reroute of the 368 halo nets changed those wires: setup fell from
+3.4 ps by its own reading to -16.9 ps extracted, on paths of the third
engine's sequencer (``word`` to ``forward``) and of ingress. A swap stage
(``6_5_eco_swaps``, 03d8576 and 99afc0e) now reads the extraction of the
rerouted database and mends it with threshold-voltage twins alone, which
keep every wire: 24 cells to SLVT (-16.3 ps, since the paths' data cells
were already SLVT), 18 capture-clock steps (endpoint registers to SLVT, and
six leaf buffers of the third engine's tree from SLVT to LVT, which delay
the capture clock; -5.8 ps), and 12 cells to RVT for hold (+1.8 ps at FF).
Six endpoints still miss setup, all ``forward`` bits of the third engine's
sequencer launched from ``word[27]``, whose path is SLVT throughout and
whose capture leaf was already delayed. The final and GDS stages then ran;
the final layout is shown in v2_12_final.png.

A sign-off run without ``--record`` on the swap stage of 03d8576 (swaps
alone, -16.3 ps) failed on slack and electrical and was stopped during its
deck windows. The sign-off run with ``--record`` on the layout of 99afc0e
(``make LEVEL=bilene_bsr_v2 signoff SIGNOFF_ARGS=--record NUM_CORES=8``)
passed lock, design, grid, bench, crossings, coverage, equivalence, gate
simulation, LVS, parasitics, corners, power, IR drop, macros, exceptions,
constraints, clocks (clock slew at TT among them) and RTL, and failed two
groups:

- slack: setup at SS in func, -5.8 ps on five listed paths; hold at FF in
  scan_shift at five ``scan_out`` ports, -20.4 ps at worst (``scan_out[10]``
  from ``u_egress_fifo.read_binary[6]``, clocked on clk_egress, against the
  core clock's mean arrival of 225 ps at FF, to which the shift mode ties
  those ports), and one hold miss at TT in scan_shift (-2.7 ps). The
  shift-mode hold buffers of those paths are RVT already, so no swap mends
  them; a delay cell is needed, and the ECO stages judge hold in func mode
  only.
- electrical: 29 pins over the 320 ps slew limit at SS (393.8 ps at worst,
  ``_155888_/A2``), 10 at TT and 9 at FF, in both modes: the ECO's 23
  misses after its twins and those its reroute added; its repair changed 4
  cells and cleared none of them for good.

The deck's sampled windows (drc) and the mutants pass too. The routing
check fails on one marker, M4 end-of-line keep-out and spacing between VDD
and ``_053728_`` at (153.904, 48.849) um, which neither the ECO's reroute
nor the marker stage reported; it is not traced. The verdict is SIGNOFF
FAIL (25 groups passed; routing, slack and electrical failed), with 122.1
mW at TT and 1,170,784 um of wire; the run wrote the level's figures to
``runs/signoff.csv``.
9 What failed or went unchecked
===============================

Run v2-12 is routed with no marker and has run through its ECO, marker,
swap, final and GDS stages (section 8.3); it does not meet sign-off. The
items below stay open.

- Setup at SS: -5.8 ps on six endpoints of the third engine's sequencer
  after the swap stage, because the ECO's reroute of the nets in its 1.0 um
  halo (368 nets for 4 changed cells) lengthened wires that its own
  judgement had read as met (+3.4 ps before the reroute, -16.9 ps after).
  The halo takes in about 90 nets per changed cell in the dense band.
- Hold at FF in scan_shift: five ``scan_out`` ports, -20.4 ps at worst
  (and one miss at TT, -2.7 ps),
  launched on clk_egress against the core clock's mean arrival; the ECO
  stage does not judge the shift mode and inserts no delay cell for it.
- Slew at SS: 29 pins over 320 ps, which the ECO's twins and repair do not
  clear.
- Routing: one M4 marker between VDD and ``_053728_`` at (153.904,
  48.849) um in sign-off's routing check, not reported by the router.
- Each of these needs cells that move wires, so a further ECO pass with a
  reroute, judged after that reroute, is needed; it has not run.
- The route's time (aim under 3 hours at 12 threads) is not met: run
  v2-12's route took 3 h 33 min at 14 threads, and its peak memory of
  44.2 GB is over the aim of 40 GB, though the machine's swap was not
  touched.
- OpenROAD stops with signal 11 on exit from the route stage, after the
  database and report are written (section 8.3), so ``make LEVEL=bilene_bsr_v2
  route`` fails on a whole route; the cause is not traced.
- Global route's estimate of setup lost 75 ps to the routed parasitics
  (+30.3 ps to -44.5 ps core at SS), and the ECO needed 614 SLVT swaps and
  2 stronger cells to close it; the cause of the gap is not traced.
- The wide leaf nets are split by the tree stage's own geometry rule; the
  split's effect on skew is read only at the tree stage (registers 60.5 ps
  at TT, against 52.9 ps before the split on the same placement), and on
  routed parasitics not at all.
- The ECO reroute's fix was tried only in 20 windows of run v2-7's ECO
  case. One corner-spacing marker between two rerouted nets (``_050513_``
  and net22575 on M3) was not reported by the router in either session, and
  was not traced.
- The RTL comparison passes on the synthesized database, and has not been
  run on a final netlist with scan. Timing without the state recoding is
  seen only at run v2-10's placement.
- The floorplan log of run v2-9 was overwritten by a floorplan stage that
  make started and that was stopped at once (its database and report are
  intact).
