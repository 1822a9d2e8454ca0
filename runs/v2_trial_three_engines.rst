.. ============================================================================
.. v2_trial_three_engines.rst
.. Trial netlist and placement of the derivative's RTL
.. ============================================================================

==================================================
Trial Placement of the Derivative at Three Engines
==================================================

The derivative's RTL at 1c0241a (pooled banks, shared descriptor entries,
the command queue with its header copies, three engines) was synthesized
with ``BSR_V2`` defined and placed at SS. It is the first layout of the RTL
that meets the payload goal (15.203 bytes per cycle). Two runs were made.

- Run v2-6 used the flow of the level's first commits (1fd0f55, with the
  engine count set to 3 and the bank pairs found by name) and the outline
  that the four-engine stand-in had set. It ran synthesis on 3 CPUs,
  placement at 4 threads, and the tree, repair, scan-hold and global-route
  stages at 6 threads. Its global route was stopped in the shift-mode hold
  repair that ends the stage, to free the machine.
- Run v2-7 placed the same netlist at 8 threads with the flow of main at
  e29326d, whose outline is re-derived from this netlist.

Timing is at SS in func with 5% OCV and 30 ps of setup uncertainty. At
placement the clocks are ideal and no timing repair has run.

1 Size
======

The cells of each run are listed below, with release 1.1's run 11 beside
them.

==========================  ===========  ===========  ===========
figure                      run v2-6     run v2-7     run 11
==========================  ===========  ===========  ===========
cells at synthesis          112,717      112,717      --
placed cells                111,002      111,222   --
after the tree and repair   118,987      not run      --
final                       --           --           82,834
cell area placed (um2)      14,730.3     14,739.6    --
core (um)                   265.680 x    269.730 x    247.482 x
                            177.120      179.820      164.970
utilization at floorplan    57.7%        56.0%        56.2%
utilization placed          60.3%        58.5%    60.4%
SLVT share placed           10.4%        10.4%    12.7%
==========================  ===========  ===========  ===========

The plan estimated about 115,000 placed cells at four engines. Three
engines place 111,002 cells and come to 118,987 after the tree and its
repair, because the command queue's header copies (1,552 flops), the
descriptor pool and the wider dispatcher were not in the estimate. The cells
of each unit, with its modules kept (``make unit-sizes``, which gives about
9% more cells than the flat synthesis), are compared with release 1.1's
below.

================  =============  ============  =============================
unit              release 1.1    derivative    change
================  =============  ============  =============================
ingress           11,025         10,735        pool take instead of counts
payload buffers   4,536          6,175         pooled banks, write queue
descriptor pool   --             6,659         free set, links, lists
dispatcher        3,688          6,719         shared entries, three engines
rewrite engines   28,528 (2)     43,965 (3)    one more engine, 512-bit port
source context    3,368          3,913
output sequencer  5,649          6,327         command queue hand-over
payload mover     16,451         30,522        command queue, header copies
configuration     8,994          8,875
egress FIFO       384            384
egress            694            694
top level         24             25
total             83,341         124,993
================  =============  ============  =============================

The mover nearly doubles. Its three 512-bit header copies and the queue's
second entry are flops with enable muxes, and no clock gate covers them.

2 Timing
========

The timing of run v2-6 at placement and after the tree and its repair is
listed below, with the same report of run v2-7 at placement.

===========================  ==============  ==============  =============
group                        v2-6 placed     v2-6 repaired   v2-7 placed
===========================  ==============  ==============  =============
clk_core WNS (ps)            -309.3          +1.6            -116.1
clk_core TNS (ps)            -102,680.4      0.0             -35,301.1
clk_egress WNS (ps)          -176.4          +64.9           -138.9
reset bound (ps)             -167.5          +47.4           -247.8
hold at FF, clk_core (ps)    -10.8           +14.4           -11.3
===========================  ==============  ==============  =============

Run v2-7's larger core, at 56.0% at the floorplan, gives -116.1 ps at
placement against run v2-6's -309.3 ps. Its worst reset path into the
mover's release unit (-247.8 ps against the 1.0 ns bound) is a fanout tree
of the same kind, which the tree stage's repair met in run v2-6.

At placement the misses are those of high-fanout nets that design repair
splits at 64 loads with weak buffers. The worst is each engine's
bit-pointer loop, where ``pointer[5]`` reaches the window shift through
five buffers that take 523 ps before the first gate of the loop::

   76.10   76.10 ^ g_engine[1].u_engine.u_parser.pointer[5]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
  153.56  269.50 ^ fanout22515/Y (BUFx2_ASAP7_75t_L)
  173.66  598.92 ^ fanout22484/Y (BUFx2_ASAP7_75t_L)
 1366.31   data arrival time
 -309.30   slack (VIOLATED)

The misses of run v2-6 at placement, by start and end unit, are listed
below (``make path-report``).

============================  =========  ========  ===========
start and end                 endpoints  WNS (ps)  TNS (ps)
============================  =========  ========  ===========
engine 1 to engine 1          234        -309.3    -51,278.6
engine 2 to engine 2          210        -174.1    -21,140.2
engine 0 to engine 0          179        -92.7     -10,896.9
ingress to ingress            72         -82.6     -4,379.9
mover to mover                465        -71.0     -14,984.9
m_axis_tready to egress       87         -176.4    -10,102.7
============================  =========  ========  ===========

The tree stage's timing repair resizes those drivers, and after it every
group meets with estimated parasitics: clk_core at +1.6 ps, which is within
5% of the period (55.6 ps), so no pipeline stage was added and the payload
figure stands. The release's engines met at placement (run 3) before the
fanout limit of 64 was set.

Review row 27 asked for the worst path through the pair arbitration and P0.
At run v2-6's placement all 128 paths into the bank address pins meet. The
worst comes from the mover's source register through the pair compare and
the address select of pair 7::

   75.07   75.07 ^ u_mover.u_issue.move_rd_source[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
  648.58  648.58 v _115285_/Y (OR3x1_ASAP7_75t_R)
  952.69  952.69 ^ place15557/Y (BUFx2_ASAP7_75t_L)
  955.29  955.29 ^ u_buffers.g_pair[7].u_bank0.u_ram/addr_in[5] (fakeram_256x64)
  -50.00 1031.00   library setup time
   75.71   slack (MET)

The write enables meet by 506.6 ps and the data pins by 563.2 ps.

3 Congestion and pictures
=========================

Run v2-6's global route had no overflow: 1,658,231 of 5,366,648 resources
used (30.9%), with 1,185,455 um of wire and 119,162 cells. Run v2-7's
placement, routed globally for its map alone (``make LEVEL=bilene_bsr_v2
place-congestion``), used 28.3% with no overflow and 1,126,069 um of wire.
Its placement and congestion map are shown below. The bank pairs stand in
the two macro rows, the template store on the east side of the band and the
egress FIFO in the south-east corner. The band is most crowded around its
middle, where the engines' registers gather (section 5).

.. image:: v2_trial_three_engines_place.png

.. image:: v2_trial_three_engines_congestion.png

4 Checks
========

The withdrawn-macro check passes on the netlist and on the placed databases
of runs v2-6 and v2-7. On run v2-7, ``make LEVEL=bilene_bsr_v2 early`` ended
SIGNOFF PARTIAL with the five checks that it runs passing (lock, placement,
exceptions, constrained, sdc). The floorplan check ended FLOORPLAN CHECK
OPEN: every item passes (utilization 56.0% at the floorplan, 16 chains of
904 or 905 flops, 16 synchronizer pairs within 1.9 um) but the engines,
which stand in the pending list. The scan shift simulation of the placed
netlist traced 16 complete chains of 14,479 flops and shifted them (SCAN
PASS, 327 s).

5 Not run or unmet
==================

- The engines are not held in their slots of the band. They start there,
  but global placement diverged with the regions as fences and the
  legalizer stalled when they were legalized in place first, so they drift
  east (engine 0's registers centred at 160.5 um against a slot of 24.9 to
  70.5 um in run v2-6). The floorplan check lists this item as open. Run
  v2-8 holds them (Run v2-8: Engine Fences of the Derivative at
  Placement).
- Run v2-6's global route did not finish its shift-mode hold repair, so
  its timing after global route is not known.
- Run v2-7 stopped at placement. Detailed route, the first full pass and
  sign-off in every mode were not run.
- The outline stays provisional until the derivative's RTL freeze.
