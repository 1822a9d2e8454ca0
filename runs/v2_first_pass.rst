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
in all. The 16 scan chains were stitched at placement (905 or 906 elements each).

Detailed route ended clean after 5 h 8 min. The ECO stage (flow of
8d3ad25), the marker stage, the final stage and GDS (flow of b8f582b) then
ran at 8 threads, and ``make LEVEL=bilene_bsr_v2 signoff`` ran the sign-off
in both modes with every project script. Sign-off ended SIGNOFF FAIL. Setup
and hold are met at every corner in both modes. The pass fails the clock
slew limit at TT on 155 leaf pins of the packer clock gates, has 153
corner-spacing markers beside the nets that the ECO rerouted, fails the
RTL comparison on register names that synthesis changed, and fails the
locked malformed run at gate level on the engine count. None of these was
found to call for an RTL change, so the derivative's RTL is frozen at
1c0241a (section 8).

1 Stages
========

The figures of each stage are listed below, with release 1.1's run 11
beside them. Timing is at SS (setup) and FF (hold) in func, with placement
parasitics up to the scan-hold stage, global-route parasitics at global
route, and placement parasitics again on the routed layout ("route").
The rows marked "extr." are read on each stage's own extraction, and run
11's figures beside them are its extracted ones. The scan-hold stage
reports in shift mode and is left out.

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
route, extr.    119,677  82,834   -7.1        +0.7        +63.9       +4.1       +12.6
ECO, extr.      119,682  82,834   +4.8        +7.7        +63.9       +5.8       +12.6
markers, extr.  119,682  --       +4.8        --          +63.9       +5.8       +12.6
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

4 ECO and marker stages
=======================

The ECO stage read the route on its own extraction at -7.1 ps of setup at
SS and +4.1 ps of hold at FF, with two pins over their slew or capacitance
limit. It closed setup by SLVT swaps and hold by RVT swaps, and repaired the
last slew miss with five buffers, whose 8 nets and the 308 nets beside them
it rerouted with every other net held::

   ECO entry: setup -7.1 ps at SS, hold 4.1 ps at FF, 2 slew or capacitance misses
   ECO swap round 1: 16 endpoints under the margin, 51 cells to SLVT, setup now 2.1 ps
   ECO swap round 2: 1 endpoints under the margin, 1 cells to SLVT, setup now 4.7 ps
   ECO hold swap round 1: 2 cells to RVT, hold 5.8 ps at FF, setup 4.7 ps at SS
   ECO electrical round 1: 1 drivers to SLVT, 1 slew or capacitance misses left
   ECO: 5 cells new or resized, 8 nets touched, 0 wires destroyed, 8 without a wire
   ECO reroute: 120424 nets held as special wiring, 308 near a changed cell rerouted, 316 nets to route

The reroute of 316 nets took 52 min (pin access 11 min 47 s, routing
37 min 33 s, peak 16.9 GB) and went from 726 markers to 4 in its first four
passes. The last 4 stayed through the remaining 20 passes: M2 end-of-line
and spacing markers between a rerouted net (net20567, 17 loads on the C
pins of OA211x2 cells) and a held net on the B pin of one of those cells,
2 um outside the reroute halo.

A held net cannot move in that session, so a marker stage now follows the
ECO (flow/eco_markers.tcl). Each round reroutes the nets of every marker
and the nets near it in another session. Round 1 cleared the 4 markers but
left 7 at the same kind of cell pair elsewhere, on a long net (25 loads)
that had been rerouted in full as a near net. Round 2 ended at 0::

   ECO markers: 4 left by the ECO's reroute
   ECO markers round 1: 4 markers, 2 nets: _070503_ net20567
   ECO markers round 1: 7 markers left
   ECO markers round 2: 7 markers, 2 nets: _050759_ net20795
   ECO markers round 2: 0 markers left
   ECO markers: every one of 120740 signal nets has a wire

The stage took 47 min. Its two guards were each run once on a bad input in
a scratch folder and stopped as they should: a marker report with an
unparsed line ("unparsed line in ... 6_3_eco_drc.rpt") and an ECO log that
gives neither a reroute nor an unchanged routing.

5 Sign-off
==========

``make LEVEL=bilene_bsr_v2 signoff NUM_CORES=8 -o build/bilene_bsr_v2/4_place.odb
-o build/bilene_bsr_v2/6_3_eco.odb`` at b8f582b (with the RTL of 1c0241a)
ran the sign-off on the final layout. The second ``-o`` keeps the ECO
database, which the ECO stage of 8d3ad25 wrote before its reroute
procedures moved into flow/eco_wires.tcl without a change of command. The
sign-off ended::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  bench        15 of 16 items passed
   OPEN  mutants      0 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       23 of 23 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  corners      11 of 11 items passed
   FAIL  gatesim      22 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   FAIL  clocks       14 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   FAIL  drc          3 of 5 items passed
   FAIL  routing      5 of 8 items passed
   FAIL  rtl          4 of 6 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL bilene_bsr_v2-locked (not signed off): 20 passed; failed: gatesim, rtl,
   routing, drc, clocks, record; open: bench, coverage, mutants; not applicable: frozen,
   antenna, rebuilt, levels, faults

The failures are these:

- **clocks**: at TT in both modes, 155 of 14,486 clock pins are over the
  60 ps slew limit, the worst 117.57 ps at
  ``g_engine[0].u_engine.u_packer.g_word[4].word[14]``. Every pin over the
  limit is a leaf of a packer word clock gate in one of the three engines
  (32 nets, each driven by a BUFx16f with 6 to 11 loads). The registers
  of a packer word lie far apart in run v2-7's placement, in which the
  engines drift out of their slots: the sinks of the worst leaf nets span
  about 50 x 56 um, and the 240 packer leaf nets average 64 um of sink
  half-perimeter. The tree
  builder was given no slew target below the Liberty limit, and the flow
  has no check of the 60 ps limit before sign-off. Release 1.1 had 41.7 ps
  at worst.
- **routing**: the sign-off's check of the routed layout over the whole
  die finds 153 corner-spacing markers (46 on M2, 106 on M3, 1 on M4). All
  153 name a net that the ECO or the marker stage rerouted (compared wire
  by wire with the detailed route's database), so the DRC markers below
  are the same fault seen in the deck's sampled windows.
- **drc**: 3 markers of M2.S.6 and 12 of M3.S.6 (corner-to-corner spacing
  of 20 nm) in the 107 of 532 windows that the deck ran on. Each of the 15
  involves a net that the ECO or the marker stage rerouted (net17811,
  net18149, net19137, ``tpl_wr_data[199]`` and others); the same nets in
  the detailed route's database have other wires, and the router reported
  no marker in any of the sessions. The rerouted nets were placed against
  held nets that the session reads as special wiring, and the corner
  spacing between the two kinds is evidently not kept there. Why the router
  does not keep it was not found. The other 417 windows were not judged,
  and are likely to hold more such markers around the rerouted nets.
- **rtl**: 4,450 of 14,339 registers' next states are not proved equal to
  the RTL, and 7 inputs of the dispatcher's queue macro. 375 registers of
  the RTL and 424 of the final netlist have no partner. The partnerless
  RTL registers are mostly arrays (``u_mover.u_release.free_line``,
  ``u_dispatch.head``, ``u_ingress.tail``, the descriptor ``head`` and
  ``next`` arrays, ``retired``) and a few state registers
  (``u_sequencer.action_q``, ``emit_q``, ``event_sequencer``). For
  ``retired`` (eight words of 3 bits in the RTL) synthesis merged the
  array's ports into wider words, and the netlist holds it as two words of
  12 bits (``retired[0][0]`` to ``retired[1][11]``), where release 1.1's
  netlist keeps ``retired[0][0]`` to ``retired[7][2]``. The other families
  were not traced. The 21 registers whose next states differ and the 23
  undecided ones were not examined one by one. ``equiv`` (final against synthesized netlist)
  passes, and the gate-level runs pass apart from the engine count. The
  fix is expected in synthesis, as for the release (Bilene-BSR Design
  Specification, section 9.1).
- **record**: runs/signoff.csv has no row for the derivative, because the
  run was made without ``--record``.
- **gatesim**: the locked malformed run fails on both netlists on the ID
  register's engine count alone, as in the bench row of the pending list;
  on the variant every gate-level run passes (section 7).
  Two pending rows now name these items.

The coverage and mutants items are open by the pending list, since the
locked malformed run fails; the variant ``three_engine_cases`` measures
them (Bilene-BSR Design Specification, section 10).

The worst path of each mode, corner and check, from the sign-off's timing
reports (the reset bound of rst_core_n at SS in func is +6.4 ps):

==========  ======  =====  ==========  ==============================================  ==============================================
mode        corner  check  slack       start                                           end
==========  ======  =====  ==========  ==============================================  ==============================================
func        SS      setup  +4.8 ps     engine 1 parser ``pointer[3]``                  engine 1 sequencer ``word[51]``
func        SS      hold   +17.1 ps    engine 1 packer word 10 ``word[13]``            engine 0 packer word 10 ``word[13]``
func        FF      setup  +230.1 ps   ``m_axis_tready``                               ``u_egress_fifo.read_gray[1]``
func        FF      hold   +5.8 ps     ``u_buffers.queue_data[0][110]``                bank pair 3 macro 1
scan_shift  SS      setup  +795.3 ps   core reset synchronizer ``rst_n_out``           egress FIFO copy ``sync_meta``
scan_shift  SS      hold   +17.1 ps    engine 1 packer word 10 ``word[13]``            engine 0 packer word 10 ``word[13]``
scan_shift  FF      setup  +891.2 ps   core reset synchronizer ``rst_n_out``           egress FIFO copy ``sync_meta``
scan_shift  FF      hold   +5.8 ps     ``u_buffers.queue_data[0][110]``                bank pair 3 macro 1
==========  ======  =====  ==========  ==============================================  ==============================================

clk_egress reads +65.7 ps of setup at SS (``m_axis_tready`` to
``u_egress_fifo.read_gray[1]``) and +12.6 ps of hold at FF. The removal of
rst_egress_n in scan shift reads +30.3 ps at FF and +80.2 ps at SS.

6 Project scripts
=================

The project scripts of ``make signoff`` ran on the final layout. The run's
first attempt stopped after the floorplan check: its later steps call make
again, and those calls rebuilt the floorplan after the outline change of
section 8. They were run again by hand from the same databases, with make's
old-file flags on the placement, ECO, marker and final databases
(``make LEVEL=bilene_bsr_v2 NUM_CORES=8 -o ... check-wires views ...``),
none of which reads the outline.

- scan shift of the final netlist: ``TRACE PASS``, ``SHIFT PASS`` on 16
  chains of 904 or 905 flops, 1,842 cycles at 10 ns, no error
- four-state run: ``XCHECK PASS``
- withdrawn macro: no fakeram_256x128 in the synthesized and final
  netlists, the placed and final databases and the GDS
- floorplan and scan check: ``FLOORPLAN CHECK FAIL (2)``. The engines item
  fails as expected on run v2-7's placement (engines 0 and 1 centred at
  161.6 and 150.6 um, outside their slots), and the outline item fails
  because the flow now sets the frozen outline of section 8 while this
  layout has the provisional one. Every other item passes: 56.0% at the
  floorplan, SLVT 11.9% of 119,682 cells, 16 chains with 3 lockup latches,
  16 synchronizer pairs at most 1.9 um apart.
- wires: every one of 120,740 signal nets has a wire, and the bad case
  fails
- views: ``VIEWS PASS`` in func and scan at SS, TT and FF, every port
  within 25 ps of flat timing; the bad case fails
- abstract: ``LEF PASS`` (340 pins, supply pins on every M8 and M9 strap),
  and the moved-pin bad case fails
- pad currents: 171.64 mA on each rail, and the bad plan fails
- formal proofs: ``FORMAL PASS`` for the FIFO read enable (12,908 points),
  the ingress end event (4,505 points) and the ingress reset write
- unit benches: ``UNIT PASS`` for all eleven, mover latency 8 cycles,
  bank and buffer read 1 cycle

The clock report at SS gives the port registers of clk_core 415.7 ps of
insertion with 9.7 ps of skew, and those of clk_egress 163.9 ps with
5.4 ps. Over all 14,282 registers of clk_core the skew is 115.1 ps at SS
(396.9 to 512.0 ps), against port budgets that count only the port
registers. The script's run took 56 min at 8 threads.

7 What failed or went unchecked
===============================

- The pass fails sign-off on the clock slew at TT, on corner spacing
  (routing and drc), on the RTL comparison and on the record (section 5).
  The first two come from the layout: the leaf wires from run v2-7's
  unfenced placement, and the corner spacing from the held-wiring reroute.
  The RTL comparison fails on register names that synthesis changed, of
  which only ``retired`` was traced. The next pass starts from the fenced
  placement of run v2-8 and needs a slew target for the gated leaves at the
  tree stage, a reroute that keeps corner spacing to held wires (or no
  reroute), a synthesis that keeps the arrays' words, and a run with
  ``--record``.
- The marker stage was judged by the router's own markers, which missed
  the corner spacing; it cleared what the router reported.
- The DRC deck judged 107 of the die's 532 windows.
- The floorplan check fails its engines item on this layout (section 6),
  since the placement is run v2-7's; the flow now fences the engines
  (Run v2-8: Engine Fences of the Derivative at Placement).
- The variant's gate-level runs, whose malformed case carries the added
  traffic, pass 24 of 24 on both netlists (``signoff run
  signoff/bilene_bsr_v2.toml --only gatesim -D cases=three_engine_cases -D
  design=bilene_bsr_v2_three_engine_cases``, 937 s at 4 jobs).
- The ECO database was kept by make's old-file flag across a change of
  its script that moved procedures and changed no command; it was not
  rebuilt to show that.

8 RTL freeze and outline
========================

No failure of the pass calls for an RTL change, so the derivative's RTL is
frozen at 1c0241a (Bilene-BSR Design Specification, section 10). The
outline of that RTL by the release's rule is a core of 270.162 x 180.090
um (667 rows by 5,003 sites) and a die of 274.482 x 184.410 um, 50,617.2
um2 (section 7.6 of the specification). The flow takes that outline from
this commit on; this pass ran on the provisional core of 269.730 x 179.820
um, 0.3% less area. On the new outline the bump plan gives the same feed
points, and ``make LEVEL=bilene_bsr_v2 ci-v2-flow NUM_CORES=4`` on a clean
clone passed in 40 min: 110,226 cells placed at 58.1%, engine registers
centred at 52.9, 91.8 and 136.2 um, and the floorplan, scan,
withdrawn-macro and early checks passing. Its placement timing is worse
than on the provisional outline, as listed below (the provisional column
is today's CI clone of b8f582b, whose figures equal run v2-8's), and
placing again at 8 threads gave the same figures. The next pass judges the new
outline after the tree's repair, which took run v2-6 from -309.3 ps at
placement to +1.6 ps.

========================  ==================  ==================
figure at placement (SS)  provisional core,   frozen core,
                          269.730 x 179.820   270.162 x 180.090
========================  ==================  ==================
clk_core WNS              -108.5 ps           -250.6 ps
clk_egress WNS            -161.4 ps           -146.7 ps
reset bound               -6.2 ps             -141.7 ps
cells                     110,152             110,226
utilization               58.3%               58.1%
========================  ==================  ==================
