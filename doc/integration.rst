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
``build/bilene_bsr/views/``, as listed below.

=========================  ====================================================
file                       content
=========================  ====================================================
bilene_bsr_ss.lib          timing model of the func mode at SS
bilene_bsr_tt.lib          timing model of the func mode at TT
bilene_bsr_ff.lib          timing model of the func mode at FF
bilene_bsr.lef             abstract, with the occupied layers blocked
6_final.gds                layout, cells kept as instances
6_final.v                  final netlist
6_3_eco.spef               extracted parasitics of the final routing
func.sdc, scan_shift.sdc   constraints of both modes
=========================  ====================================================

Each timing model is written in a session with its corner alone, so that
the fast model carries the fast clock-to-output. The inputs are ideal
when the models are written, and the chip's own drivers must be added at
the top. The models cover the func mode only.

4.1 Accuracy of the timing models
---------------------------------

``make check-views`` times the AXI4-Stream ports of the final layout and of
each model, at the model's corner, with the same clocks (propagated), loads
and port budgets counted from the clock ports, and compares the worst
setup and hold slack of every port. The table below gives the slack read
through the model minus the slack of the layout, over each port group, in
ps (Bench Survivors, Sign-off and Views on Run 9, section 4).

=======================  ============  ============  ============
ports, check             SS            TT            FF
=======================  ============  ============  ============
s_axis inputs, setup     +92 to +100   +55 to +61    +36 to +40
s_axis inputs, hold      -37 to -24    -14 to -7     -4 to +2
s_axis_tready, setup     -35           -11           +1
s_axis_tready, hold      +317          +231          +186
m_axis outputs, setup    -41 to -26    -19 to -5     -10 to +5
m_axis outputs, hold     +77 to +144   +45 to +88    +29 to +59
m_axis_tready, setup     +43           +28           +21
m_axis_tready, hold      -3            +2            +5
=======================  ============  ============  ============

The check allows 25 ps and fails at every corner. Three causes are seen in
the figures. write_timing_model sets the block's derates aside, so its
arcs carry no OCV. Through the models, the port registers are clocked
later than in the layout, so the inputs read better setup and worse hold,
and the outputs the reverse. The cause of that shift was not traced. Every clock-to-output arc
holds one delay, the latest, so hold at the outputs reads far better than
it is (s_axis_tready by 317 ps at SS). The models must therefore not be
used to sign off the block's ports. The top must time them flat, from the
final netlist and parasitics above with the block's own derates, and may
use the models only for planning.
