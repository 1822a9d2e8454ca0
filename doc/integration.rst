.. ============================================================================
.. integration.rst
.. Integration notes for the chip team
.. ============================================================================

==============================
Bilene-BSR Integration Notes
==============================

Bilene-BSR is delivered as a hard block for eight instances on the viewport
server chip. Each instance takes tile bitstreams from the host DMA on its west
edge and gives merged streams to the transport block on its east edge. These
notes list what the chip must provide and what it can expect. Figures are
those of run 12 (Run 12: Release 1.1 with the Repairs) unless a section
names another run.

1 Pins
======

The die is 251.802 x 169.290 um. The signal pins are grouped as below, and
every pin is listed with its layer and place in the pin table below, which
``make pin-table`` writes from the final layout.

===============================================  =====  =====  ================
pins                                             side   layer  span (um)
===============================================  =====  =====  ================
s_axis_tdata, tkeep, tlast, tid, tvalid, tready  west   M4     y 67.5 to 89.1
m_axis_tdata, tkeep, tlast, tid, tuser, tvalid,  east   M4     y 55.5 to 77.2
tready
clk_core, clk_egress, rst_core_n, rst_egress_n,  south  M5     x 8.4 to 243.4
scan_en, scan_in, scan_out
VDD, VSS                                         top    M8,    every strap
                                                        M9     (section 6)
===============================================  =====  =====  ================

.. include:: pins.rst

2 Clocks
========

The block needs the two clocks below, both running whenever either reset is
asserted.

==========  =========  ==================================================
clock       frequency  source
==========  =========  ==================================================
clk_core    900 MHz    chip core clock, shared with the DMA port
clk_egress  1.0 GHz    transport clock, asynchronous to clk_core
==========  =========  ==================================================

Outside reset either clock may stop and start again, and the block goes on
where it stopped.

Each clock has its own tree inside the block, from its pin on the south
edge. The table below gives the insertion delay from the clock pin to the
port registers (the flops that launch or capture a port's data) and their
skew, on the final layout with extracted parasitics, one corner at a time
(the project's clock report in ``make signoff``). The chip balances its own
tree to these figures, and the port budgets of section 4 count from the mean.

==========  ======  =====  ==========  ==========  ==========  =========
clock       corner  sinks  min (ps)    mean (ps)   max (ps)    skew (ps)
==========  ======  =====  ==========  ==========  ==========  =========
clk_core    SS      151    397.9       408.1       415.9       18.1
clk_core    TT      151    300.2       311.1       319.3       19.1
clk_core    FF      151    248.2       259.9       268.6       20.4
clk_egress  SS      179    168.1       173.0       180.3       12.2
clk_egress  TT      179    124.3       129.1       135.6       11.3
clk_egress  FF      179    101.5       107.5       113.9       12.4
==========  ======  =====  ==========  ==========  ==========  =========

3 Resets
========

rst_core_n and rst_egress_n are active low and may be asserted
asynchronously. Each must stay asserted for at least 32 cycles of clk_core,
with both clocks running. The block synchronizes their release internally,
and each domain sees the other's reset only through a two-flop copy. The
table below gives what a reset of one domain does at the ports.

=====================  ==========================================================
reset                  ports
=====================  ==========================================================
rst_core_n alone       s_axis_tready is 0 from the cycle in which rst_core_n
                       falls until after the release, and ingress then drops
                       beats up to the first s_axis_tlast. m_axis goes on for
                       two or three clk_egress cycles with beats that the core
                       wrote before the reset, then m_axis_tvalid is 0 until
                       the release reaches clk_egress. A packet left open is
                       ended by one abort beat (tkeep 0, tlast 1, tuser 1)
                       first after the release.
rst_egress_n alone     m_axis_tvalid is 0 from the cycle in which rst_egress_n
                       falls, the egress FIFO is emptied, and no abort beat is
                       sent, because the receiver is reset by the same signal.
                       s_axis_tready stays 1 and ingress goes on until the
                       payload buffers fill.
both                   both of the above, with no abort beat
=====================  ==========================================================

The interface description gives the cycle-by-cycle behaviour (Bilene-BSR
Interface, section 5). rst_egress_n is the link reset and must also reset
the transport block's receiver.

4 Port budgets and drivers
==========================

The block's timing assumes the budgets below, counted from the mean clock
arrival at the port registers, with a BUFx2_ASAP7_75t_R driver on every
input and the loads given on the outputs.

===================  ====================  ======  ========
ports                budget                clock   load
===================  ====================  ======  ========
s_axis_* inputs      400 ps input delay    core    BUFx2
s_axis_tready        400 ps output delay   core    4 fF
m_axis_* outputs     500 ps output delay   egress  12 fF
m_axis_tready        500 ps input delay    egress  BUFx2
every port in scan   3.0 ns in and out     10 ns   4 fF
===================  ====================  ======  ========

The scan ports carry the ingress budget against clk_core in func, where
scan_en is 0 and they carry no data. The resets have no clock, and their
paths through the synchronizers' clear are bounded to 1.0 ns.

5 Hold margin
=============

The table below gives the block's worst hold slack at FF, with the
extracted parasitics and 5% OCV. The ECO stage aims every endpoint at 5 ps
or more, so in func flat timing at the top keeps at least 8.1 ps on the
block's own paths before it reaches a miss, and must find its own margin
for the difference between its extraction and clock arrival and the
block's.

==================  =========  ================================================
paths               FF hold    worst path (run 12)
==================  =========  ================================================
func                +8.1 ps    ingress ``wr_data[16]`` to the macro of
                               payload buffer 1, bank 0
scan_shift          +8.1 ps    the same path
scan_shift,         +40.1 ps   removal of rst_core_n at the core reset
removal                        synchronizer
==================  =========  ================================================

The shift budget lets rst_core_n change from 0 ps after the shift clock's
edge at the mean arrival of the port registers (the scan_shift
constraints), and the removal check at the core reset synchronizer keeps
40.1 ps at FF beyond that.

6 Power
=======

The block's grid ends on M8 and M9 straps and expects the chip's bump grid
above it: VDD and VSS pads of 16 um, each rail on a 50 um pitch, with the
block's M9 straps passing under every pad. The rails' pads form a
checkerboard, and the block is placed on it so that VDD pads lie on a 50 um
grid from (43.802, 34.645) um and VSS pads from (18.802, 9.645) um in the
block's coordinates. A pad of each rail then lies beside the egress FIFO macros in
the south-east corner, the block's densest load. The chip must place the
block so, and another offset needs the drop judged again.

The table below gives each pad's current in the workload's static drop
analysis of run 12 (``make pad-currents`` on the sign-off's analysis), with
the number of straps that it feeds.

=====  ==================  ======  ============
rail   pad centre (um)     straps  current (mA)
=====  ==================  ======  ============
VDD    ( 43.802,  34.645)  3       15.51
VDD    ( 93.802,  34.645)  2       8.21
VDD    (143.802,  34.645)  3       10.51
VDD    (193.802,  34.645)  3       15.27
VDD    (243.802,  34.645)  2       20.21
VDD    ( 43.802,  84.645)  3       13.70
VDD    ( 93.802,  84.645)  2       5.79
VDD    (143.802,  84.645)  3       5.13
VDD    (193.802,  84.645)  3       7.10
VDD    (243.802,  84.645)  2       8.09
VDD    ( 43.802, 134.645)  3       18.45
VDD    ( 93.802, 134.645)  2       9.21
VDD    (143.802, 134.645)  3       9.47
VDD    (193.802, 134.645)  3       5.65
VDD    (243.802, 134.645)  2       3.64
VSS    ( 18.802,   9.645)  2       7.82
VSS    ( 68.802,   9.645)  3       7.81
VSS    (118.802,   9.645)  3       7.31
VSS    (168.802,   9.645)  2       6.98
VSS    (218.802,   9.645)  3       30.50
VSS    ( 18.802,  59.645)  2       9.38
VSS    ( 68.802,  59.645)  3       5.90
VSS    (118.802,  59.645)  3       4.45
VSS    (168.802,  59.645)  2       4.32
VSS    (218.802,  59.645)  3       11.54
VSS    ( 18.802, 109.645)  2       7.23
VSS    ( 68.802, 109.645)  3       5.47
VSS    (118.802, 109.645)  3       3.98
VSS    (168.802, 109.645)  2       2.84
VSS    (218.802, 109.645)  3       6.58
VSS    ( 18.802, 159.645)  2       8.76
VSS    ( 68.802, 159.645)  3       8.46
VSS    (118.802, 159.645)  3       7.42
VSS    (168.802, 159.645)  2       5.62
VSS    (218.802, 159.645)  3       3.56
=====  ==================  ======  ============

The workload's power is 109.2 mW at TT (156 mA on each rail), and the
static drop on the block's grid is 2.16% on VDD (15.1 mV) and 1.81% on VSS
(12.7 mV), both worst at egress FIFO slice 2 in the south-east corner
(run 12). The specification's limit of 3% per rail applies
to the block's grid, from feed points on the M9 straps under each pad, and
the drop from the bumps to the pads comes on top of it. That limit is
shared with the chip's own grid: the chip must budget its bumps, pads and
package so that the sum stays within its own supply limit. Each
single-port macro draws 2.5 mW and each two-clock macro 3 mW in that
analysis.

7 Scan
======

The block has 16 scan chains of SDFHx1 flops, 10,278 in all, balanced
within one flop. The table below lists them as stitched, with scan_in[k] and scan_out[k] the
ports of chain k.

=====  =====  ========  ==========  ======
chain  flops  clk_core  clk_egress  lockup
=====  =====  ========  ==========  ======
0      643    643       0           --
1      643    643       0           --
2      643    643       0           --
3      643    643       0           --
4      643    643       0           --
5      643    643       0           --
6      642    642       0           --
7      642    642       0           --
8      642    642       0           --
9      642    642       0           --
10     642    630       12          DLLx1
11     642    638       4           DLLx1
12     642    622       20          DLLx1
13     642    633       9           DLLx1
14     642    642       0           --
15     642    485       157         DLLx1
=====  =====  ========  ==========  ======

SDFHx1 has only an inverting output, so the shift data inverts at each
flop. A chain holds its clk_core flops first and its clk_egress flops last.
Where a chain changes from one tree to the other, a DLLx1 lockup latch
clocked by clk_core and transparent on its low phase sits between the two
(5 chains). The four flops of the two reset synchronizers are on
no chain.

Shift proceeds as follows:

1. Both clocks run at 100 MHz in phase (the scan_shift constraints,
   constraints/scan_shift.sdc in the views).
2. Both resets are pulsed and released, as for a functional reset.
3. scan_en is set to 1, a quarter period after a clock edge.
4. scan_in is driven and scan_out sampled a quarter period after each
   falling edge; each chain shifts one flop per rising edge.

The project's shift simulation of the final netlist follows this procedure
through every chain (``make signoff``).

8 Crossings
===========

The block's only clock crossings are listed below. Each is checked by the
sign-off's crossings check on the final netlist.

=================================  ============================================
crossing                           scheme
=================================  ============================================
egress FIFO write and read         7-bit Gray pointers through two-flop
pointers                           ``bsr_sync`` stages, bounded to 1.0 ns
core reset into clk_egress,        two-flop ``bsr_sync`` copy for the FIFO's
egress reset into clk_core         reset handshake, bounded to 1.0 ns
rst_core_n, rst_egress_n           asserted asynchronously, released by each
                                   domain's ``bsr_reset_sync``
FIFO words                         inside the two-clock fakeregfile slices,
                                   qualified by the synchronized pointers
=================================  ============================================

The chip needs no constraint of its own inside the block. It must keep
clk_core and clk_egress asynchronous in its own constraints.

9 Placement
===========

The eight instances are placed in orientation R0, all alike, because the
bump plan of section 6 is given in the block's own coordinates and the
clock and scan pins sit on the south edge. A mirrored instance needs the
pad grid mirrored with it and the drop judged again.

A halo of 5 um on the west, east and south edges keeps room for the top's
pin access and buffers at the AXI4-Stream and clock pins (on M4 and M5,
at a 0.144 um pitch along the west and east edges). The north edge has
no pin and may abut.

The block uses M1 to M7 for signals and M8 and M9 for its supply straps.
The abstract blocks M1 to M7 over the whole die, so the chip routes over
the block only on M8 and M9, between the straps, which the abstract gives
as supply pins. The chip must cut no strap off from its pads, because the
drop analysis assumes that every strap reaches them.

10 Views
========

``make views`` writes the block's hand-off views into
``build/bilene_bsr/views/`` (or the folder named by ``VIEWS``), as listed
below. Each corner (ss, tt, ff) and mode (func, scan) has a setup model and a
hold model.

====================================  ==============================================
file                                  content
====================================  ==============================================
bilene_bsr_<mode>_<corner>.lib        setup model, read with ``read_liberty -max``
bilene_bsr_<mode>_<corner>_hold.lib   hold model, read with ``read_liberty -min``
bilene_bsr.lef                        abstract
6_final.gds                           layout, cells kept as instances
6_final.v                             final netlist
6_4_eco_markers.spef                  extracted parasitics of the final routing
func.sdc, scan_shift.sdc              constraints of both modes
====================================  ==============================================

10.1 Timing models
------------------

Each model is written in a session of its own corner and mode from the
final layout and parasitics. The mode's constraints are read without their
driving cells and port loads, so every arc counts from an ideal edge at the
block's pin into no load. The top must give each clock and data pin its own
driver and each output its own load, as for a cell.

The block's derates (5% on cells and nets, 10% on the macros) are folded
into the arcs. The top must apply no derate of its own to the models' arcs.

The setup model gives every clock-to-output arc the latest arrival at its
port. The hold model is the same library with every clock-to-output arc at
the earliest arrival, and the same setup and hold checks on the inputs.
Both must be read for the same corner, the setup model with ``-max`` and
the hold model with ``-min``. A top that reads the setup model alone reads
hold at the outputs from the latest arrival, which on run 9's layout was 287 ps late at SS on
s_axis_tready.

The resets' arcs to s_axis_tready and m_axis_tvalid through the
synchronizers' asynchronous clear keep the latest delay in the func hold
models, since the func constraints leave the resets without a hold check.

10.2 Accuracy of the timing models
----------------------------------

``make check-views`` times the ports of the final layout and of each pair of
models at the models' corner, with the same clocks (propagated), loads and
port budgets counted from the clock ports, and compares the worst setup and
hold slack of every port. In func it compares the AXI4-Stream ports, and in
scan these with the scan ports and the resets. The check allows 25 ps. The
table below gives the slack read through the models minus the slack of the
layout over each port group, in ps, for run 9's layout (Bench Survivors,
Sign-off and Views on Run 9, section 4).

=======================  ==============  ==============  ==============
ports, check             SS              TT              FF
=======================  ==============  ==============  ==============
s_axis inputs, setup     0.0             0.0             0.0
s_axis inputs, hold      0.0             0.0             0.0
s_axis_tready, setup     +1.3            +1.0            +1.0
s_axis_tready, hold      -0.1            -0.2            -0.4
m_axis outputs, setup    +2.2 to +9.0    +1.6 to +10.3   +1.3 to +11.2
m_axis outputs, hold     -7.7 to +0.9    -9.0 to +0.5    -9.8 to +0.2
m_axis_tready, setup     0.0             0.0             0.0
m_axis_tready, hold      0.0             0.0             0.0
=======================  ==============  ==============  ==============

The scan-shift models are compared in the table below.

=======================  ==============  ==============  ==============
ports, check             SS              TT              FF
=======================  ==============  ==============  ==============
s_axis inputs, setup     0.0             0.0             0.0
s_axis inputs, hold      0.0             0.0             0.0
s_axis_tready, setup     +16.3           +11.2           +8.1
s_axis_tready, hold      -15.3           -10.5           -7.5
m_axis outputs, setup    +0.8 to +18.2   +0.6 to +13.7   +0.5 to +10.8
m_axis outputs, hold     -2.4 to +0.3    -9.0 to +0.2    -10.8 to +0.1
m_axis_tready, setup     0.0             0.0             0.0
m_axis_tready, hold      0.0             0.0             0.0
scan_in, setup           0.0             0.0             0.0
scan_in, hold            0.0             0.0             0.0
scan_out, setup          +0.8 to +1.5    +0.6 to +1.2    +0.5 to +1.1
scan_out, hold           -0.2 to +0.5    -0.4 to +0.2    -0.5 to +0.1
rst_core_n, setup        +16.3           +11.2           +8.1
rst_core_n, hold         0.0             0.0             0.0
rst_egress_n, setup      +19.2           +14.4           +11.3
rst_egress_n, hold       0.0             0.0             0.0
=======================  ==============  ==============  ==============

The check passes in both modes at every corner. The m_axis outputs read a
few ps of setup better through the models, m_axis_tvalid up to 11 ps, and
m_axis_tvalid's hold about as much worse. Each arc's load table is the
output driver's own delay against load, so the wire from the driver to the
pin is taken at no load, and m_axis_tvalid has the longest such wire
(22.8 ps at SS). In scan the resets' paths to s_axis_tready and
m_axis_tvalid read up to 19 ps of setup better and s_axis_tready's hold up
to 15 ps worse, because the asynchronous clear arc of the reset
synchronizers comes back from the derated delays short (15.2 ps on these
paths at SS).

On run 12's layout, ``make signoff`` ran the same check, and it passed in
both modes at SS, TT and FF: the models were within 4.6 ps of the layout in
func and within 15.5 ps in scan, and the bad
case failed as before.

10.3 Abstract
-------------

The abstract has the signal pins as placed (ingress on the west edge and
egress on the east edge on M4, the clocks, resets and scan ports on the
south edge on M5), and blocks M1 to M7 over the whole die. VDD and VSS are
pins on every M8 and M9 strap of the grid, and M8 and M9 carry nothing
else, so the chip can route over the block on M8 and M9 between the
straps. ``make check-lef`` holds the abstract against the final layout and
the bump plan. The table below lists its items and their result on run 9's
final layout.

=============  ================================================================
item           result
=============  ================================================================
outline        SIZE 251.802 x 169.290 um, CLASS BLOCK
pins           340 pins on their edges and layers as placed (37 south M5,
               152 east M4, 151 west M4)
obstructions   M1 to M7 blocked over the die, none on M8 and M9
supply pins    VDD 27 straps on M8 and 41 on M9, VSS 28 on M8 and 41 on M9
feed points    every feed point of the bump plan on a pin of its net (39 of
               VDD, 52 of VSS)
=============  ================================================================

11 Open items
=============

The items below stay open at hand-off.

=================================  ==========================================================
item                               figure and cause
=================================  ==========================================================
payload goal                       12.21 bytes per cycle against 15.0 on the workload case
                                   (11.16 to 12.21 over 20 draws, Bilene-BSR Design
                                   Specification, section 8.2): ingress waits while
                                   the mover catches up on a single-port payload buffer
view accuracy                      within 25 ps, but up to 15.5 ps off in scan (section
                                   10.2)
clock slew at a macro pin          the read clock pin of egress FIFO slice 0 at 65.0 ps at
                                   TT, over the 60 ps target (Run 12, section 5)
=================================  ==========================================================

The block is not signed off. Run 12: Release 1.1 with the Repairs gives each item
with its cause, and the README lists them with the sign-off's verdict.
