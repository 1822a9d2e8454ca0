.. ============================================================================
.. first_pass.rst
.. First pass from scan to GDS and sign-off
.. ============================================================================

======================================
Runs 4 and 5: First Pass to GDS
======================================

These runs take the two-engine design past placement for the first time:
scan swap and stitching, clock trees, repair at SS and FF, global and
detailed routing, the ECO stage, fill and GDS, and a whole ``signoff run``.
Every stage ran on 8 threads, one after another from its saved database.

1 Scan
======

The 10,102 functional flops are swapped for SDFHx1 at the floorplan and
stitched after global placement into 16 chains of 631 or 632 flops, each up
and down one sixteenth of the core. Six chains change from the clk_core tree
to the clk_egress tree once, through a DLLx1 lockup latch. The floorplan
check traces every chain::

   PASS chains: 16 chains of 631 to 632 flops, every scan flop on one, 6 lockup latches

The shift simulation passes all 16 chains of the placed netlist (665 bits
out of each, 94 s). With the chains stitched by location alone, the
functional repair found 5,660 hold endpoints, most of them SI pins whose
neighbours sit on different clock leaves. Reordering each chain leaf by leaf
after the tree cut that to 2,997.

2 Clock trees
=============

The first tree put the engine clock gates on a short branch of their own,
316 ps after the root, while their enables came from flops at 649 ps::

   g_engine[1].u_engine.u_clock_gate.u_icg/ENA   -369.73 (VIOLATED)

The enable ran through the queue's read data (the end-descriptor snoop).
Cloning the gates to the leaf level, with ``-balance_levels`` or
``-no_insertion_delay``, left the slack at -1,069 to -783 ps before repair,
so the clones were dropped. The gate now wakes on any end write to its own
queue entry while the engine reports (commit 55616ef), which covers every
snoop that changes a register, and repair met the gate paths.

The SRAMs on a root clock are taken off the tree and each is hung on a buffer
of its own beside the nearest register leaf buffer. At global route the
clock figures, with placement parasitics, are as follows.

===========  ======  ==============  =====  =========  ========  ========
clock        corner  group           sinks  mean (ps)  min (ps)  max (ps)
===========  ======  ==============  =====  =========  ========  ========
clk_core     SS      registers       9909   613.7      575.6     715.7
clk_core     SS      port registers  151    614.3      601.7     630.2
clk_core     SS      macros          22     628.0      598.8     648.9
clk_egress   SS      registers       203    262.9      227.4     273.5
clk_egress   SS      port registers  177    262.7      255.0     273.5
clk_egress   SS      macros          3      244.9      216.0     297.1
clk_core     FF      port registers  151    346.2      338.4     356.7
clk_egress   FF      port registers  177    147.8      142.0     152.9
===========  ======  ==============  =====  =========  ========  ========

3 Repair and routing
====================

The stages of run 5 gave the figures below (SS setup, FF hold, placement
parasitics up to the tree and global-route parasitics after it).

==============  =======  ========  ===========  ==========  ===========  =========
stage           cells    util (%)  core WNS     core TNS    egress WNS   FF hold
                                   (ps)         (ps)        (ps)         (ps)
==============  =======  ========  ===========  ==========  ===========  =========
place           76,100   58.5      -43.2        -129        -142.7       --
tree            78,171   59.3      -405.1       -6,828      -199.0       -377.3
repair          84,016   60.4      -11.9        -29         +21.7        +12.4
scan hold       84,292   60.4      --           --          --           +15.0
global route    84,364   60.5      -30.0        -1,350      +28.2        +10.0
route           84,364   60.5      -19.6        -540        +7.7         -2.2
==============  =======  ========  ===========  ==========  ===========  =========

The placement's egress figure is the lockup latches' path into clk_egress
flops, whose bound the placement session did not see because the latches
are created after the constraints are read. The route row is extracted.

Repair inserted 5,783 hold buffers in functional mode and 276 more for the
shift paths in scan_shift mode. Global routing on M2 to M7 ended with no
overflow (25.6% of the resources, 864,792 um). Its congestion map is in
first_pass_congestion.png.

Run 4 stopped in detailed routing::

   [ERROR DRT-0255] Maze Route cannot find path of net net19846 in worker of routeBox ( 215460 95760 ) ( 219450 99750 ).

The net ends on the template store's pin wd_in[38]. Every macro pin is a
short M4 stub, and 19 of the 22 macros had theirs 24 or 42 nm off the M4
track grid. Each macro now moves off its nearer core edge by less than one
pitch, and further by whole pitches if it would overlap a neighbour, so
that every pin lies on a track (run 5).

Detailed routing of run 5 took 78 minutes on 8 threads (32 GB) and ended
with no router marker: 30,945 after the first pass, 4,447 after the second,
3,023 after the third and none after the seventh.

4 ECO stage
===========

The extracted routed database missed setup by 19.6 ps and hold by 2.2 ps.
The ECO stage's first attempt stopped at the repairer::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'g_engine\[1\].u_engine.u_parser.pointer\[5\]$_SDFFE_PP0P_/QN' and net '_003642_' at grid (98325, 95475): found route to 2 pins, expected 3

The stored guides predate the route stage's last legalization, so the stage
now routes globally afresh before it repairs. Its second attempt resized 14
cells and cloned one (+1.1 ps at global-route estimates), but its search for
nets whose pins changed found none, so no wire was taken off and the router
began from stale wires (819 markers after its first pass). That run was
stopped for time. The final database of run 5 was filled from the routed
database without the ECO, and the search stays open.

5 Sign-off
==========

``signoff run`` judged the final database of run 5 at commit c41782f in six
groups of checks, each with its own output folder, since a single run would
not have ended in the time left. Lines from its reports::

   PASS  lock, design, bench, coverage, mutants
   PASS  placement, macros, grid, routing, antenna, size, structure, crossings
   PASS  corners, parasitics, sdc, constrained, exceptions, lvs, drc
   note: the deck ran on 89 of the die's 442 windows; --seed draws others
   note: 60047 markers lie in 16 rules that stock blocks break too, and are not judged
   fail setup/func/SS: -0.019565 ns (at least 0), g_engine[1].u_engine.u_parser.pointer[5]$_SDFFE_PP0P_/QN to g_engine[1].u_engine.u_sequencer.forward[110]$_SDFFCE_PP0P_/D; 62 of 21994 endpoints miss
   fail hold/func/FF: -0.0022 ns (at least 0), u_ingress.wr_data[93]$_DFFE_PP_/QN to u_buffers.g_buffer[4].u_bank1.u_ram/wd_in[29]; 3 of 21985 endpoints miss
   fail hold/scan_shift/FF: -0.016492 ns (at least 0), u_egress_reset_sync.rst_n_out$_DFF_PN0_/QN to u_egress_fifo.u_egress_reset_sync.sync_meta$_DFF_P_/D; 4 of 21994 endpoints miss
   fail slew/func/SS: 15 pins over; worst place15985/A 0.3715 ns (at most 0.32)
   fail slew/func/TT: 103.03 ps (at most 60), scan_lockup_9/CLK; 2 of 10113 pins over
   fail macros: 1 of 1988 macro inputs differ from the synthesised netlist: u_mover.u_templates.u_ram/clk
   fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL 435.777 ns: tid 2 beat 0

The last two lines have one cause. The tree stage hung each free-running
SRAM on a buffer beside the nearest register leaf of its clock, but its
search for leaves passed through clock gates, and the template store landed
beside a gated leaf. Its clock stops with that gate, so the first template
bytes of every session come out wrong on the final netlist, and the power
and rtl checks fail with it. The search now stops at a clock gate (checked
with a tree build on run 5's placement, where the template store moved to
an ungated leaf), and the layout must be rebuilt from the tree on. Run 6
rebuilt it: the gate-level runs, equivalence and power then passed, but the
rtl check gave the same figures, so its failure has another cause (Second
Pass to GDS, section 8). The
crossings check first listed the scan outputs in functional mode, the core
reset into m_axis_tvalid and the merged Gray and binary MSB of the read
pointer, and matched the FIFO words to nothing, since they cross inside the
register files; the sign-off configuration now lists the first three and
drops the last, and the check passes on run 5.

6 Not checked
=============

The DRC deck judged 89 of the die's 442 windows, drawn by the check. The ECO
stage has not yet mended a routed database. ``make signoff`` has not run
from a clean checkout in one go: the stages of run 5 were started one by
one with the committed scripts, the scan and mutant checks ran in CI, and
the clock figures above come from the global route with placement
parasitics. Every figure of this pass rests on the typical-only SRAM views
and is an estimate where a path touches a macro.
