.. ============================================================================
.. second_pass.rst
.. Second pass from the clock tree to GDS and a whole sign-off run
.. ============================================================================

===================================
Run 6: Second Pass to GDS
===================================

Run 6 rebuilds the layout of the first pass (runs 4 and 5) from the clock
tree on, with the fixes that run 5's sign-off asked for, and ends with one
``signoff run`` of the whole configuration. The synthesized netlist, the
floorplan, the power grid and the placement are those of commit 670c965 (the
frozen outline); the stages from the tree on ran at commits f265e4f and
3efde28, each on 8 threads from its saved database.

1 What changed from run 5
=========================

=====================================  ==============================================  =========================================
run 5 line                             cause                                           change
=====================================  ==============================================  =========================================
``gatesim``, ``equiv``, ``power``:     the tree stage hung the template store beside   free-running SRAMs hang on ungated leaves
template store clocked from a gated    a gated leaf                                    only (commit baca024, first built here)
leaf
``clocks``: scan_lockup_9/CLK 103 ps   the chain reorder moved each lockup latch       the latch joins its launching flop's leaf
of slew at TT                          beside its new launching flop but left its      (f265e4f)
                                       clock pin on a leaf 152 um away
``slack``: hold/scan_shift/FF          shift mode timed the Gray pointers and reset    shift mode gives a ``bsr_sync`` first
-16.5 ps into a ``bsr_sync`` first     copies into a synchronizer's D pin as           stage's D pin the bounds of ``func``
stage                                  synchronous paths                               (f265e4f)
``electrical``: 15 repeater inputs     routed wires came out longer than the           repair aims 20% under the slew limit and
up to 0.372 ns against 0.32            estimates                                       10% under the capacitance limit
``slack``: setup/func/SS -19.6 ps      global-route repair read +5.8 ps, then -30.0    a second repair on the incremental routes;
                                       ps after the incremental route                  an ECO by threshold-voltage swap (3efde28)
=====================================  ==============================================  =========================================

2 Scan
======

The placement of the frozen outline stitches the 10,102 scan flops into 16
chains of 631 or 632 flops, as before, but seven chains now pass from the
clk_core tree to the clk_egress tree, so there are seven DLLx1 lockup latches
(six in run 5, which was placed at commit c41782f). The shift simulation of the
final netlist passes every chain::

   TRACE PASS
   10102 flops on 16 complete chains

3 Clock trees
=============

The project's skew and insertion script (``make signoff``, one corner a
session, on the final database and its extracted parasitics) gives the
arrivals below, in ps. The template store and the other free-running SRAMs
hang beside ungated leaves, and the SRAMs' arrivals lie within the
registers' spread at every corner.

===========  ======  ==============  =====  ======  ======  ======  ======
clock        corner  group           sinks  min     mean    max     skew
===========  ======  ==============  =====  ======  ======  ======  ======
clk_core     SS      registers       9910   546.7   591.6   637.5   90.8
clk_core     SS      port registers  151    590.4   593.4   598.6   8.2
clk_core     SS      macros          22     588.5   601.0   620.7   32.2
clk_egress   SS      registers       203    187.6   193.7   202.5   14.9
clk_egress   SS      port registers  178    187.6   193.6   202.5   14.9
clk_egress   SS      macros          3      222.4   227.0   233.4   11.0
clk_core     TT      port registers  151    428.7   431.7   435.6   7.0
clk_egress   TT      port registers  178    136.3   141.2   147.3   10.9
clk_core     FF      registers       9910   302.1   335.3   369.7   67.7
clk_core     FF      port registers  151    337.2   340.4   343.7   6.5
clk_core     FF      macros          22     337.9   346.3   357.1   19.2
clk_egress   FF      port registers  178    108.2   112.7   117.4   9.2
===========  ======  ==============  =====  ======  ======  ======  ======

4 Stages
========

SS setup and FF hold of each stage, with placement parasitics up to the
scan hold stage, global-route parasitics at global route, and extracted
parasitics after routing (the ECO row is extracted after the ECO).

==============  =======  ========  ==========  ==========  ==========  =========
stage           cells    util (%)  core WNS    core TNS    egress      FF hold
                                   (ps)        (ps)        WNS (ps)    core (ps)
==============  =======  ========  ==========  ==========  ==========  =========
place           76,100   58.5      -43.2       -129        -142.7      --
tree            78,171   59.3      -405.1      -6,828      -199.0      -377.3
repair          84,049   60.4      -9.7        -27         +21.7       +11.3
scan hold       84,159   60.4      --          --          --          +15.0
global route    84,241   60.5      +3.9        0           +19.3       +10.1
route           84,241   60.5      -13.2       -231        +9.9        +2.4
ECO             84,241   60.5      +5.1        0           +9.9        +2.4
==============  =======  ========  ==========  ==========  ==========  =========

Repair inserted 5,741 hold buffers in functional mode, the scan hold stage
110 for the shift paths, and global route 14 more. The SLVT share went from
8.4% to 8.6% in the ECO. The place row is that of the placement at commit 670c965,
which run 6 started from; its egress figure is the lockup latches' path,
whose bound the placement session does not see.

5 Routing
=========

Global routing on M2 to M7 ended with no overflow, at 25.6% of the
resources and 863,699 um. The congestion map is second_pass_congestion.png;
its densest region is the middle of the logic band, and no layer overflows. Detailed routing took 85 minutes on 8 threads (32 GB): 30,581
markers after the first pass, 4,057 after the second, 2,896 after the third,
82 after the fourth, and none after the eighth (712,046 um, 965,626 vias).
The final layout is second_pass_route.png.

6 ECO stage
===========

The extracted routed database missed setup by 13.2 ps on 49 endpoints. The
stage's first form, the repairer after a fresh global route, read the
global-route estimates, found no violation there, and changed nothing. On
the extracted parasitics, the repairer stopped on the global routes of one
net::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'g_engine\[0\].u_engine.u_parser.pointer\[3\]$_SDFFE_PP0P_/QN' and net '_006949_' at grid (88065, 104595)

and without a global route its first swap crashed in the router's database
callbacks. The three flavours of an ASAP7 cell differ only in their implant
layers, so the stage now swaps the combinational cells on the paths of every
endpoint under 3 ps to SLVT, on the extracted parasitics::

   ECO entry: setup -13.2 ps at SS, hold 2.4 ps at FF, 0 slew or capacitance misses
   ECO swap round 1: 73 endpoints under the margin, 212 cells to SLVT, setup now 5.1 ps
   ECO: no violation left for the repairer; no wire changed

7 Sign-off
==========

One ``signoff run signoff/bilene_bsr.toml`` (with ``--record``, from
``make signoff``) judged the final database of run 6 in 30 minutes on 12
jobs. Its lines::

   PASS  lock, size, placement, structure, design, grid, bench, crossings, coverage
   PASS  parasitics, corners, macros, lvs, constrained, exceptions, sdc, routing, drc, mutants
   FAIL  electrical, slack, equiv, gatesim, power, clocks, record
         each only by 'nothing fails under the pending row ...: remove the row'
   OPEN  ir     drop/VDD: 8.394 % (at most 3), 58.8 mV at u_egress_fifo.g_slice[2].u_ram.u_ram (245.462, 16.08)
                drop/VSS: 13.648 % (at most 3), 95.5 mV at u_egress_fifo.g_slice[2].u_ram.u_ram (245.462, 16.08)
   OPEN  rtl    registers: 3445 of 10050 registers' next states differ from the RTL
                macros: 167 of 1988 macro inputs differ from the RTL
   OPEN  goals  bench_payload_bytes_per_cycle: 12.21 (at least 15)
   SIGNOFF FAIL bilene_bsr (not signed off): 19 passed; failed: gatesim, equiv, power, slack, clocks, electrical, record; open: rtl, ir, goals

The seven failures were the pending rows of run 5, whose items all passed;
the rows are removed, and a second whole run judges the configuration with
the new list (below). Worst paths of the run, per mode and corner:

===========  ======  ==========  =========================================================================================
mode         corner  slack (ns)  path
===========  ======  ==========  =========================================================================================
func         SS      +0.005062   setup: u_mover.u_issue.move_rd_source[1] to u_buffers.g_buffer[6].u_clock_gate.u_icg/ENA
func         FF      +0.002401   hold: g_engine[0].u_engine.u_sequencer.context_data[7] to u_context.g_source[5].fields[7]/D
func         SS      +0.027022   output setup: u_egress_fifo.u_write_pointer_sync.q[0] to scan_out[11]
func         FF      +0.050856   output hold: u_egress.m_axis_tdata[0] to m_axis_tdata[0]
scan_shift   SS      +0.78135    setup: u_egress_reset_sync.rst_n_out to u_egress_fifo.u_egress_reset_sync.sync_meta/D
scan_shift   FF      +0.002401   hold: g_engine[0].u_engine.u_sequencer.context_data[7] to u_context.g_source[5].fields[7]/D
scan_shift   FF      +0.012374   output hold: u_egress_fifo.fetched_binary[3] to scan_out[14]
===========  ======  ==========  =========================================================================================

The second whole run (``signoff run signoff/bilene_bsr.toml`` on 8 jobs,
after the pending list was renewed) gave::

   PASS  lock, placement, size, structure, grid, design, equiv, parasitics, electrical, slack
   PASS  corners, crossings, bench, coverage, lvs, power, constrained, exceptions, clocks, sdc
   PASS  routing, gatesim, macros, drc, mutants, record
   OPEN  ir, rtl, goals (as above)
   SIGNOFF OPEN bilene_bsr (not signed off): 26 passed; open: rtl, ir, goals; not applicable: frozen, antenna, rebuilt, levels, faults

Other figures of the run: clock pin slew 27 ps at TT (at most 60); port
register skew 37.8 ps for clk_core and 8.3 ps for clk_egress at SS; worst
signal slew 0.2695 ns at SS and 0.2869 ns at FF (at most 0.32); power 107.7
mW on the workload at TT; every gate-level run passes on the synthesized
and the final netlist from four starts; equiv proves every register, output,
clock, reset and macro input of the final netlist equal to the synthesized
netlist. The DRC deck ran on 89 of the die's 442 windows.

8 Open items
============

rtl
   The final netlist equals the synthesized netlist in every point, and both
   pass every bench run, yet 906 registers' next states are proved different
   from the RTL's and 2,539 stay unmatched, most of them in the engines'
   sequencer and parser, the sequencer's watchdog and the ingress and
   configuration registers; the eight payload-buffer clock gates are
   unmatched. Run 5 gave the same figures, so its template store clock was
   not their cause, as the first-pass record supposed. The difference lies
   between the RTL and the synthesized netlist and is not yet found.

ir
   The drop is worst in the south-east corner, at the egress FIFO slices,
   and high in the south-west corner; the nearest VSS pads sit 50 um north
   of the south edge. Diagnostic runs of the VSS drop analysis on the final
   database (not sign-off), each with some layers' resistance set near zero,
   place the drop in the straps and vias from M5 up:

   ================================  ==========
   layers made ideal                 VSS drop
   ================================  ==========
   none (sign-off)                   13.65%
   M1 to M4, V1 to V4                9.22%
   M5, M6, V5, V6                    2.32%
   M7 to M9, V7 to V9                2.63%
   ================================  ==========

   A coarser model of the same analysis on the floorplan database (the
   cells' 51.2 mW spread evenly over the taps, the macros' 56.5 mW over the
   macros, VSS fed at every M9 strap under a pad) read 7.89% for run 6's
   grid, 6.09% with M5 at 0.216 um, M6 at 0.576 um and M7 at a 5.4 um
   pitch, 3.84% with M8 and M9 at a 5.4 um pitch, 2.47% with both and M8
   and M9 at 2.0 um (the layers' maximum), and 2.22% with M7 at 1.056 um as
   well. Sign-off read 13.65% where this model read 7.89%, so the strongest
   of these grids may still miss 3% there; M7 carries 0.7% of the signal
   routing and has room. The grid is to be strengthened at the floorplan,
   which needs a new layout.

goals
   The payload rate stays at 12.21 against 15.0 (RTL frozen).

ECO
   The stage's repairer and reroute, for hold and slew misses, have not yet
   completed on a routed database; run 6 needed only the swaps.

9 Not checked
=============

The DRC deck judged 89 of the die's 442 windows. The layout was built stage
by stage with the committed scripts, from a placement made before this
session, not by one ``make`` from a clean checkout. The SRAM views are
typical only, so every path that touches a macro is an estimate, as are the
macros' power figures.
