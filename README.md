# Bilene-BSR

Bilene-BSR is the VVC subpicture merge rewriter of a viewport server chip. It
takes tile bitstreams from the host DMA on a 128-bit AXI4-Stream, strips
emulation prevention, rewrites each picture header, slice header and ALF APS
with the session's subpicture IDs, slice addresses and parameter-set IDs in
two rewrite engines, and emits one merged stream per viewport session on a
128-bit AXI4-Stream egress through a clock-crossing FIFO. It is one flat
block, `bilene_bsr`, on ASAP7 at 900 MHz (core) and 1.0 GHz (egress), with 22
SRAM macros, under the memory release that withdraws the 256x128 shape.

The repository holds two levels of the block, both with the top module
`bilene_bsr` and the same ports. One make command builds and signs off
each of them.

| level | what it is | build and sign-off |
|---|---|---|
| `bilene_bsr` | release 1.1, two engines, below | `make signoff` |
| `bilene_bsr_v2` | payload-rate derivative, `BSR_V2` defined: pooled payload banks, shared descriptor entries, a mover command queue with header copies, three engines | `make LEVEL=bilene_bsr_v2 signoff` |

## Release 1.1

Release 1.1 is the layout and views of run 12, which rebuilt the block from
synthesis with the RTL repairs that both levels share (Bilene-BSR Design
Specification, section 9.2), and whose `make signoff` ran at 17db77c and
gave every figure below (Run 12: Release 1.1 with the Repairs). Its
sign-off run was repeated with `--record` on the same layout once a
crossing entry was mended (Run 12, section 4), and runs/signoff.csv is that
run's. The hand-off views are written from that layout.

![Final layout, run 12](runs/run12_small.png)

The block is **not signed off**. The sign-off of run 12 ended SIGNOFF
OPEN: 27 checks passed, and only the goals are open, on the payload goal.
Setup, hold, removal, slew, capacitance, clock slew, crossings, drop, DRC
and LVS all pass. The payload goal is missed: the sustained workload case
moves 12.21 bytes per cycle against 15.0, the highest figure of the
workload's draws (Bilene-BSR Design Specification, section 8.2), because
ingress waits while the mover catches up on a single-port payload buffer
after each slice header (`make workload-probe`). Modified copies of the RTL
reached only 14.13 with every buffer access granted at two engines, and
14.93 at six, so the goal needs a new memory plan and more engines
together.

## Targets

Each target is listed with its measured figure from run 12 (Run 12: Release
1.1 with the Repairs, in runs/). Sign-off figures are those of
runs/signoff.csv.

| target | required | measured | status |
|---|---|---|---|
| clk_core setup at SS | 900 MHz (1.111 ns) | +5.99 ps at sign-off (the reset bound of rst_core_n; clk_core's own paths +9.6 ps in the flow's extraction), after 14 SLVT swaps in the ECO stage | met |
| clock insertion at SS | -- | clk_core port registers 408.1 ps, skew 18.1 ps (run 11: 421.8 ps) | kept |
| clk_egress setup at SS | 1.0 GHz | +72.5 ps (flow's extraction) | met |
| hold at FF | no violation | +8.1 ps in both modes | met |
| removal in scan shift | no violation | +40.1 ps at FF | met |
| slew and capacitance | within the Liberty limits | no pin over at SS, TT or FF | met |
| clock slew | at most 60 ps | 33.3 ps at the register clock pins (sign-off); the read clock pin of egress FIFO slice 0 reads 65.0 ps at TT in the project's clock report, which sign-off does not judge | open at one macro pin |
| placed cells | planned 50,000; corrected plan: the measured size at two engines | 81,390 (run 11: 82,834) | set |
| engine count | 2 to 6 | 2, the smallest allowed | set |
| die area | at most 42,628 um2 | 42,627.6 um2 (251.802 x 169.290 um) | met |
| utilization at the floorplan | 56%, 3:2 outline | 56.1% at the floorplan, 60.1% placed | met |
| SLVT share | at most 32% of cells | 12.8% | met |
| no fakeram_256x128 | none anywhere | none in both netlists, both databases and the GDS | met |
| payload bytes per cycle | at least 15.0 | 12.21 on the workload case, 11.16 to 12.21 over 20 draws of 12 pictures | missed: needs a new memory plan |
| payload beat latency | at most 8 core cycles | 8 (mover bench), buffer read 1 cycle on the rebanked banks | met |
| scan | 16 chains balanced within one flop | 16 chains of 643 or 644 flops, shift passes on the final netlist | met |
| crossings | every crossing listed | pass (7 of 7 items) | met |
| routing | signals on M1 to M7 | M2 to M7, no overflow, 0 router markers | met |
| coverage | 90% of lines and branches | 98.2% and 96.8% | met |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 (default draw) | met |
| gate-level runs | every run on both netlists | 24 of 24 | met |
| equivalence, RTL comparison | pass | pass | met |
| static IR drop | 3% per rail | 2.16% VDD, 1.81% VSS at 109.2 mW | met |
| DRC, LVS | pass | pass | met |
| timing views | port slacks as the layout's | within 4.6 ps in func and 15.5 ps in scan at SS, TT and FF | met |
| cases beyond sign-off | every run passes | 9 of 9 pass on both levels at b0d8505; no listed miss | met |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 passed; only the goals open (payload) | open |

## Closed and open

Closed in run 12, on both levels' RTL and in release 1.1's layout, each with
a case of the top-level bench that fails before its repair and passes after
it on both levels (Bilene-BSR Design Specification, section 9.2):

- A held write no longer waits on an item that needs a NAL unit behind the
  write (Bilene-BSR Interface, section 4.5).
- A NAL unit over 65,535 RBSP bytes ends its packet with the abort beat,
  and counter 11 counts exactly such units.
- After an egress reset the first packet on each TID starts an IRAP or GDR
  access unit, without the command queue too.
- A PH leaves without the source bytes after its trailing bits.
- A PH that fails in its inter part keeps ctx_ph_tmvp.
- Counters 4 and 6 no longer lose an event to a discard in the same cycle.
- The derivative's bump offsets follow its frozen die, and the floorplan
  check fails a feed point under no pad of the die's plan.

Closed in release 1.1 (run 11):

- The three misses of run 10, each at its cause: each synchronizer's first
  stage is placed beside its second (worst clock slew 41.7 ps, against
  63.7), the repairs split every net of more than 64 loads (no slew or
  capacitance miss, against 13 pins at FF), and the shift-mode hold repair
  counts the reset ports 25 ps early and holds their buffers (removal
  +39.9 ps at FF, against -11.8).
- The floorplan check fails any synchronizer pair more than 5 um apart,
  and the final stage fails on any supply pin left on no net.

Closed in release 1.0:

- The egress side takes the core reset only through its two-flop copy
  (review row 23), with the bench's sweep of a core reset across every
  cycle of an open egress packet.
- The clk_core tree: port registers at about 440 ps of insertion at SS on
  run 9's placement, against 618 ps before (Clock Tree of clk_core).
- The ECO stage reroutes only what changed (6 min 39 s and 5.8 GB in its
  trial, against 85 min and 40.5 GB), and does not reroute when no net
  changed.
- Hand-off views within 25 ps of flat timing in both modes, with hold
  models, and the LEF abstract checked against the layout.
- The mutant draws with seeds 2 and 3 pass both bars.

Open:

- **Payload goal**: 12.21 bytes per cycle on the workload case against 15.0
  (cause above). The derivative `bilene_bsr_v2` meets it on RTL on that
  case (15.203) and on every draw of 60 pictures, but not on 14 of 20
  draws of 12 pictures, and its layout is not signed off (below).
- The read clock pin of egress FIFO slice 0 reads 65.0 ps at TT (68.7 at
  SS) in the project's clock report on run 12's layout, over the 60 ps
  clock slew target; sign-off's clock check judges the register clock pins
  (33.3 ps). The derivative places each SRAM's clock buffer halfway to its
  pin (`macro_clock_midway`), which release 1.1 does not yet do.
- OpenROAD stopped with signal 11 in the placement (3 of 3) and global
  route (1 of 1) of run 12 when `make gds` ran them, and never when the
  same commands ran outside make; run 12 used the databases built outside
  make, and the cause is not found (Run 12, section 2). The placement is
  not reproducible to the byte at 12 threads. The derivative's placement
  and global route ran under `make LEVEL=bilene_bsr_v2 grt` at 12 threads
  without a stop, and gave the same figures as at 3 or 4 threads (run
  v2-11, built again on a new machine).
- The ECO stage's reroute holds every other net as special wiring, each
  held wire with a wire shape, so that the router sees its corners (ECO
  Reroute of the Changed Nets Only, section 6). Runs 10 to 12 of release
  1.1 needed no reroute, so release 1.1's sign-off has not judged it; the
  derivative's run v2-12 passed the deck's windows after it, and its
  routing check found one marker against the supply (below).
- DRC is judged by the sign-off's deck on its sampled windows (89 of 442 in
  run 12).

## Building and testing

The project needs the machine's EDA tools: OpenROAD-flow-scripts (in
`$FLOW_HOME`), OpenROAD, Yosys with its ABC, Verilator, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`), GNU patch, and the
installed sign-off command `signoff`, which is the project's sign-off.

- `make` copies the ASAP7 platform into `build/`, deletes the withdrawn
  `fakeram_256x128` views from the copy, synthesizes in
  OpenROAD-flow-scripts and runs the project's stages: floorplan with the
  scan swap, power grid, placement with each synchronizer pair placed
  together and the scan stitch, clock trees with SLVT gates and buffers and
  the chain reorder, repair (with a fanout limit of 64 in every repair),
  shift-mode hold repair with the reset ports' buffers held, global route, detailed route, the ECO stage on the routed
  database, fill and GDS. The ECO stage works on extracted parasitics: SLVT
  swaps on the paths under 3 ps of setup slack at SS and RVT swaps on the
  paths under 5 ps of hold at FF, SLVT twins and then stronger cells for
  the drivers of slew and capacitance misses, then, only where a miss is
  left, stronger cells and hold delay cells, and chains of delay cells
  before the scan_shift hold endpoints under 5 ps at FF or TT, whose nets
  and their neighbours alone are rerouted in a second session, of 32
  router passes, with every other net held (the trials of stronger cells run before the router is
  told of any change, so that an undone trial costs no wire). Shift-mode
  hold is read in sessions of its own, one corner each, before the ECO
  stage and before and after the swap stage; the cells of shift paths
  under 8 ps are left alone by every setup and electrical step. A marker
  stage then reroutes, in up to three more sessions, the nets of the
  markers that the ECO's reroute left and of the markers between a supply
  net and a signal net in the router's check of the whole block: afresh
  from their guides and first without their neighbours; a session that
  leaves no fewer markers is undone, and the next takes in the neighbours
  within 0.5 um. A swap stage then
  reads the extraction of the rerouted database and mends setup, hold and
  slew with threshold-voltage twins alone, which keep every wire: SLVT on
  the paths, then capture-clock and launch steps (the endpoint register to
  SLVT, or the buffer on its clock pin to its slower twin; the launching
  register to SLVT, or the buffer on its clock pin to its faster twin),
  then RVT for hold and SLVT drivers for slew. Each stage saves its
  database under `build/bilene_bsr/`.
- `make views` (also part of `make`) writes the hand-off views: a setup and
  a hold Liberty model for each corner (SS, TT, FF) and mode (func,
  scan_shift), with the block's derates folded in, the abstract LEF with
  supply pins on the M8 and M9 straps, and copies of the GDS, final netlist,
  parasitics and SDC (Bilene-BSR Integration Notes, section 10).
  `make check-views` and `make check-lef` hold them against the layout.
- `make ci` is the test command, and `.ci/run` calls it with `make -j 6`
  (Continuous integration, below).
- `make signoff` builds to GDS and runs the whole sign-off and every project
  script on the final layout: scan shift, four-state run, withdrawn-macro
  check on both netlists, both databases and the GDS, floorplan and scan
  check, the wire check, views and their checks, the LEF check, the pad
  currents, skew and insertion delay at SS, TT and FF, the unit benches and
  the formal proofs. Every step runs, and the target fails at the end if
  any failed. `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.
- `make pin-table` writes the integration notes' pin table from the final
  layout, `make unit-sizes` the cell count of each unit, and `make
  workload-probe` the cycle attribution of the workload window.
- `make model` runs the reference model's own tests, and `make cases`
  regenerates the cases in `tests/cases/`. `make tb-more` runs the top-level
  bench of `LEVEL` on the cases beyond the twelve sign-off runs
  (`tests/cases/more_runs.txt`), and on its listed misses
  (`tests/cases/more_misses.txt`), each of which must fail with exactly its
  listed errors (Bilene-BSR Test Cases, section 3).

### Continuous integration

`make ci` runs four groups, each in a make of its own level: the flows of
the release and the derivative (`ci-flow`, `ci-v2-flow`) and their benches
(`ci-sim`, `ci-v2-sim`). Each make keeps its own job slot, so a flow goes
from stage to stage without waiting for a bench to end. The bench groups
run at a lower priority: `signoff run --only lock,design,bench`, the
mutants and coverage checks of each level, the cases beyond sign-off of
each level (`make tb-more`), the model's tests, the unit benches, the
four-state Icarus check, the workload probes, the three equivalence
proofs (`make formal-fifo`, `formal-ingress`, `formal-ingress-reset`), and
the proofs of the derivative's mutant survivors 7 and 106 (`make
formal-map-arbiter`, `formal-engine-structure`). The
unit benches and the bad cases of the project's checks run once, in the
release's groups.

Each flow group synthesizes its level, builds the floorplan, and places it
with `PLACE_STOP=global`. This placement starts from the floorplan and
stops at a legal placement, with no power grid, no timing-driven mode and
no design repair. It is written to `build/LEVEL/ci/`, where no later stage
looks. The power grid, which it does not read, is built after it beside the
checks, and still runs its own checks. The withdrawn-macro check, `signoff
run --early`, the floorplan and scan target check and the scan shift
simulation of the placed netlist all read the CI placement. Each of the
project's own checks also runs on a bad input that must fail.

The scan shift runs in four simulations side by side (`SCAN_PARTS=4`),
chain i in part i modulo 4. A part drives the inputs that come from another
part's flops unknown, so it can fail where a single simulation would pass,
but never pass where it would fail.

Without `PLACE_STOP`, `make place` and every later stage build the full
placement as before. Rebuilt this way, the release's synthesized netlist
differs from the clean clone's at 2df2331 only in the checkout path within
its source attributes, and its floorplan, power grid and placement
(database and netlist) are byte for byte the clean clone's. The
derivative's netlist, floorplan, power grid and placement compare the same
way.

`--early` judges the SDC, the constrained endpoints, the exceptions and the
taps, with ideal clocks and no parasitics, so neither the design repair nor
the timing-driven mode can change its verdict. The table below compares
its reports on the two placements. The verdict is the same. The chains
follow the placement, so the CI placement has more lockup latches (6
against 5 on the release, 3 against 1 on the derivative), and the endpoint
counts differ by exactly 2 timed and 4 excepted endpoints for each added
latch. The floorplan check also passes every item on the CI placement of
both levels.

| level | placement | verdict | timed endpoints | excepted endpoints | cells judged for taps |
|---|---|---|---|---|---|
| `bilene_bsr` | full, from 2df2331 | PARTIAL, 4 passed | 45,032 | 7,790 | 75,181 |
| `bilene_bsr` | CI | PARTIAL, 4 passed | 45,034 | 7,794 | 69,411 |
| `bilene_bsr_v2` | full, from 2df2331 | PARTIAL, 4 passed | 61,866 | 8,406 | 110,226 |
| `bilene_bsr_v2` | CI | PARTIAL, 4 passed | 61,870 | 8,414 | 102,593 |

The next table gives the time of each target on the flows' paths. The
clean clone's times come from its logs and file times, with the full
placement and a single scan shift simulation. The new times were measured
target by target on the same machine, at CI's thread counts except for the
floorplans (4 threads), while other work loaded it (a load average of 9 to
20 on 15 threads). The load slowed the single-threaded synthesis most.
Synthesis ran Yosys twice before (one run after the other on the release,
side by side on the derivative), and runs it once now. The clean clone
kept no time for the release's scan shift, because the derivative's check
wrote over its folder.

| target | clean clone at 2df2331 (min) | now (min) |
|---|---|---|
| release synthesis | 13.3 | 9.2 |
| release floorplan | 1.1 | 1.2 |
| release placement | 16.0 | 3.2 |
| release `early` | 2.4 | 2.7 |
| release `check-scan` | not kept | 1.0 |
| derivative synthesis | 10.8 | 12.3 |
| derivative floorplan | 1.4 | 1.8 |
| derivative power grid | 3.5 | beside the checks |
| derivative placement | 29.3 | 4.6 |
| derivative `early` | 3.8 | 3.5 |
| derivative `check-scan` | 7.4 | 2.3 |

A single scan shift simulation took 3.3 minutes (release) and 5.8
(derivative) on the CI placements, and 4.5 and 8.1 on the full placements,
whose clock and scan enable cones hold more cells (15,682 shift cells
against 14,825 on the derivative). In four parts, the shift passes on all
four netlists.

The derivative's flow sets the time: synthesis (one Yosys run took about
10 minutes on the clean clone, 6.5 of them in ABC), floorplan, placement,
and `--early`, which now outlasts the scan shift. This adds up to about 20
minutes, or 22 with the synthesis and floorplan times measured here. The
release's flow adds up to about 14. On clean clones with an empty HOME,
`.ci/run` passed at fed0770 in 10.5 minutes (632 s) and at 7e172ba in 17.1
minutes (1,026 s), each beside the derivative's ECO stage at 14 threads.

## Derivative bilene_bsr_v2

The derivative meets the payload goal on RTL on the workload case: the
locked workload run prints 15.203 bytes per cycle at three engines, against
15.0 (`make LEVEL=bilene_bsr_v2 signoff-quick`). Other draws of the
workload give 14.78 to 15.20 for 12 pictures and 15.11 to 15.29 for 60
(Bilene-BSR Design Specification, section 8.2). Two engines give 14.811, so
three is the smallest count that meets it (Cycle Attribution of the
Sustained Workload, section 8). Its RTL is the release's with `BSR_V2`
defined, so it carries the six repairs of both levels (42f084d; no RTL has
changed since), and its outline is a die of 274.482 x 184.410 um,
50,617.2 um2, sized for the RTL of 1c0241a and kept since (Bilene-BSR
Design Specification, sections 7.6 and 10).

**The derivative is not signed off.** Its last layout that ran through GDS
and sign-off is run v2-12's, at 99afc0e, whose `make LEVEL=bilene_bsr_v2
signoff SIGNOFF_ARGS=--record` ended SIGNOFF FAIL: 25 groups passed, among
them the bench, equivalence, gate simulation, LVS, clocks, power and IR
drop, and slack, electrical and routing failed, with the figures in the
table below. runs/signoff.csv holds that run's figures, and each miss
stands in `signoff/pending`. Runs v2-13 and v2-14 build the same netlist
again, with the same figures to the route, and neither went past its ECO
stage: run v2-13's ECO (7c835ba) reads -17.5 ps of setup at SS, -1.6 ps of
hold at FF and 7 slew or capacitance misses after its reroute, which left
3 markers, and run v2-14's reroute (fed0770, given 64 router passes) had 1
marker left after its 31st pass and after its 59th, and was stopped in its
60th, 2 h 50 min into the ECO stage (Closure of the
Derivative, sections 8.3 to 8.5). The flow at a1982ba gives each reroute
session 32 passes and leaves what remains to the marker stage; no stage
after the ECO has run with it.

Beyond the release's flow, the derivative's synthesis keeps the arrays'
words, starts unreset registers at 0 and recodes no state machine, so that
sign-off's RTL comparison passes on the synthesized database. Placement
holds each engine's logic to a region of its slot in the band for global
placement, leaves 45% of each region's sites to other logic in the second
pass, repairs setup and may resize scan flops; each SRAM's clock buffer
stands halfway to its clock pin, the trees are held to 50 ps of clock pin
slew at TT, clock leaf nets wider than 40 um are split, and the repair and
global-route stages aim 30 ps above the setup target. Global route holds
back 0.50 of M2, 0.35 of M3 and 0.10 of M4 to M7
(`flow/levels/bilene_bsr_v2.tcl`, `flow/levels/bilene_bsr_v2_route.tcl`).
The ECO, marker and swap stages are those of release 1.1 (Building and
testing). The runs are recorded in Closure of the Derivative and in the
run table (runs/).

| target | required | measured | status |
|---|---|---|---|
| payload bytes per cycle | at least 15.0 | 15.203 on the workload case (window 16,630 cycles; held ingress and drain 601 cycles against a budget of 740); 14.78 to 15.20 over 20 draws of 12 pictures, 15.11 to 15.29 over 10 of 60 | met on the workload case |
| locked bench runs | every run passes | 12 of 12 in the derivative's own configuration, whose malformed run reads the project's case for three engines (`make LEVEL=bilene_bsr_v2 signoff-quick` at 845eac9) | met |
| coverage | 90% of lines and branches | 98.2% and 97.2%; the malformed run reads the project's case for three engines | met |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20; the three survivors are proven equivalent (`make formal-fifo`, `formal-map-arbiter`, `formal-engine-structure`; Bilene-BSR Design Specification, section 10) | met |
| clk_core setup at SS | 900 MHz | -5.8 ps at sign-off on six endpoints of the third engine's sequencer, clk_egress +92.3 ps, reset bound +16.7 ps (run v2-12, 99afc0e); run v2-13's ECO reads -17.5 ps after its reroute, and no swap stage has run since | missed |
| hold at FF | no violation in either mode | func +1.8 ps; scan_shift -20.4 ps at five scan outputs at FF and -2.7 ps at TT (run v2-12's sign-off); the route stage reads -7.5 ps in scan_shift at FF (runs v2-13 and v2-14), and the ECO's delay chains before 16 endpoints have not been read after the swap stage | missed |
| slew and capacitance | within the Liberty limits | 29 pins over the 320 ps slew limit at SS (393.8 ps at worst), 10 at TT and 9 at FF (run v2-12's sign-off); run v2-13's ECO reads 7 misses after its reroute | missed |
| bank address pins (P0) | within the period | +75.7 ps placed, worst of 128 paths | trial |
| placed cells | planned about 115,000 at four engines | 112,028 placed, 118,784 routed (three engines, runs v2-12 to v2-14) | below the limit of 230,000 |
| global route | no overflow | 0 overflow after 9 extra iterations, with 0.50 of M2, 0.35 of M3 and 0.10 of M4 to M7 held back; 1,408,110 um (runs v2-12 to v2-14) | met |
| detailed route | no violation, under about 3 h at 12 threads and 40 GB | 0 markers after eight passes; 1 h 44 min at 14 threads with a peak of 44.3 GB (run v2-14); OpenROAD stops with signal 11 on exit after writing the database | met for markers; memory over its aim; not timed at 12 threads |
| clock slew at TT | at most 60 ps | sign-off's clock checks pass on run v2-12's layout (99afc0e); 24.1 ps at worst on the trees' own estimates | met on run v2-12 |
| routing and DRC | no marker | the deck's sampled windows pass, and the routing check finds one M4 marker between VDD and a signal net, at (153.904, 48.849) um, which lies in the route stage's database (run v2-12's sign-off); run v2-14's ECO reroute left 1 marker after 31 passes, and the marker stage has not run on it | missed |
| final netlist against RTL | every register proved | sign-off's equivalence group passes on run v2-12's layout (99afc0e) | met on run v2-12 |
| power and drop | drop at most 3% | 122.1 mW at TT and the IR group passed at sign-off on run v2-12 (99afc0e) | met |
| engines in their slots of the band | engines spread between the channel mouths | registers centred at 52.9, 92.0 and 136.2 um, each in its slot (run v2-8) | met at placement |
| no fakeram_256x128 | none anywhere | none in the synthesized and final netlists, the placed and final databases and the GDS (run v2-7) | met |
| release 1.1 kept | define-off netlist equals the release's | the repairs of both levels (Bilene-BSR Design Specification, section 9.2) change the release's function, so the reference is the release's netlist at 42f084d, which carries them; `make formal-release` proves all 18,690 points, with each of the 10,305 registers paired, in 102 s | met |

The Makefile builds one level at a time, chosen by `LEVEL` (default
`bilene_bsr`, with the release's paths); every other level builds, reports
and signs off under `build/LEVEL/`. Every target takes the level, for
example `make LEVEL=bilene_bsr_v2 place`, `early`, `check-floorplan`,
`check-withdrawn`, `signoff-quick`, `signoff-mutants`, `signoff-coverage`
or `signoff`. The derivative synthesizes from
`flow/levels/bilene_bsr_v2.mk` (the release's settings and the define), and
its sign-off reads `designs/bilene_bsr_v2.json`, whose malformed run reads
the project's case for three engines. The outline, band and
engine placement of each level are in `flow/levels/LEVEL.tcl`, and `make
bumps` writes the feed points of `signoff/LEVEL.bumps.toml` from the die
(`make signoff` writes them first). `make place-congestion` maps the placement's
congestion from a global route that is not kept, `make path-report` lists
the setup misses by unit and the payload bank paths, `make
workload-probe-v2` gives the derivative's cycle attribution, and `make
formal-release` compares the netlist of today's RTL without the define with
the release's netlist, rebuilt from the commit that carries the repairs.

## Documents

- `doc/specification.rst`: the design, with floorplan, clocking, scan, the
  signal contract between units, verification and the changes after the
  RTL freeze
- `doc/syntax.rst`: the supported VVC syntax and source-stream constraints
- `doc/interface.rst`: ports, packets, registers, tables, resets, conflicts
- `doc/integration.rst` with `doc/pins.rst`: what the chip team needs
- `doc/design_review.rst`, `doc/rebank.rst`
- `runs/runs.rst`: the run table, with a record of each run
