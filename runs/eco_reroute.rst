.. ============================================================================
.. eco_reroute.rst
.. ECO stage rerouting only its changed nets
.. ============================================================================

=======================================
ECO Reroute of the Changed Nets Only
=======================================

The ECO stage now routes the nets that its edits change, and the nets that
pass close to a changed cell, in an OpenROAD session of its own, and copies
their wires back into the stage's database. Every other routed net is held
as it was. On a copy of run 9's routed database, with the same 8 hold delay
cells as run 9's first ECO stage, the detailed route took under 7 minutes
and the largest process 5.8 GB, against 85 minutes and 40.5 GB for a
detailed route of the whole block.

1 Reroute
=========

After legalization and ``global_route -end_incremental``, the stage
(flow/eco.tcl) writes the block as DEF together with the guides of every
net, the names of the nets whose wires it destroyed and the outline of each
new, resized or moved cell, grown by the halo below. A second OpenROAD
session (flow/eco_reroute.tcl) then works as follows:

#. In the DEF text, every routed net outside the ECO becomes a special net,
   with each segment, via and patch of its wire as special wiring of
   shape COREWIRE (section 6), unless it has a shape on M1 to M3 within
   the halo of a changed cell.
#. The DEF is read, and the guides of the nets left to route are read from
   the stage's global route.
#. ``detailed_route`` routes those nets, for which the special nets are
   fixed shapes.
#. Every net that must have a wire is checked for one, and the routed
   nets' entries are written in DEF syntax.

The stage then gives each routed net a new wire, encoded from that DEF
wiring, and goes on with the antenna check and the check that every signal
net has a wire. The nets are made special in the DEF text because making
them special in a database read from .odb is known to crash OpenROAD.
Should the second session fail, the stage falls back to ``detailed_route``
on the whole block and says so in its log.

The settings of the reroute are listed below.

=========================  ===============  =====================================
setting                    value            use
=========================  ===============  =====================================
``reroute_halo``           0.2 um           growth of each changed cell's outline
layers near a cell         M1 to M3         a held shape there is rerouted
routing layers             M2-M7, clock     as in the route stage
                           M4-M7
``ECO_HOLD_SWAPS``         1 (default)      0 turns the hold RVT swaps off, for
                                            trials that must insert delay cells
=========================  ===============  =====================================

The files of the reroute lie beside the stage's database, as follows. Those
not kept are deleted once the wires have been copied back.

==================================  ==========================================  ======
file                                content                                     kept
==================================  ==========================================  ======
6_3_eco_reroute.nets                nets whose wires the stage destroyed        yes
6_3_eco_reroute.boxes               grown outlines of changed cells (DBU)       yes
6_3_eco_reroute.in.def              the edited block                            no
6_3_eco_reroute.guide               guides of every net                         no
6_3_eco_reroute.held.def            the block with the held nets special        no
6_3_eco_reroute.selected.guide      guides of the nets to route                 yes
6_3_eco_reroute.out.def             the routed block                            no
6_3_eco_reroute.wires.def           the routed nets' entries and the vias       yes
logs/6_3_eco_reroute.log            log of the second session                   yes
==================================  ==========================================  ======

2 Cause of the whole-die route
==============================

Run 9's first ECO stage inserted 8 delay cells and touched 12 nets, and its
``detailed_route`` on the routed database read::

   ECO: 8 cells new or resized, 12 nets touched, 4 wires destroyed, 8 without a wire
   #stdCellPinCnt         = 301989
   [INFO DRT-0267] cpu time = 00:55:50, elapsed time = 00:07:02, memory = 4435.07 (MB), peak = 4460.61 (MB)
   [INFO DRT-0157] Number of guides:     848494
   [INFO DRT-0184] Done with 391967 vertical wires in 9 frboxes and 279844 horizontal wires in 6 frboxes.
   [INFO DRT-0199]   Number of violations = 686.
   Metal Spacing      346    327      1      0      0      0
   [INFO DRT-0267] cpu time = 05:02:22, elapsed time = 00:40:31, memory = 36704.82 (MB), peak = 38883.65 (MB)

The router took in the guides of every net (848,443 in the route stage),
computed pin access for all 301,989 cell pins in 7 minutes, and assigned
tracks to as many wires as the route stage had (391,939 vertical). A
database with wires puts the router in its incremental mode, in which nets
that have a wire keep it through passes 0 to 2. The first pass still builds
a worker for every clip of the die, since a clip is skipped only from pass
1 on and only when it holds no marker. Each worker loads and checks every
wire in its clip, so the first pass cost 40 minutes and 38.9 GB for 12
nets.

That pass also reported 346 M1 and 327 M2 spacing markers, where the route
stage had ended with none. The completed trial with other edits (Runs 8
and 9, Fourth Pass, section 7) found the same two counts, so they come from
the existing wiring as the router reads it back, and not from the changed
nets. They lie on nets that keep their wires in passes 1 and 2, which
therefore could not clear them (680 and 677 markers were left after those
passes in the completed trial), and pass 3 did so by rerouting those nets,
wherever they were on the die. The router
writes marker places only at its end, when none was left, so which shapes
it flagged was not seen.

Held as special nets, the existing wires are fixed shapes to the router.
Its pin access then covered 23,403 cell pins, it read no marker from the
held wiring, and it cannot rip that wiring up. Every pass still visits
every clip, which now costs up to 3 minutes a pass.

3 Trial on run 9's routed database
==================================

The trial ran the stage on copies of run 9's 6_2_route.odb and 6_2_route.spef
in a folder of its own, with 6 threads, ``ECO_HOLD_SWAPS=0``, and run 9's
functional constraints (constraints/func.sdc at 166c1ea), since the file
changed after run 9 and read setup -1,185.8 ps on its netlist. The copied
SPEF stood in for the extraction that the stage's make rule runs first. The
stage met run 9's misses as its first ECO stage had::

   ECO entry: setup -41.1 ps at SS, hold -3.9 ps at FF, 0 slew or capacitance misses
   ECO hold round 1: 5 delay cells, hold 1.0 ps at FF, setup 3.4 ps at SS
   ECO hold round 2: 3 delay cells, hold 6.8 ps at FF, setup 3.4 ps at SS
   ECO: 8 cells new or resized, 12 nets touched, 4 wires destroyed, 8 without a wire
   ECO reroute: 85401 nets held as special wiring, 14 near a changed cell rerouted, 26 nets to route
   [INFO DRT-0267] cpu time = 00:32:59, elapsed time = 00:06:39, memory = 4714.00 (MB), peak = 5642.34 (MB)
   ECO reroute: 26 nets rerouted
   ECO wires: every one of 85427 signal nets has a wire

The router's passes in the second session are listed below.

===========  ========  =========
pass         markers   time
===========  ========  =========
pin access   --        0:15
0            53        2:38
1            4         2:38
2            4         0:09
3            4         0:00
4            0         1:12
===========  ========  =========

The figures below set the trial against the two earlier ECO stages that
routed the whole block at 8 threads. The first had the same edits and was
stopped in pass 1. The second completed with one more resized cell and 15
touched nets (Runs 8 and 9, Fourth Pass, section 7).

=========================  ================  ================  ==================
figure                     whole block,      whole block,      changed nets,
                           same edits        9 cells           this trial
=========================  ================  ================  ==================
threads                    8                 8                 6
guides read                848,494           848,510           268
cell pins for pin access   301,989           301,989           23,403
pin access                 7:02              6:20              0:15
wires in track assignment  671,811           671,820           221
pass 0                     40:31, 686        35:05, 784        2:38, 53 markers
                           markers           markers
detailed route             stopped in        85:26             6:39
                           pass 1
final markers              --                0                 0
router peak                38.9 GB           39.5 GB           5.6 GB
largest process            --                40.5 GB           5.8 GB
stage (wall)               --                99:37             17:26
nets routed                12 and the nets   15 and the nets   26 (12 changed,
                           at markers        at markers        14 near a cell)
=========================  ================  ================  ==================

The stage's session and the reroute session together peaked at 9.6 GB,
summed over both processes from 10-second samples. In the 17:26, the
reroute session took 565 s, of which the DEF conversion and reading took
118 s and the router 399 s. The rest is the stage's own work as before,
which reached the reroute at 230 s and spent 240 s after it on the antenna,
wire and grid checks and the database write.

The extraction after the stage read the following, against run 9's routed
database on entry.

=====================  ========  ===========  ===========
figure                 entry     this trial   whole block,
                                              9 cells
=====================  ========  ===========  ===========
setup clk_core (SS)    -41.1 ps  +3.4 ps      -40.3 ps
hold clk_core (FF)     -3.9 ps   +6.9 ps      +6.9 ps
setup clk_egress (SS)  +36.6 ps  +36.6 ps     +36.6 ps
hold clk_egress (FF)   +13.4 ps  +13.4 ps     +13.4 ps
=====================  ========  ===========  ===========

The completed whole-block trial kept the setup miss because its SLVT swaps
were off. The antenna check found no violation after the reroute.

4 Checks of the copied wires
============================

The trial's database was written as DEF and compared, net by net, with the
reroute session's entries and with run 9's routed database. All 26 rerouted
nets carry exactly the wiring that the router wrote, and all 85,443 nets of
the routed database outside the reroute carry exactly their old wiring. The
8 new nets are the delay cells' output nets.

5 Open points
=============

- Only the router judged the new wires, against the held wires as fixed
  shapes. The trial did not go on to the final stage, GDS or ``make
  signoff``, so the deck's DRC and LVS were not run on the result.
- Held clock nets lose their non-default rule in the reroute session, so a
  rerouted net may pass a clock wire at the default spacing instead of the
  doubled one. The trial's router reported no marker, and how close the 26
  nets came to clock wires was not measured.
- The copied wires carry no non-default rule. This block's rules keep the
  default widths, so the shapes are the same, but a rerouted clock net would
  lose its doubled spacing in the database.
- Every router pass still visits every clip of the die, since the router
  has no option to limit its area.
- The fallback to a whole-block route was not exercised.
- The halo of 0.2 um was not varied. With it, 14 nets near the 8 cells were
  rerouted, and no pin of a new cell was left without access.
- The 673 M1 and M2 markers that the whole-block route reads from the
  existing wiring were not placed or explained.
- The make rule of the stage does not yet list flow/eco_reroute.tcl among
  its prerequisites.

6 Corner spacing beside held wires
==================================

The sign-off of run v2-7 found 153 corner-spacing markers in its routing
check (46 on M2, 106 on M3, 1 on M4), which neither the ECO's reroute nor
the marker stage had reported (First Full Pass of the Derivative, sections
4 and 5). Each marker names two nets. The wires of every net were compared
across the route, ECO and marker databases, which gives the session that
last wired each net. In all 153 markers one net was routed in a session
that held the other as special wiring, and no marker lies between two nets
of the same session. The pairs are counted below.

====================================================  ====  ====  ====  =====
nets of the marker                                    M2    M3    M4    total
====================================================  ====  ====  ====  =====
net of the ECO's reroute, net never rerouted          22    54    1     77
net of marker round 1, net never rerouted             13    22    0     35
net of marker round 2, net never rerouted             8     25    0     33
net of an earlier session, held in a later round      3     5     0     8
====================================================  ====  ====  ====  =====

The eight markers in a window of 5 by 6 um beside the ECO's changed cells
are listed below. In each, the held net was special wiring in the ECO's
session.

=====  ================  ============  ===========
layer  place (um)        rerouted net  held net
=====  ================  ============  ===========
M2     41.574, 104.859   _007530_      _087072_
M2     41.310, 103.311   _007542_      _086927_
M2     43.584, 101.385   _007550_      _087820_
M2     43.661, 101.385   _007550_      _086930_
M3     43.659, 101.382   _007550_      _086930_
M3     43.875, 101.856   _007555_      _087133_
M3     43.875, 102.570   _007545_      _087931_
M3     41.391, 101.069   net18952      _007553_
=====  ================  ============  ===========

6.1 Reproduction
----------------

The marker database was written as DEF, and the router's own checker
(``drt::check_drc``) was run on 20 windows that cover the markers
(2,488 um2) with the same geometry read three ways. In the second and
third, the held-net conversion of flow/eco_reroute.tcl made special
wiring of every net except the 396 whose wires changed after the route.
The third also gave each held wire ``+ SHAPE COREWIRE`` and wrote each
patch as a path of one wire width, with no other change.

=========================================  ===============  ================
held nets read as                          corner-spacing   sign-off markers
                                           markers          found
=========================================  ===============  ================
regular wiring, as in the database         166              153 of 153
special wiring, the stage's conversion     9                8 of 153
special wiring with a wire shape           154              153 of 153
=========================================  ===============  ================

The 8 found with the stage's conversion are exactly the 8 pairs whose two
nets were both regular in that check. The router does check corner
spacing between a regular wire and special wiring, so neither the held
shapes' type nor a missing rule is the cause.

6.2 Cause
---------

The router reads every held wire half a wire width longer at each end
than it is. The conversion writes each segment with its extension, and the
database box of the special wire equals the shape of the regular wire (the
boxes of the window's nets were compared). The router's reader of the
database (``io::Parser::updateNetRouting``) turns each special box back into
a path and, for a wire whose shape is NONE, extends both ends by a further
half width, while a wire with any shape keeps its box. Held M2 and M3 wires
therefore reach 9 nm further at both ends in the reroute session. At the
first marker of the table above, the lines were::

   route:       NEW M2 ( 41589 104877 ) ( 41607 * )     + VIA23 at ( 41589 104877 )
   held:        NEW M2 18 ( 41589 104877 9 ) ( 41607 104877 9 )
   database:    M2 box 41580 104868 41616 104886, VIA23 pad 41575 104868 41603 104886
   checker:     Corner Spacing  net:_087072_ net:_007530_
                bbox = (41.5720, 104.8500) - (41.5750, 104.8680) on Layer M2

The corner of the rerouted wire at (41.572, 104.850) um lies 3 nm by 18 nm
from the corner of the held via pad at (41.575, 104.868) um, 18.2 nm
against the 20 nm of M2's LEF58_CORNERSPACING. In the session the held
wire began at 41.571 um, so the two shapes overlapped by 1 nm along the
track and were judged by the 18 nm side spacing, which they meet. The
longer ends also raise false markers. The stage's conversion gave 9
end-of-line keep-out markers on M2, at three places between a rerouted and
a held net, that neither the regular nor the shaped reading shows.

The copy of the wires back was ruled out. All 316 wires of the ECO's
session and all 69 of the marker stage's second round equal, in the
stage's database, the entries that the session wrote. The only difference
is the TAPER keyword of one clock net
(``clknet_0_u_buffers.g_pair[6].bank_clk``), whose shapes are the same.

6.3 Fix
-------

Each held wire is now written with ``+ SHAPE COREWIRE``, and each patch as
a path of one wire width with the same shape, so the router reads the held
boxes as they are (flow/eco_reroute.tcl). Nothing else in the stage
changed. Run v2-7's ECO session was run again with this conversion on a
copy, at 3 threads. Its input was the ECO database with the 316 nets'
wires set back to those of the route (the 8 touched nets with none), and
its net list, cell outlines and guides were the session's own. It held the
same nets as before::

   ECO reroute: 120424 nets held as special wiring, 308 near a changed cell rerouted, 316 nets to route

The router's markers after each pass are listed below against run v2-7's
session, which ran at 8 threads.

=========================  ================  ================
figure                     run v2-7          trial
=========================  ================  ================
pass 0                     726               733
pass 1                     133               149
pass 2                     90                78
pass 3                     12                10
pass 4                     12                9
pass 5                     4                 9
pass 6                     4                 0
passes 7 to 23             4 each            --
pin access                 11:47             19:16
session                    52 min            78 min
router peak                16.9 GB           15.2 GB
=========================  ================  ================

The 4 markers that run v2-7's session could not clear (M2 spacing and
end-of-line keep-out between net20567 and the held net _070503_) do not
appear in the regular reading of its ECO database, so they were false
markers of the longer held ends. The trial's wires were spliced over the
same ECO database, and the checker of section 6.1 was run on the 20
windows with every net regular. Its corner-spacing markers on the
rerouted nets are counted below.

===========================================  ==============  =========
corner-spacing markers                       run v2-7's ECO  trial
===========================================  ==============  =========
rerouted net beside a held net, M2           28              0
rerouted net beside a held net, M3           72              0
rerouted net beside a held net, M4           1               0
two rerouted nets, M3                        1               1
===========================================  ==============  =========

The marker left in both lies between _050513_ and net22575 on M3 at
(123.69, 128.92) um, two nets that the same session routed, and the router
did not report it in either session. The marker stage of run v2-7
rerouted net22575, so sign-off did not see it.

6.4 What stays unverified
-------------------------

- The router's reader was read in the upstream source, not in the
  installed build. The installed router's behaviour was shown only by the
  checks of section 6.1.
- The first round of the marker stage left no wire file, so its 66
  changed wires were not compared with its session's output, and a
  held net of that round that kept its old wire cannot be told from a
  net never rerouted.
- Patches were given as paths in the shaped reading. Whether a special
  RECT alone is also read longer was not checked on its own.
- The trial's result was checked only in the 20 windows of sign-off's
  markers (2,488 um2). The rest of the die, the marker stage, the DRC deck
  and the rest of the sign-off were not run on it, since a check of the
  whole die in strips exceeded the memory at hand.
- Why the router leaves a corner-spacing marker between two nets of its
  own session (_050513_ and net22575) was not examined.
- Holding the nets as regular nets with FIXED wiring was not tried, since
  the router then loads them as its own wiring over the whole die.
