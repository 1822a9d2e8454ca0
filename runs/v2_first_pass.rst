.. ============================================================================
.. v2_first_pass.rst
.. First full pass of the derivative, from run v2-7's placement
.. ============================================================================

==========================================
First Full Pass of the Derivative (v2-7)
==========================================

Run v2-7 placed the derivative's RTL of 1c0241a (three engines) at 8
threads with the flow of e29326d (Trial Placement of the Derivative at
Three Engines). The first full pass takes that placement on through the
clock trees, their repair, the shift-mode hold stage, global route and
detailed route, with the flow of 1d86183, whose scripts for those stages
equal e29326d's. The tree, repair, scan-hold and global-route stages ran at
8 threads and detailed route at 12, beside other runs of up to 7 threads
in all. The
16 scan chains were stitched at placement (905 or 906 elements each).

Detailed route ended clean after 5 h 8 min. The ECO, final and GDS stages
were not run after it, so no sign-off run was made on the pass, and the
derivative's RTL freeze is not declared. Section 4 lists what went
unchecked and section 5 how the pass goes on.

1 Stages
========

The figures of each stage are listed below, with release 1.1's run 11
beside them. Timing is at SS (setup) and FF (hold) in func, with placement
parasitics up to the scan-hold stage, global-route parasitics at global
route, and placement parasitics again on the routed layout, which was not
extracted (run 11's route row was extracted, so it is not repeated). The
scan-hold stage reports in shift mode and is left out.

==============  =======  =======  ==========  ==========  ==========  =========  =========
stage           cells    cells    core WNS    core WNS    egress WNS  core hold  egress
                v2-7     run 11   v2-7 (ps)   run 11      v2-7 (ps)   FF, v2-7   hold FF,
                                              (ps)                    (ps)       v2-7 (ps)
==============  =======  =======  ==========  ==========  ==========  =========  =========
placement       111,222  76,187   -116.1      -105.4      -138.9      -11.3      +2.4
clock trees     113,305  77,671   -254.5      -252.6      -19.1       -293.7     -59.7
repair          118,850  82,689   +18.8       +20.6       +60.1       -0.8       +15.1
global route    119,677  82,834   +15.1       +16.0       +60.8       +10.0      +10.1
route           119,677  82,834   +14.3       --          +73.3       +9.5       +15.1
==============  =======  =======  ==========  ==========  ==========  =========  =========

The reset bound (``set_max_delay`` on the resets) reads +15.4 ps at global
route, from -247.8 ps at placement. Cell area grew from 14,739.6 to
15,780.4 um2 (58.5% to 60.7% utilization, macros counted), and the SLVT
share from 10.4% to 11.9%.

The repair after the trees inserted 209 buffers for slew, 38 for setup and
5,299 for hold (2,527 endpoints), and the shift-mode stage 35 more. Global
route needed 9 extra iterations to clear its overflow and ended with none,
at 30.3% of the resources (M2 51.8%, M3 43.0%, M4 36.2%). Its repair
inserted 97 buffers for slew, resized 849 cells (778 of them to a faster
threshold voltage) and inserted 687 hold buffers. No antenna violation was
found.

The worst paths at global route are listed below, from the stage's own
report.

===========  ======  ==============================================  ==============================================  ======
group        corner  from                                            to                                              slack
                                                                                                                     (ps)
===========  ======  ==============================================  ==============================================  ======
clk_core     SS      ``g_engine[0].u_engine.item_descriptor[10]``    ``g_engine[0].u_engine.u_sequencer.word[29]``   +15.1
clk_egress   SS      ``m_axis_tready``                               ``u_egress_fifo.read_gray[0]``                  +60.8
path delay   SS      ``rst_core_n``                                  ``g_engine[1]`` packer word 10 clock gate       +15.4
clk_core     FF      ``g_engine[1]`` packer ``word[11]``             ``g_engine[0]`` packer ``word[11]``, scan in    +10.0
===========  ======  ==============================================  ==============================================  ======

2 Layout
========

The routed layout is in v2_first_pass_route.png. The congestion map at
global route (v2_first_pass_congestion.png) shows
the busiest routing in the band between the macro rows, west of the
template store, where the engines and the mover lie in this placement. The
channels between the bank columns and the area east of the rows stay
lighter.

3 Detailed route
================

Detailed routing ran at 12 threads with glibc's malloc held to four arenas
(``MALLOC_ARENA_MAX=4``) to contain its memory. It is run 11's script,
unchanged. The figures are listed below against run 11, which routed
82,834 cells at 12 threads.

==========================  ==================  ==================
figure                      run v2-7            run 11
==========================  ==================  ==================
pin access                  22 min 6 s          3 min 9 s
pin access CPU time         2 h 45 min          37 min
first iteration             1 h 12 min 42 s     29 min 31 s
first iteration CPU time    11 h 45 min         5 h 28 min
violations after it         47,220              31,504
memory after it             42.3 GB (peak       32.9 GB (peak
                            44.5 GB)            35.3 GB)
second iteration            1 h 24 min 37 s     35 min 37 s
violations after it         7,477               4,613
peak memory                 47.5 GB             39.1 GB
third iteration             1 h 1 min 23 s      23 min 39 s
violations after it         5,515               3,128
fourth iteration            35 min 32 s         11 min 33 s
violations after it         145                 96
fifth iteration             12 min 56 s         2 min 39 s
violations after it         19                  2
sixth iteration             15 min 48 s         20 s
violations after it         3                   2
seventh iteration           13 min 0 s          1 min 24 s
violations after it         0                   0
whole route                 5 h 7 min 34 s      1 h 44 min 51 s
whole route CPU time        42 h 59 min         18 h 16 min
==========================  ==================  ==================

The tool's lines for the first four iterations were::

   [INFO DRT-0199]   Number of violations = 47220.
   [INFO DRT-0267] cpu time = 11:45:24, elapsed time = 01:12:42, memory = 42301.89 (MB), peak = 44537.53 (MB)
   [INFO DRT-0199]   Number of violations = 7477.
   [INFO DRT-0267] cpu time = 13:47:13, elapsed time = 01:24:37, memory = 43463.37 (MB), peak = 47460.92 (MB)
   [INFO DRT-0199]   Number of violations = 5515.
   [INFO DRT-0267] cpu time = 09:30:25, elapsed time = 01:01:23, memory = 41594.56 (MB), peak = 47460.92 (MB)
   [INFO DRT-0199]   Number of violations = 145.
   [INFO DRT-0267] cpu time = 04:55:33, elapsed time = 00:35:32, memory = 40657.37 (MB), peak = 47460.92 (MB)

The router's resident memory rose to 47.9 GB in the second iteration, on a
machine of 48 GB. A swap file of 16 GB was added while it ran, and up to
2.0 GB of it was in use. Per cell the pass took 1.5 times run 11's CPU
time in the first iteration and 3.1 times in pin access. Whether the
arena limit adds to that was not measured.

Both routes ended with their seventh iteration, on the stubborn tiles, at
0 violations::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 42:58:59, elapsed time = 05:07:34, memory = 40666.51 (MB), peak = 47460.92 (MB)

The antenna check found no net or pin violation, so no repair round ran.

4 What failed or went unchecked
===============================

The pass stopped after detailed route, so the items below were not
checked on its layout.

- The ECO, final and GDS stages did not run, and no ``signoff run
  signoff/bilene_bsr_v2.toml`` was made in either mode. The worst paths of
  section 1 are the global-route stage's estimates in func. Sign-off's own
  paths at SS and FF in func and in scan shift do not exist for the
  derivative yet.
- Shift mode was timed only by the scan-hold stage, which left the hold at
  FF at +15.0 ps on clk_core and +15.1 ps on clk_egress with placement
  parasitics.
- The withdrawn-macro check ran on the netlist and the placed database (CI),
  not on the later databases.
- The floorplan check was not run on this layout. Its placement is run
  v2-7's, in which the engines drift east of their slots, so its engines
  item would fail. The flow now holds them
  (Run v2-8: Engine Fences of the Derivative at Placement), but run v2-8
  stopped at placement.

Coverage was measured on the RTL at f54939d on the sign-off variant
``three_engine_cases`` (``make LEVEL=bilene_bsr_v2 signoff-coverage``):
98.2% of lines and 97.2% of branches, as before.

5 Next pass
===========

The derivative's RTL freeze waits for a sign-off run on a routed pass. No
result of this pass calls for an RTL change: timing closed at global route
with +15.1 ps at SS and +10.0 ps of hold at FF. The outline that the RTL
of 1c0241a sets by the release's rule is 274.482 x 184.410 um, 50,617.2
um2 (Bilene-BSR Design Specification, section 7.6), 0.3% more area than
the provisional die of this pass.

The pass goes on from its routed database through the ECO, final and GDS
stages to its sign-off run in both modes. Its placement came from the flow
of e29326d, so those stages run with the placement held as it is (``make
LEVEL=bilene_bsr_v2 signoff -o build/bilene_bsr_v2/4_place.odb``), because
today's placement script, which holds the engines in their slots, would
place the block again.

A pass from today's flow needs the machine to itself for more than five
hours of detailed route at 12 threads, and swap, since the router filled
the 48 GB of memory in its second iteration. Global route of run v2-8's
placement used 31.9% of the resources against 28.3% for run v2-7's, and its
detailed route is likely to take longer again. The derivative's flow
through placement on a clean clone of 8630768 (``make LEVEL=bilene_bsr_v2
ci-v2-flow NUM_CORES=4``, beside the route) placed run v2-8's 110,152 cells
with the engines in their slots, and every check of that target passed.
