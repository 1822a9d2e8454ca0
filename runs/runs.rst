.. ============================================================================
.. runs.rst
.. Table of implementation runs
.. ============================================================================

==================
Bilene-BSR Runs
==================

Every run of the flow that decided something is listed below. Setup is at
the SS corner and hold at FF, with 5% OCV and 30 ps of setup uncertainty.
Runs 1 to 3 end at placement with ideal clocks. Run 4 stopped in detailed
routing, and its figures are those of its global route. Run 5 gives the
extracted figures of the routed database, which its ECO stage did not mend.
Run 6 gives the extracted figures after its ECO stage, which sign-off
confirmed (setup +5.06 ps, hold +2.40 ps). Run 7 rebuilt run 6 from the
power grid on with a new grid and bump plan (static drop 2.15% and 1.80%);
sign-off confirmed setup +4.59 ps and hold +2.44 ps, and its DRC deck found
35 V7 markers, which the ECO stage removes since 1de8e04; sign-off on that
layout passed DRC. Run 8 rebuilt the block from a synthesis that keeps the
RTL's register names, and ended at the ECO stage with the extracted route's
figures above. Run 9 rebuilt it from synthesis with repair margins taken
from run 8's losses (stages to global route at 8f17c4e) and a new ECO stage
(7f6a3fa), which closed setup by 18 SLVT swaps and hold by 4 RVT swaps.
The workload's payload rate, which no layout run changes, is analysed in
Cycle Attribution of the Sustained Workload, and the derivative's shared
descriptor entries in Shared Descriptor Entries on the Workload. The sign-off of run 9 with the
bench's answers to the mutant survivors, and the check of the hand-off
timing models against run 9's layout, are recorded in Bench Survivors,
Sign-off and Views on Run 9. The proof that the netlist of today's RTL
without the derivative's define equals release 1.1's is recorded in
Netlist Proof of Release 1.1.

The cell area counts the standard cells without taps, fillers or macros.
Utilization is that of the cells and the 13,650.1 um2 of macros in the core.
The cell area of runs 1, 2 and 4 to 8 was not recorded, nor was the
utilization of runs 4, 7 and 8, and these are marked "--". Run 9's figures
are those of its final stage report.

===  =======  =======  =====  ==========  ===========  ======  ========  ===  =============  =======  =========  ====  ===============================
run  commit   engines  stage  WNS core    TNS core     WNS     hold      GR   DRC            cells    cell area  util  record
                              (ps)        (ps)         egress            ovf                          (um2)      (%)
                                                       (ps)
===  =======  =======  =====  ==========  ===========  ======  ========  ===  =============  =======  =========  ====  ===============================
1    43d4ed8  4        place  -275.6      -217,663     +72.6   not run   --   not run        106,788  --         57.0  Trial Placement at Four Engines
2    e6fb940  2        place  -93.1       -3,484       +23.8   not run   --   not run        74,768   --         56.0  Placement at Two Engines
3    b503eb7  2        place  +29.6       0            +56.7   not run   --   not run        74,349   9,184.5    55.9  Placement at Two Engines
4    1f815d8  2        grt    -16.1       -25          +15.9   +10.0     0    stopped        84,389   --         --    First Pass to GDS
5    c41782f  2        route  -19.6       -540         +7.7    -2.2      0    0 (router)     84,364   --         60.5  First Pass to GDS
6    3efde28  2        ECO    +5.1        0            +9.9    +2.4      0    pass (deck)    84,241   --         60.5  Second Pass to GDS
7    4f55250  2        ECO    +4.6        0            +37.1   +2.4      0    pass (deck)    84,250   --         --    Third Pass, Power Grid and Bumps
8    e3f6bce  2        route  -9.5        -55          -26.0   +3.9      0    0 (router)     84,111   --         --    Runs 8 and 9, Fourth Pass
9    7f6a3fa  2        ECO    +3.4        0            +36.6   +6.9      0    pass (deck)    84,154   11,109.6   60.6  Runs 8 and 9, Fourth Pass
10   36aa3c8  2        ECO    +4.0        0            +100.3  +9.0      0    pass (deck)    82,449   11,026.1   60.4  Run 10: Closure Run
11   7d6c616  2        ECO    +7.7        0            +101.2  +6.6      0    pass (deck)    82,834   11,016.2   60.4  Run 11: Closure Run with the Misses Mended
12   17db77c  2        ECO    +9.6        0            +72.5   +8.1      0    pass (deck)    81,390   10,906.6   60.1  Run 12: Release 1.1 with the Repairs
===  =======  =======  =====  ==========  ===========  ======  ========  ===  =============  =======  =========  ====  ===============================

Run 10 is the closure run: the whole flow from a clean checkout, with the
RTL change of review row 23, SLVT clock gates and tree buffers, and an ECO
stage whose slew step swaps drivers to their SLVT twins. Sign-off confirmed
setup +3.99 ps and func hold +9.0 ps; three new misses (scan-shift removal
-11.8 ps, slew at FF 0.322 ns on 13 pins, one clock pin's slew of 63.7 ps)
are in the pending list with the payload goal. Its detailed route took
1 h 57 min at 12 threads (peak 38.3 GB).

Run 11 mends those three misses at their causes and rebuilds the block
from placement with run 10's synthesis, floorplan and grid, whose inputs
had not changed: each synchronizer's first stage is placed beside its
second, the repairs split nets of more than 64 loads, and the shift-mode
hold repair counts the reset ports 25 ps early and holds their buffers.
``make signoff`` at 7d6c616 ended SIGNOFF OPEN with only the payload goal
open (26 passed): setup +7.73 ps, hold +3.50 ps (scan shift; func +6.6 ps
at FF), removal in scan shift +39.9 ps at FF, worst clock slew 41.7 ps and
no slew or capacitance miss. Its detailed route took 1 h 45 min at 12
threads (peak 39.3 GB).

The area of run 3 is 9,184.5 um2 of cells and 13,650.1 um2 of macros in a
251.802 x 169.290 um die, at 55.9% utilization, with an SLVT share of 12.1%.
Run 3 is the clean-clone CI run (.ci/run), which passed in 13 minutes.

Run 12 rebuilds release 1.1 from synthesis with the RTL repairs that both
levels share (Bilene-BSR Design Specification, section 9.2). Its ECO stage
closed setup by 14 SLVT swaps, and its sign-off confirmed setup +5.99 ps
and hold +8.09 ps, with SIGNOFF OPEN on the payload goal alone. Its
detailed route took 50 min 50 s at 12 threads under jemalloc (peak 32.8
GB).

The derivative ``bilene_bsr_v2`` has runs of its own, listed below. Runs
v2-1 to v2-5 placed the four-engine netlist that stood in for the
derivative's RTL, in a 270.000 x 181.440 um die (Trial Placement of
bilene_bsr_v2). Runs v2-6 and v2-7 placed the derivative's RTL at three
engines (Trial Placement of the Derivative at Three Engines), and run v2-8
holds its engines in their slots (Run v2-8: Engine Fences of the Derivative
at Placement). Run v2-7 went on from its placement through detailed
route (First Full Pass of the Derivative), whose route row has placement
parasitics, and then through the ECO, marker, final and GDS stages to its
sign-off run, whose figures the final row gives. Run v2-6 went on
through the tree, its repair and global
route, whose shift-mode hold repair was stopped, and its "repair" figures
are those after the tree's repair with estimated parasitics. Placement
figures have ideal clocks and no timing repair.

=====  =======  =======  ======  ========  ==========  ======  ======  ====  =======  =========  ====  ===============================
run    commit   engines  stage   WNS core  TNS core    WNS     hold    GR    cells    cell area  util  result
                                 (ps)      (ps)        egress  (ps)    ovf            (um2)      (%)
                                                       (ps)
=====  =======  =======  ======  ========  ==========  ======  ======  ====  =======  =========  ====  ===============================
v2-1   32705e6  4        place   -282.3    -104,636    -131.7  -11.0   --    104,601  13,893.0   58.5  engines drift out of their slots
v2-2   58551f4  4        --      --        --          --      --      --    --       --         --    global placement diverged
v2-3   c87ac29  4        --      --        --          --      --      --    --       --         --    legalization stalled
v2-4   a8011ec  4        --      --        --          --      --      --    --       --         --    legalization stalled
v2-5   de4a555  4        place   -282.3    -104,636    -131.7  -11.0   --    104,601  13,893.0   58.5  the same as run v2-1
v2-6   1fd0f55  3        place   -309.3    -102,680    -176.4  -10.8   --    111,002  14,730.3   60.3  first placement of the RTL
v2-6   1fd0f55  3        repair  +1.6      0           +64.9   +14.4   0     118,987  15,716.2   62.4  global route without overflow
v2-7   e29326d  3        place   -116.1    -35,301     -138.9  -11.3   --    111,222  14,739.6   58.5  outline of the three-engine RTL
v2-7   1d86183  3        repair  +18.8     0           +60.1   -0.8    --    118,850  15,698.9   60.5  trees and their repair
v2-7   1d86183  3        grt     +15.1     0           +60.8   +10.0   0     119,677  15,780.4   60.7  global route without overflow
v2-7   1d86183  3        route   +14.3     0           +73.3   +9.5    0     119,677  15,780.4   60.7  0 violations after 5 h 8 min
v2-7   b8f582b  3        final   +4.8      0           +65.7   +5.8    0     119,682  15,781.7   60.7  sign-off fails on clock slew, corner spacing and RTL names
v2-8   c88213d  3        place   -108.5    -21,575     -161.4  -11.4   0     110,152  14,638.5   58.3  engines held in their slots
v2-8f  2df2331  3        place   -250.6    -44,764     -146.7  -10.9   --    110,226  14,640.3   58.1  frozen outline, slack set by repair's buffer sizes
v2-8p  a2c8aef  3        place   +7.8      0           +10.4   -10.9   --    110,223  14,640.7   58.1  setup repaired at placement
v2-9   a2c8aef  3        place   +2.3      0           +20.2   -11.4   --    109,729  14,577.4   58.0  closure run: arrays kept word by word
v2-9   a2c8aef  3        repair  +30.2     0           +71.4   +14.6   --    115,747  15,361.7   59.6  margin of 30 ps reached
v2-9   a2c8aef  3        grt     --        --          --      --      --    --       --         --    global route stopped after 27 extra iterations
v2-10  d4ed0b8  3        place   +1.4      0           +37.2   -11.3   --    111,018  14,704.2   58.3  synthesis for the RTL comparison, engines at 0.45
v2-11  42f084d  3        place   +2.1      0           +16.0   -10.7   --    111,007  14,673.8   58.2  RTL with the repairs of both levels
v2-11  44b8664  3        repair  +29.9     0           +48.0   +14.8   --    117,103  15,474.7   59.9  trees and their repair
v2-11  44b8664  3        grt     +30.0     0           +70.4   +10.2   0     117,246  15,509.4   59.9  global route without overflow, 0.10 on M4 to M7
v2-11  7b87d5e  3        route   --        --          --      --      --    117,246  15,509.4   59.9  route stopped after 3 passes at 22,579 markers
v2-12  a70acb9  3        place   +2.3      0           +34.2   -10.9   --    112,028  14,850.4   58.6  band evened by blockages over the engines
v2-12  a70acb9  3        repair  +29.4     0           +72.4   +9.1    --    118,378  15,709.2   60.3  wide clock leaf nets split
v2-12  a70acb9  3        grt     +30.3     0           +91.7   +10.1   0     118,784  15,780.1   60.5  global route without overflow, 0.50 on M2
v2-12  a70acb9  3        route   +29.7     0           +88.8   +6.0    0     118,784  15,780.1   60.5  0 markers after 3 h 33 min at 14 threads
v2-12  0d9157f  3        eco     -16.9     -127.7      +92.3   -1.9    --    118,786  15,780.3   60.5  extracted after the reroute, 0 markers
v2-12  99afc0e  3        swaps   -5.8      -24.5       +92.3   +1.8    --    118,786  15,780.3   60.5  threshold-voltage and capture-clock steps
v2-13  a70acb9  3        route   +29.7     0           +88.8   +6.0    0     118,784  15,780.1   60.5  v2-12 rebuilt, same figures; 1 h 30 min
v2-13  7c835ba  3        eco     -17.5     -137.0      +92.4   -1.6    --    118,801  15,781.4   60.5  shift chains, stronger drivers; 3 markers
v2-14  32d0b90  3        route   +29.7     0           +88.8   +6.0    0     118,784  15,780.1   60.5  v2-12 rebuilt, same figures; 1 h 44 min
=====  =======  =======  ======  ========  ==========  ======  ======  ====  =======  =========  ====  ===============================

Runs v2-8f and v2-8p place run v2-7's netlist on the frozen outline, the
first with the flow of the clean clone at 2df2331 and the second with the
setup repair at placement, and run v2-9 is the closure run (Closure of the
Derivative). From run v2-8p on, placement figures include that repair. Run
v2-10 builds the derivative again from synthesis with the settings that the
RTL comparison needs, and with engine regions that the placer no longer
packs. Run v2-11 builds it from the RTL with the repairs of both levels,
and routes globally with 0.10 on M4 to M7 (Closure of the Derivative,
section 8.1); built again from synthesis on a new machine at 12 threads,
it gave the same figures, and its detailed route at 14 threads was
stopped unfinished. Run v2-12 places run v2-11's netlist again with partial
blockages over the engine regions in the second placement pass, splits
the clock leaf nets that the spread placement left wide, and routes
globally with 0.50 on M2 and 0.35 on M3 (Closure of the Derivative,
section 8.3). Its detailed route ended with no marker, and its route row
gives the route stage's figures with placement parasitics; its eco and
swaps rows are extracted, after the ECO's reroute and after the swap stage
that follows the marker stage. It does not meet sign-off (setup, shift-mode
hold at the scan outputs, slew; Closure of the Derivative, section 9). Run
v2-13 builds run v2-12 again on a new machine, with the same figures at
every stage to the route, and runs the ECO that mends sign-off's findings on
run v2-12; its marker stage did not converge in the time it had (section
8.4). Run v2-14 builds it once more on another new machine, with the same
figures to the route; its ECO reroute, given 64 router passes, was stopped
in its 60th pass with 1 marker left (section 8.5).

Run v2-6 ran the RTL of 1c0241a with the flow of 1fd0f55, the engine count
set to 3 and the bank pairs found by name. Its global route used 30.9% of
the routing resources with no overflow.

Cases beyond sign-off
=====================

The top-level bench's runs beyond the twelve of sign-off (``make tb-more``,
Bilene-BSR Test Cases, section 3) were run at b0d8505, whose locked bench
accepts an abort beat outside a core reset where the case's expected egress
carries one and still compares that beat bit for bit. All 9 runs pass on
release 1.1 (``LEVEL=bilene_bsr``) and on the derivative
(``LEVEL=bilene_bsr_v2``), ``long_nal`` among them (its two abort beats
match ``egress.hex``), and no miss is listed.
