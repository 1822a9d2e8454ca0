.. ============================================================================
.. place_two_engines.rst
.. Placement at two engines and its worst path
.. ============================================================================

=====================================
Run 2: Placement at Two Engines
=====================================

Run 1 placed 106,788 cells at four engines, so ``NUM_ENGINES`` was set to 2
and the header-port arbitration was made independent of the mover's request
(commit e6fb940). The run used 8 threads.

1 Figures
=========

The run's figures are listed below with those of run 1.

=========================  ===============  ===============
figure                     run 1 (4 eng.)   run 2 (2 eng.)
=========================  ===============  ===============
synthesized cells          103,627          75,781
placed cells               106,788          74,768
die (um)                   268.38 x 180.36  251.80 x 169.29
utilization                57.0 %           56.0 %
clk_core WNS at SS (ps)    -275.6           -93.1
clk_core TNS at SS (ps)    -217,663         -3,484
clk_egress WNS at SS (ps)  +72.6            +23.8
SLVT share                 7.9 %            11.9 %
=========================  ===============  ===============

2 Worst path
============

The worst path now starts at the egress FIFO's write pointer::

   u_egress_fifo.write_gray[5]$_SDFFE_PP0P_/QN       69.16
   _074440_/Y (XNOR2x2_ASAP7_75t_R)                  64.85    134.01
   ... full compare, mover stall and read issue, 19 cells ...
   place10757/Y (BUFx6f_ASAP7_75t_L)                 90.05   1105.77
   u_buffers.g_buffer[0].u_bank0.u_ram/addr_in[1]             1124.07
   -93.07   slack (VIOLATED)

The FIFO's full flag was a comparison of the write pointer with the
synchronized read pointer, and it stalled the mover's read issue in the same
cycle, so the compare, the stall and the address select were in series.
The flag is now registered from the pointer after the cycle's write (commit
b503eb7). The synchronized read pointer only moves towards free space, so
the registered flag can only be late in clearing, never in setting, and no
word is lost. In run 3, made from a clean clone by the CI script at commit b503eb7, clk_core met at placement with +29.6 ps, and clk_egress with +56.7 ps.

3 Unchecked
===========

No clock tree, routing or hold repair has been run, and the placed design's
slew misses on the unbuffered scan_en net remain.
