.. ============================================================================
.. v2_trial_placement.rst
.. Trial synthesis and placement of the derivative at SS
.. ============================================================================

=================================
Trial Placement of bilene_bsr_v2
=================================

The derivative ``bilene_bsr_v2`` was synthesized and placed with the
current RTL and ``BSR_V2`` defined, which gives four engines on the
release's payload buffers. That netlist stands in for the derivative's RTL
until the pooled banks, shared descriptor entries and mover command queue
land. Synthesis ran at commit ca76046 (``make LEVEL=bilene_bsr_v2 synth``).
Floorplan, power grid and placement ran as run v2-1 at commit 32705e6 and
again as run v2-5 at commit de4a555, whose placement stage is run v2-1's
with a longer comment, and run v2-5 gave the same stage report and paths
as run v2-1. Every run used 8 threads on CPUs 0 to 7
(``taskset -c 0-7``, ``NUM_CORES=8``). Timing is at SS in func with ideal
clocks, scan flops in place, the clock gates of the netlist, 5% OCV and
30 ps of setup uncertainty, as the flow's stage report gives it.

1 Size
======

The outline was derived from the synthesized netlist as the release's was
(Bilene-BSR Design Specification, section 7.6). The figures of synthesis
and of run v2-5's placement, the same as run v2-1's, are listed below.

==========================  ===================  ===================
figure                      synthesis            run v2-5, placed
==========================  ===================  ===================
cells (no taps, no macros)  104,704              104,601
taps                        --                   6,278
macros                      22                   22
cell area (um2)             12,628.1             13,893.0
utilization                 55.8% at floorplan   58.5%
SLVT share                  17.8%                11.4%
die (um)                    270.000 x 181.440    270.000 x 181.440
==========================  ===================  ===================

The synthesis report counts 104,726 cells with the 22 macros, and 25,978.1
um2 of area with the macros' 13,650.1 um2. The scan swap raises the cell
area to 13,616.2 um2 (57.9%) at the floorplan. The placed cells and taps
add up to 110,879, against the plan's estimate of about 115,000 at four
engines, which includes RTL that has not landed yet.

2 Timing
========

The placed timing is listed below.

===========  ========  ===========  ===============
group        WNS (ps)  TNS (ps)     hold at FF (ps)
===========  ========  ===========  ===============
clk_core     -282.3    -104,636.5   -11.0
clk_egress   -131.7    -231.0       +13.7
path delay   -71.0     --           --
===========  ========  ===========  ===============

``make path-report`` groups the clk_core misses by the units of their start
and end::

   start -> end            endpoints   WNS (ps)     TNS (ps)
   u_ingress -> u_ingress        270     -282.3     -23560.9
   g_engine[1] -> g_engine[1]    218     -264.2     -41029.9
   g_engine[3] -> g_engine[3]    169     -145.1     -11952.8
   g_engine[0] -> g_engine[0]    166     -143.5     -15728.9
   g_engine[2] -> g_engine[2]    146     -143.0     -12101.0
   u_mover -> u_mover              4      -26.5        -82.1
   top -> u_sequencer             11      -22.8       -175.0

The worst path stays inside ingress. About 765 ps of command parsing
(``flush_pending`` through 15 cells) produce a load enable with 287 loads,
the ``cfg_cmd_data`` registers among them, all within 42 x 43 um at the
west edge. Design repair split that net under its fanout limit of 64 into a
chain of five buffers (BUFx6f, BUFx24, BUFx2, BUFx16f, BUFx3) that takes
about 470 ps::

   u_ingress.flush_pending$_SDFFE_PP0P_/QN (SDFHx1)      90.18    90.18
   ... 14 cells ...
   _146088_/Y (AND3x1_ASAP7_75t_SL)                      52.89   765.19
   place16961/Y (BUFx6f_ASAP7_75t_L)                     58.35   823.54
   place16960/Y (BUFx24_ASAP7_75t_L)                     86.28   909.82
   fanout24174/Y (BUFx2_ASAP7_75t_L)                     73.15   982.97
   load_slew24176/Y (BUFx16f_ASAP7_75t_R)                66.04  1049.01
   fanout24173/Y (BUFx3_ASAP7_75t_R)                    162.67  1211.68
   u_ingress.cfg_cmd_data[70]$_DFFE_PP_/D                      1338.99
   -282.27   slack (VIOLATED)

The placement stage runs no timing repair, so the chain is the design
repair's. The engines' own paths come next. Their logic is not kept
together: the registers of each engine lie over 140 to 200 um of the band
(10% to 90% of their x positions) and the four engines overlap, so paths
that stayed within one engine at two engines (run 11's placement: -105.4 ps
worst, engine 1) now cross the band. The engines' placement is the subject
of section 4.

The paths into the payload bank address pins (P0) meet timing: 128 paths,
none failing, worst +29.6 ps. The worst runs from the egress FIFO's
registered full flag through the mover's read stall and issue and the
buffers' port arbitration and address select into buffer 4, whose banks
stand at the west end of the north row, across the die from the FIFO in
the south-east corner::

   u_egress_fifo.full$_SDFF_PP0_/QN (SDFHx1)            80.90    80.90
   ... 9 gates ...
   _108587_/Y (AND2x2_ASAP7_75t_R, fanout 13)           76.19   735.52
   ... 3 gates ...
   place17634/Y (BUFx3_ASAP7_75t_L)                     53.07   946.03
   u_buffers.g_buffer[4].u_bank0.u_ram/addr_in[3]       55.35  1001.38
   29.62   slack (MET)

This path has 30 ps of margin before the clock trees. The bank clocks sit
behind the buffers' clock gates, so the tree will move it. The write
enables have +99.6 ps and the data pins +423.3 ps. Run 1 of the release,
at four engines, missed here by 275.6 ps, before the header-port
arbitration was taken off the mover's request.

The path delay group is the core reset. rst_core_n reaches the mover's
synchronous resets through the reset synchronizer's clear arc, seven
buffers and an inverter in 1,047 ps, against the 1.0 ns bound (run 11's
placement: +26.6 ps). The clk_egress misses are the scan lockup latches' SI paths into
the FIFO's read pointer, which the constraints bound only once the latches
exist, after the stage has read them (run 11's placement: -143.8 ps).

3 Congestion
============

``make place-congestion`` routed the placed database globally on M2 to M7
with the flow's 0.25 adjustment, the clock as a plain net of 5,907
terminals since no tree exists. Three extra iterations removed the initial
overflow, and the route ended without overflow. The layers' usage is
listed below.

=====  ===========  ==========  =========
layer  resource     demand      usage
=====  ===========  ==========  =========
M2     900,011      455,881     50.7%
M3     1,217,469    474,438     39.0%
M4     935,962      337,854     36.1%
M5     969,226      118,824     12.3%
M6     703,127      170,570     24.3%
M7     647,013      6,935       1.1%
total  5,372,808    1,564,502   29.1%
=====  ===========  ==========  =========

The map (v2_trial_congestion.png) is densest in the middle of the band,
where the four engines overlap, and the channels stay clear.

.. image:: v2_trial_place.png

.. image:: v2_trial_congestion.png

4 Engine placement
==================

The floorplan gives each engine's registers and own logic (about 11,900
cells) a region of its slot between the channel mouths. Four ways of using
the regions in placement were tried, and none holds the engines.

======  =======  ==========================================  ===========================
run     commit   engine regions in placement                 result
======  =======  ==========================================  ===========================
test    --       as fences of global placement               GPL-0305, diverged
v2-1    32705e6  start of global placement, then free        engines 0 to 2 drift east
v2-2    58551f4  held fixed where spread by rank             diverged, stopped
v2-3    c87ac29  legalized alone first, spread by rank       legalization stalled
v2-4    a8011ec  legalized alone first, laid out in strips   legalization stalled
v2-5    de4a555  as run v2-1                                 as run v2-1
======  =======  ==========================================  ===========================

As fences (a group and a region per engine, on release 1.1's netlist with
two engines), the regions' overflow stayed at 4.7 and global placement
ended with GPL-0305. Run v2-1 took the initial placement, scaled each
engine's middle 90% into its region and went on without constraints. The
engines left their regions at once. Run v2-2 held the engines fixed, spread
over their regions by rank in x and in y, and global placement diverged
after iteration 360 (overflow 0.69, then HPWL up 150% and overflow above
0.9), so it was stopped. Runs v2-3 and v2-4 legalized the engines alone
before holding them. The rank spread piles cells up, and the strip layout
(strips of equal cell width, filled row by row at the engine's density)
leaves no pile, yet the legalizer stayed in its diamond search for 10 and
16 minutes, and for 150 s on a single engine in a test, so both runs were
stopped. The stage went back to run v2-1's start.

5 Checks
========

``make LEVEL=bilene_bsr_v2 check-floorplan`` on run v2-5 passed every item
but one::

   PASS utilization: 55.8 % at the floorplan, target 56 %
   PASS outline: core 265.680 x 177.120 um, aspect 1.500, target 3:2
   PASS outline_level: core 265.680 x 177.120 um with a 2.160 um margin, ...
   PASS slvt_share: 11.4 % of 104601 cells are SLVT, at most 32 %
   PASS keepout: 0 cells within 1 um of a macro
   PASS pins: ingress west, egress east, clocks and scan south
   PASS routing_layers: signals and clocks on M7 at most
   FAIL engines: engine 0 registers centred at (185.9, 95.5) um, outside its slot 24.9 to 59.1 um of the band 44.2 to 137.3 um; engine 1 ... (157.4, 106.6) ...; engine 2 ... (180.4, 85.5) ...
   PASS chains: 16 chains of 847 to 848 flops, every scan flop on one, 2 lockup latches
   PASS synchronizers: 16 pairs, each first stage at most 1.6 um from its second

The macro count, orientation and channel mouth items passed too. Since
the placed engines already miss their slots, the engines item was held to
a copy of run v2-5's database with engines 1 to 3 centred in their slots
and engine 0 in engine 3's (``check-floorplan-engines-bad``), where it
failed on engine 0 alone, at (145.1, 90.9) um. With all four centred it
passed. ``make LEVEL=bilene_bsr_v2 check-floorplan-bad`` runs the
release's three bad cases and this one on the level's database.

``make LEVEL=bilene_bsr_v2 early`` (``signoff run --early`` on the placed
database) ended SIGNOFF PARTIAL with placement, constrained, exceptions and
sdc passed (58,206 endpoints timed, 12 exceptions covering 8,326
endpoints). ``make LEVEL=bilene_bsr_v2 check-withdrawn``
found no fakeram_256x128 in the netlist or the placed database.

The quick sign-off (``make LEVEL=bilene_bsr_v2 signoff-quick``) passes the
design check, and its bench passes 15 of its 16 items. The malformed run
fails because its locked case expects the identification register's engine
count of 2, and reads 4. It stands in the pending list. The workload run
gives 12.43 bytes per cycle at four engines, against 12.21 at two.

6 Failed or unchecked
=====================

- The engines are not held in their slots (section 4), and the floorplan
  check fails on them.
- clk_core misses by 282 ps at placement. No timing repair,
  clock tree or hold repair was run.
- The core reset's bound misses by 71 ps, and 472 pins exceed the 320 ps
  slew limit by at most 9.1 ps (117 of them scan_en's SE pins), which the
  later stages repair.
- The mutants and coverage of the derivative were not run, nor its
  gate-level runs, equivalence, shift simulation or any stage after
  placement. The outline stays provisional until the derivative's RTL
  freeze.
