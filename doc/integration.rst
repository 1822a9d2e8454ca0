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
notes list what the chip must provide and what it can expect.

1 Clocks and resets
===================

The block needs the two clocks below, both running whenever either reset is
asserted.

==========  =========  ==================================================
clock       frequency  source
==========  =========  ==================================================
clk_core    900 MHz    chip core clock, shared with the DMA port
clk_egress  1.0 GHz    transport clock, asynchronous to clk_core
==========  =========  ==================================================

rst_core_n and rst_egress_n are active low and may be asserted
asynchronously. Each must stay asserted for at least 32 cycles of clk_core.
The block synchronizes their release internally. rst_egress_n is the link
reset and must also reset the transport block's receiver.

2 Port budgets
==============

The block's timing assumes the budgets below, counted from the mean clock
arrival at the port registers, with a BUFx2 driver on every input.

===================  ====================  ======  ========
ports                budget                clock   load
===================  ====================  ======  ========
s_axis_* inputs      400 ps input delay    core    driver
s_axis_tready        400 ps output delay   core    4 fF
m_axis_* outputs     500 ps output delay   egress  12 fF
m_axis_tready        500 ps input delay    egress  driver
every port in scan   3.0 ns in and out     10 ns   4 fF
===================  ====================  ======  ========

3 Power
=======

The block's power grid ends on M8 and M9 straps and expects the chip's bump
grid above it: VDD and VSS pads of 16 um, each rail on a 50 um pitch, with
the block's M9 straps passing under every pad. The rails' pads form a
checkerboard, and the block is placed on it so that VDD pads lie on a 50 um
grid from (43.8, 34.6) um and VSS pads from (18.8, 9.6) um in the block's
coordinates: a pad of each rail then lies beside the egress FIFO macros in
the south-east corner, the block's densest load. The chip must place the
block so; another offset needs the drop judged again. The specification's static IR drop
limit of 3% per rail applies to the block's grid, from feed points on the M9
straps under each pad, so the drop from the bumps to the pads comes on top
and must be budgeted by the chip. Each single-port macro draws 2.5 mW and
each two-clock macro 3 mW.

4 Views
=======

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
6_3_eco.spef                          extracted parasitics of the final routing
func.sdc, scan_shift.sdc              constraints of both modes
====================================  ==============================================

4.1 Timing models
-----------------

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
hold at the outputs from the latest arrival, which is 287 ps late at SS on
s_axis_tready.

The resets' arcs to s_axis_tready and m_axis_tvalid through the
synchronizers' asynchronous clear keep the latest delay in the func hold
models, since the func constraints leave the resets without a hold check.

4.2 Accuracy of the timing models
---------------------------------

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

4.3 Abstract
------------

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
