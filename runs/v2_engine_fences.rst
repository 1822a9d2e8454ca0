.. ============================================================================
.. v2_engine_fences.rst
.. Engines of the derivative held in their slots
.. ============================================================================

======================================================
Run v2-8: Engine Fences of the Derivative at Placement
======================================================

The derivative's floorplan gives each of its three engines a region in the
band between the first and the last channel mouth (Bilene-BSR Design
Specification, section 7.6). Until run v2-7 the regions only seeded global
placement, and the engines drifted east. Run v2-8 placed run v2-7's netlist
with the flow of c88213d, which holds them, at 4 threads. Timing is at SS in
func with ideal clocks and no timing repair, as in run v2-7.

1 Cause
=======

With the regions as fences, the placer reported each region as more than
full before it placed a cell::

   [INFO GPL-0015] Region area:                  2924.075 um^2
   [INFO GPL-0017] Fixed instances area:         4618.944 um^2
   [INFO GPL-0019] Utilization:                  -122.319 %
   Automatically adjusting to uniform density -1.2200.

The 4,619 um2 is the area of the eight soft blockages over the channel
mouths (1,408 rows of 12.096 um), none of which lies in a region. The placer
charges every blockage of the core to every region, so each region had a
negative free area and a target density of -1.22. Its overflow stayed at
2.72, and global placement ended with GPL-0307. The two-engine test of the
trial placement (overflow 4.7, GPL-0305) ran on a floorplan with the same
mouths.

Without fences nothing holds the engines. In run v2-7 the wirelength pulled
them towards the mover, sequencer and dispatcher on the east side, and most
of each engine's own logic lay outside its region (section 3).

A second cause appeared once the engines were held fixed for the rest of the
placement. The placer rounds a fixed cell outwards to whole rows and sites,
so the 32,962 engine cells, held where global placement had left them,
counted 10,055 um2 instead of about 4,600 um2. The overflow of the second
pass stalled at 0.135 and 0.137 in two trials while the density penalty
grew, and both were stopped.

2 Method
========

The placement stage now places a level with ``engine_guides`` set in two
passes. Release 1.1 sets it to 0 and keeps its single pass.

1. The channel-mouth blockages are lifted, and global placement runs with
   the engine regions as fences, without timing. Each region's target
   density comes to 0.71 (2,073 um2 of padded cells in 2,924 um2), and all
   four placement regions reach the overflow target by iteration 428.
2. Each engine cell is moved to the nearest row and site and held, the
   regions are removed and the blockages restored. The 8,919 cells that the
   first pass left in the channels are moved to their mouth's band edge.
3. Timing-driven global placement places the rest around the engines (50.9%
   utilization at a target density of 0.60), and the engines are released.
   Synchronizer pairs, scan stitching, design repair and legalization
   follow as before.

3 Results
=========

The engines' positions are listed below. The slots are those of the
floorplan check, 45.6 um wide between the mouths at 24.9 and 161.7 um. The
group is an engine's registers and own logic as the floorplan forms it, and
its share inside the region is taken at the cell centres after
legalization.

======  ==============  ==================  ==================  ===============  ===============
engine  slot x (um)     registers x, v2-7   registers x, v2-8   group in region  group in region
                                                                v2-7             v2-8
======  ==============  ==================  ==================  ===============  ===============
0       24.9 to 70.5    161.6               52.9                20.8%            99.9%
1       70.5 to 116.1   150.6               92.0                15.1%            99.7%
2       116.1 to 161.7  137.6               136.2               11.9%            99.7%
======  ==============  ==================  ==================  ===============  ===============

The stage figures of both runs are listed below. Run v2-7 used 8 threads.

==============================  ============  ============
figure                          run v2-7      run v2-8
==============================  ============  ============
clk_core WNS (ps)               -116.1        -108.5
clk_core TNS (ps)               -35,301.1     -21,575.3
clk_egress WNS (ps)             -138.9        -161.4
clk_egress TNS (ps)             -380.1        -6,859.1
reset bound (ps)                -247.8        -6.2
hold at FF, clk_core (ps)       -11.3         -11.4
placed cells                    111,222       110,152
cell area (um2)                 14,739.6      14,638.5
utilization placed              58.5%         58.3%
HPWL after legalization (um)    781,528       848,317
global route overflow           0             0
global route usage              28.3%         31.9%
global route wire (um)          1,126,069     1,266,926
extra route iterations          3             23
stage time (s)                  1,479         1,520
==============================  ============  ============

The engines' own paths improve, because each engine is compact. The worst
core path is still an engine's bit-pointer loop (``pointer[4]`` to the
sequencer's ``word``), at -108.5 ps. The wire grows by 12.5%, since the
engines now stand away from the mover and the dispatcher.

The egress group is worse. Its worst path runs from ``m_axis_tready``
through two fanout buffers in series, each a BUFx2 that design repair put
in front of 64 loads::

  130.50  804.84 ^ fanout27703/Y (BUFx2_ASAP7_75t_L)
  120.83  989.52 ^ fanout27698/Y (BUFx2_ASAP7_75t_L)
 1102.85   data arrival time
 -161.36   slack (VIOLATED)

The tree lies within 12 um of the port. The placer's own repair left two
nets of the tree with more than 64 loads (88 and 70), and design repair
split 64 of each onto a BUFx2. In run v2-7 the ready tree had one such level (worst -11.2 ps),
and its egress figure came from a scan lockup latch.

The placement is shown below. The three engines are the dense blocks
between the macro rows.

.. image:: v2_engine_fences_place.png

4 Checks
========

``make LEVEL=bilene_bsr_v2 check-floorplan`` on run v2-8 passed every item
with the engines' pending row removed::

   PASS engines: each engine's registers centred in its slot between the channel mouths: 0 at (52.9, 101.0), 1 at (92.0, 101.6), 2 at (136.2, 101.5)
   FLOORPLAN CHECK PASS

The engine check's bad case (``make LEVEL=bilene_bsr_v2
check-floorplan-engines-bad``) could not build its database on the
derivative, whose banks are named by pair, and failed on its own script. It
finds the pairs since 0600c97 and fails the check on engine 0 as expected.
``make LEVEL=bilene_bsr_v2 early`` ended SIGNOFF PARTIAL with placement,
exceptions, constrained and sdc passing. Its lock check had no lock to
compare against and was not applicable.

5 Not met or not run
====================

- clk_egress at placement is 22.5 ps worse than in run v2-7 (section 3).
  The tree stage's repair, which met the egress group in run v2-6, was not
  run.
- Global routing of the placement needed 23 extra iterations to clear its
  overflow, against 3 in run v2-7, and ran 24 min at 4 threads. The middle
  of the band, over engines 1 and 2, is the most crowded.
- Only the first of the two engine reports in run v2-8's log is right. The
  final one read the removed regions' bounds, and 4d8cdb2 keeps them.
- The engine regions' density (0.55 at the floorplan, 0.71 in the placer)
  was not varied. The tree, repair, routing stages, the scan shift
  simulation and sign-off were not run on this placement.
