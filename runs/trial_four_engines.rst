.. ============================================================================
.. trial_four_engines.rst
.. Trial synthesis and placement at four engines
.. ============================================================================

======================================
Run 1: Trial Placement at Four Engines
======================================

The first full-size synthesis and placement were made with ``NUM_ENGINES``
at 4, the plan's figure, on the designed floorplan (3:2 outline at 56%
utilization, macros counted), with the flow's own floorplan, grid and
placement stages. The run was made at commit eb36d81 plus the RTL of the
following work-in-progress commits, with 8 threads.

1 Size
======

Synthesis reported the following (synth_stat.txt).

::

   103627 2.57E+04 cells
   Chip area for module '\bilene_bsr': 25722.534840

The floorplan stage derived the outline from that netlist.

::

   core area        46469.0 um2  = (12372.6 + 13650.1) / 0.56
   die              268.380 x 180.360 um, margin 2.160 um

The units came out at about twice their planning figures. One engine is
about 11,200 cells (its successor look-ahead and the 64-byte header buffer),
the front units about 22,400 and the context 3,000. Placement then added
1,851 repair buffers and 6,250 taps, for 106,788 placed cells. Against the
requirement of about 50,000 placed cells, the engine count was set to 2, the
smallest legal value, which removes about 22,000 cells (run 2). No other
count comes nearer.

2 Timing
========

The placed timing at SS, with ideal clocks, 5% OCV and 30 ps of uncertainty,
is listed below.

==========  ==========  ============
clock       WNS (ps)    TNS (ps)
==========  ==========  ============
clk_core    -275.6      -217,663
clk_egress  +72.6       0
crossings   +60.3       0
==========  ==========  ============

The worst path ran from the mover's read request register through the
header-port round robin into the bank address pins of buffer 4::

   u_mover.u_issue.move_rd_source[1]$_DFFE_PP_/QN   64.80
   ... 22 cells of header arbitration and address select ...
   place14055/Y (BUFx6f_ASAP7_75t_L)               173.91   1304.07
   u_buffers.g_buffer[4].u_bank0.u_ram/addr_in[6]              1306.60
   -275.60   slack (VIOLATED)

The header port's winner was chosen among the engines whose buffer the mover
left free in that cycle, so the mover's late request went through the whole
round robin before it reached the address mux. The fix chooses the winner
from the header requests alone, and lets a winner whose buffer the mover
reads lose its turn. The long wire to the banks remains, and the
placement of the read muxes at the channel mouths is the next step.

The electrical report showed scan_en unbuffered (1,976 ps of slew at the
engine clock gates' SE pins), which the flow must repair before the tree.

3 Layout
========

The picture (runs/trial_four_engines_place.png) shows the two buffer rows,
the template store in the band's east end and the FIFO macros in the
south-east corner, as the floorplan draws them. The SLVT share was 7.9%.
