.. ============================================================================
.. third_pass.rst
.. Run 7: the power grid and bump plan rebuilt for the drop limit
.. ============================================================================

==========================================
Run 7: Third Pass, Power Grid and Bumps
==========================================

Run 7 rebuilds the layout of run 6 from the power grid on, with a stronger
grid and a new bump plan, so that the static IR drop meets 3% per rail. The
synthesized netlist and the floorplan are those of run 6; every stage from
the grid on ran by one ``make gds`` (8 threads) at commit 4f55250, and the
whole configuration was judged by ``make signoff``.

1 Why the grid changed
======================

Run 6's sign-off read 8.39% on VDD and 13.65% on VSS against 3%, both worst
at the egress FIFO macros in the south-east corner (three macros of 3 mW on
about 35 x 28 um), 60 um from the nearest VSS pad of run 6's bump plan.

Trial grids were judged on run 6's final layout, not by sign-off: each trial
removed the layout's supply straps, built a grid with pdngen, and solved it
with OpenROAD's ``analyze_power_grid``, with the feed points of the bump plan
on the M9 straps and the same layer and via resistances and instance powers
as run 6's sign-off drop analysis. With run 6's grid and bumps it read 8.39%
and 13.65%, the same as sign-off. The script was a scratch one and is not
kept in the project.

====================================================================  ======  ======
grid (run 6's bump plan unless named)                                 VDD     VSS
====================================================================  ======  ======
run 6: M5 0.12, M6 0.288 at 5.4; M7 0.544 at 10.8; M8/M9 1.6 at 10.8  8.39%   13.65%
run 6 with M5 0.12 um at 0.96 um over each macro                      6.64%   12.19%
and M5 0.216, M6 0.576 in the core                                    5.97%   10.73%
and M8 2.0 at 10 (under the pad rows), M9 2.0 at 6                    2.65%   5.77%
and M7 0.544 at 2.176 over each macro                                 2.03%   5.25%
run 7's grid (below)                                                  1.58%   4.77%
run 6's grid, run 7's bump plan                                       8.31%   8.09%
run 7's grid, run 7's bump plan                                       2.15%   1.87%
====================================================================  ======  ======

The bump plan is a checkerboard of 16 um pads, each rail on a 50 um pitch.
Its offset decides which rail lies far from the south-east corner. On one
trial grid (M5 0.216, M6 0.576, M7 0.544 at 10.8, M8 and M9 2.0 at 6, macro
straps as run 7) the offsets gave:

===========================  ============  ======  ======
VDD pads from (um)           VSS from      VDD     VSS
===========================  ============  ======  ======
(25, 25)                     (25, 50)      1.60%   3.56%
(25.9, 34.6), die centred    (50.9, 9.6)   2.66%   2.95%
(35, 15)                     (10, 40)      2.12%   3.32%
(10, 40)                     (35, 15)      3.57%   2.24%
(43.8, 34.6)                 (18.8, 9.6)   2.27%   1.75%
===========================  ============  ======  ======

The first row's plan sets the two rails' pads 25 um apart in columns, not
in a checkerboard, and was not taken. The last row puts a VDD pad column 8 um inside the east edge and the
VSS rows centred in the die's height, so that a pad of each rail lies beside
the FIFO macros; it is run 7's plan (the specification, section 7.4, and
the integration notes).

With one layer of a trial grid made ideal (M5 0.312, M6 0.576, M7 0.544
at 5.4, M8 and M9 2.0 at 6, macro straps as run 7, the centred bump plan,
VDD at 2.55%), the drop fell to 0.99% with M6 ideal, 0.90% with M8, V8 and
M9, 1.26% with M7, 1.71% with M5 and 1.99% with M4; no via layer alone gave
more than 0.17 points. The drop is the current's sideways flow, so the grid
gains most from wider horizontal straps (M6) and denser top straps.

The deck bounds the straps: M5 at most 0.48 um wide, M6 and M7 at most 0.64
um, M8 and M9 at most 2.0 um with 1.0 um between long straps (the
second-pass record's trial at an M7 width of 1.056 um would have broken
M7.W.2). Run 6's global route used 21% of M6 and 0.7% of M7.

Run 7's grid:

=====  ==========  ==========  =========================================
layer  width (um)  pitch (um)  role
=====  ==========  ==========  =========================================
M1/M2  0.018       0.54        rails over the rows
M5     0.120       5.4         vertical straps, core
M6     0.576       5.4         horizontal straps, core
M7     0.544       5.4         vertical straps, core
M8     1.900       6.0         horizontal, power only
M9     1.900       6.0         vertical, power only; the block's pins
M5     0.120       0.96        over each macro and 1 um around it
M7     0.544       2.176       over each macro and 1 um around it
=====  ==========  ==========  =========================================

M8 and M9 stop 0.1 um short of the deck's 2.0 um.

2 Stages
========

The grid's straps are not obstructions to the placer, and the placement,
tree, repair and scan hold stages came out as run 6's (76,100 cells placed,
84,049 after repair). From global route on:

==============  =======  ==========  ==========  ==========  =========
stage           cells    core WNS    core TNS    egress      FF hold
                         (ps)        (ps)        WNS (ps)    core (ps)
==============  =======  ==========  ==========  ==========  =========
global route    84,250   +5.6        0           +19.9       +10.3
route           84,250   -7.3        -24         -5.6        +2.4
ECO             84,250   +4.6        0           +37.1       +2.4
==============  =======  ==========  ==========  ==========  =========

Global routing ended with no overflow at 27.5% of the resources and 867,521
um; the wider M6 straps raised M6 to 23.8% (run 6: 21.1%) and M7 to 0.9%.
The congestion map is third_pass_congestion.png and the grid, from the
power grid stage, third_pass_grid.png. Detailed routing took about 90
minutes on 8 threads and 36 GB (run 6: 32 GB): 31,058 markers after the
first pass, 4,340 after the second, and none at the end. The ECO stage swapped
82 cells to SLVT on 53 endpoints::

   ECO entry: setup -7.3 ps at SS, hold 2.4 ps at FF, 0 slew or capacitance misses
   ECO swap round 1: 53 endpoints under the margin, 82 cells to SLVT, setup now 4.6 ps
   ECO: no violation left for the repairer; no wire changed

The final layout is third_pass_route.png.

3 Sign-off
==========

``make signoff SIGNOFF_ARGS=--record`` (12 jobs) judged run 7's final
database::

   PASS  lock, placement, size, structure, design, grid, bench, crossings, coverage
   PASS  parasitics, electrical, slack, corners, macros, equiv, lvs, gatesim, power
   PASS  exceptions, constrained, clocks, sdc, ir, routing, mutants
   FAIL  drc    rule/V7.AUX.1: 35 of 'V7 must be inside M7 and M8' at (10.93, 119.11) and 32 more; stock blocks have none
   OPEN  rtl    registers: 3460 of 10061 registers' next states differ from the RTL
                macros: 167 of 1988 macro inputs differ from the RTL
   OPEN  goals  bench_payload_bytes_per_cycle: 12.21 (at least 15)
   SIGNOFF FAIL bilene_bsr (not signed off): 25 passed; failed: drc; open: rtl, goals

Static drop: 2.15% on VDD (15.1 mV) and 1.80% on VSS (12.6 mV), both worst
at the egress FIFO slice 2, at 107.8 mW (workload, TT); the trial on run
6's layout read 2.15% and 1.87%. Worst paths:

===========  ======  ==========  ======================================================================================
mode         corner  slack (ns)  path
===========  ======  ==========  ======================================================================================
func         SS      +0.004587   setup: u_mover.u_issue.move_rd_source[1] to u_buffers.g_buffer[6].u_clock_gate.u_icg/ENA
func         FF      +0.002443   hold: g_engine[0].u_engine.u_sequencer.context_data[7] to u_context.g_source[0].fields[7]/D
scan_shift   SS      +0.780422   setup
scan_shift   FF      +0.002443   hold: as in func
===========  ======  ==========  ======================================================================================

Worst signal slew 0.2968 ns at FF and 0.2933 ns at SS (at most 0.32); worst
capacitance 20.81 fF (at most 23.04). Every project script of ``make
signoff`` passed on the final layout: trace and shift of the 16 chains (7
lockup latches), four-state run, withdrawn macro on the final netlist and
layout, floorplan and scan check (SLVT 8.5% of 84,250 cells), clock
reports at SS, TT and FF, and the unit benches (mover latency 8 cycles).

The DRC markers lie where a macro grid's M7 stripe starts at a macro's
south edge and overlaps the core's last VSS M8 strap by 27 nm, less than a
32 nm cut: the south edge of the north macro row (y = 125.1 um) and of the
configuration map macro (y = 119.1 um). The deck ran on 89 of the die's 442
windows. The ECO stage now removes every supply via from M5 up whose
outline is not inside a strap of its net on both its layers, and checks the
grid after: on run 7's final database it removed 25 V7 arrays, all at those
two edges, and both nets stayed in one piece.

``make gds`` then reran the ECO stage (commit 1de8e04), fill and GDS on
run 7's routed database (the same swaps, and ``ECO grid: 25 supply vias
removed that stood outside a strap``), and a second ``make signoff
SIGNOFF_ARGS=--record`` judged that layout::

   PASS  26 checks, drc among them (258 rules on 89 of 442 windows)
   OPEN  rtl    registers: 3460 of 10061 registers' next states differ from the RTL
                macros: 167 of 1988 macro inputs differ from the RTL
   OPEN  goals  bench_payload_bytes_per_cycle: 12.21 (at least 15)
   SIGNOFF OPEN bilene_bsr (not signed off): 26 passed; open: rtl, goals

Its other figures equal the first run's: drop 2.15% and 1.80%, setup
+4.59 ps, hold +2.44 ps, power 107.8 mW. Every project script of that ``make signoff``
passed again, and the target ended with no failed step.

4 Open items
============

drc
   Passes after the ECO stage's via removal, on the sampled 89 of 442
   windows. The grid stage itself still draws the vias; it is to remove
   them there too.

rtl
   The same synthesized netlist as run 6, and the same finding: 3,460 of
   10,061 registers differ or stay unmatched. Of the 428 RTL registers that
   the comparison finds no partner for, most are bits of unpacked arrays
   (``tail``, ``head``, ``free_line``) and bits that synthesis removes as
   constant or merges with an equal register (for example every fourth bit
   of ``u_context.g_source[*].fields`` from 40 to 100, absent from the
   synthesized netlist). The synthesized netlist has 23 registers without a
   name. A trial synthesis (not laid out) with a keep attribute on every RTL
   register kept 268 of the 428 names, against 139 without it.

goals
   The payload rate stays at 12.21 against 15.0 (RTL frozen).

5 Not checked
=============

The DRC deck judged 89 of the die's 442 windows. The flow from the grid to
GDS ran by one ``make gds``, but not from a clean checkout. The SRAM views
are typical only, so every path that touches a macro is an estimate, as
are the macros' power figures.
