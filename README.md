# Bilene-BSR

Bilene-BSR is the VVC subpicture merge rewriter of a viewport server chip. It
takes tile bitstreams from the host DMA on a 128-bit AXI4-Stream, strips
emulation prevention, rewrites each picture header, slice header and ALF APS
with the session's subpicture IDs, slice addresses and parameter-set IDs in
two rewrite engines, and emits one merged stream per viewport session on a
128-bit AXI4-Stream egress through a clock-crossing FIFO. It is one flat
block, `bilene_bsr`, on ASAP7 at 900 MHz (core) and 1.0 GHz (egress), with 22
SRAM macros, under the memory release that withdraws the 256x128 shape.

![Final layout, run 9](runs/fourth_pass_route.png)

The block is **not signed off**: `make signoff` on the final layout of
the fourth pass (run 9) ends SIGNOFF OPEN, with 27 checks passing and only
the payload goal open in `signoff/pending` (12.21 bytes per cycle against
15.0). Timing in both modes at SS, TT and FF (setup +3.4 ps, hold +4.6 ps),
static drop (2.16% VDD, 1.81% VSS), DRC, LVS, clocks, crossings, the
comparison of the final netlist with the RTL, gate-level runs and
equivalence pass, as does every project script but the views check
(below). The goal cannot be met
within the plan: the workload probe (`make workload-probe`) shows ingress
waiting while the mover catches up on a single-port payload buffer after
each slice header, and modified copies of the RTL reached only 14.13 with
every buffer access granted at two engines, and 14.93 at six. The placed
cell count (84,154 against about 50,000) also stays open, and a reroute by
the ECO stage, which completed on the full die in a trial, needs 85
minutes of detailed routing and 40.5 GB. The hand-off timing models miss
their own accuracy check (`make check-views`): through them the ingress
inputs read up to 100 ps more setup slack than the layout at SS, and
s_axis_tready 317 ps more hold slack, so the chip must time the block's
ports flat. The RTL is frozen as of commit 55616ef, and
the outline is fixed at a 247.482 x 164.970 um core in a 251.802 x 169.290
um die.

## Targets

Each target is listed with its measured figure, the run that gave it and the
commit of that run. Runs 4 and 5 are recorded in `runs/first_pass.rst`, run
6 in `runs/second_pass.rst`, run 7 in `runs/third_pass.rst`, and runs 8 and
9 in `runs/fourth_pass.rst`. Run 9's stages ran at 8f17c4e up to the route
and at 7f6a3fa from the ECO stage on; the ECO stage's rerun at 775ba2e,
with its wire check, made the same layout. Sign-off figures are those of
`make signoff` at 5e731be on that layout, with the bench runs of
`runs/handoff_checks.rst`.

| target | required | measured | run, commit | status |
|---|---|---|---|---|
| clk_core setup at SS | 900 MHz (1.111 ns) | +3.4 ps, routed, extracted, after the ECO | run 9, 7f6a3fa | met |
| clk_egress setup at SS | 1.0 GHz | +36.6 ps, routed, extracted, after the ECO | run 9, 7f6a3fa | met |
| hold at FF | no violation | +6.9 ps (core), +13.4 ps (egress), after the ECO | run 9, 7f6a3fa | met |
| clock, electrical, slack, corners checks | pass | pass | run 9, 7f6a3fa | met |
| placed cells | about 50,000 | 84,154 | run 9, 7f6a3fa | missed: units are about twice their plan |
| engine count | 2 to 6, nearest 50,000 cells | 2, the smallest allowed | runs 1 and 6 | set |
| utilization at the floorplan | 56%, 3:2 outline | 55.9% of the frozen netlist | run 6, 3efde28 | met |
| SLVT share | at most 32% of cells | 12.2% | run 9, 7f6a3fa | met |
| no fakeram_256x128 | none anywhere | none in the netlists or the placed and final layouts | run 9, 7f6a3fa | met |
| payload bytes per cycle | at least 15.0 | 12.21; at most 14.93 with every buffer access granted at six engines (modified RTL copies) | bench `+test=workload`, 55616ef; `make workload-probe` | missed: needs a new memory plan |
| payload beat latency | at most 8 core cycles | 8 | mover unit bench | met |
| header rate | one element per cycle per engine | 1.000 | engine unit bench | met |
| scan | 16 chains balanced within one flop, lockups between trees | shift passes on the final netlist | run 9, 7f6a3fa | met |
| crossings | every crossing listed | pass (8 of 8 items) | run 9, b81ad99 | met |
| routing layers | signals on M1 to M7 | M2 to M7, no overflow, no router marker | run 9, 8f17c4e | met |
| coverage | 90% of lines and branches | pass (coverage check) | run 9 sign-off | met |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20; the one survivor is proved equivalent by `make formal-fifo` | run 9 sign-off, 5e731be | met |
| gate-level runs | every run on both netlists | pass (24 items, 12 runs on both netlists) | run 9, 5e731be | met |
| equivalence | final netlist equal to the synthesized one | pass | run 9, 7f6a3fa | met |
| final netlist against the RTL | equal | pass (6 of 6 items) | run 9, b81ad99 | met |
| static IR drop | 3% per rail | 2.16% VDD, 1.81% VSS at 107.8 mW | run 9, 7f6a3fa | met |
| DRC | pass | pass on seven draws of 89 of the 442 windows (the sign-off's and `--seed 2` to `--seed 7`) | run 9, 7f6a3fa | met, sampled |
| LVS, routing, grid, placement | pass | pass | run 9, 7f6a3fa | met |
| timing views | port slacks as the layout's | through the models, up to +100 ps setup (inputs) and +317 ps hold (s_axis_tready) at SS against a 25 ps limit | run 9, `make check-views` | missed: time the ports flat |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 passed; goals open | run 9, 5e731be | open |

The level is flat, so there is no hierarchy to time flat.

## Building and testing

The project needs the machine's EDA tools: OpenROAD-flow-scripts (in
`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, and the
installed sign-off command `signoff`, which is the project's sign-off.

- `make` copies the ASAP7 platform into `build/`, deletes the withdrawn
  `fakeram_256x128` views from the copy, synthesizes in
  OpenROAD-flow-scripts and runs the project's stages: floorplan with the
  scan swap, power grid, placement with the scan stitch, clock trees with the
  chain reorder, repair, shift-mode hold repair, global route, detailed
  route, the ECO stage on the routed database (on extracted parasitics:
  SLVT swaps on the paths under 3 ps of setup slack at SS, RVT swaps on the
  paths under 5 ps of hold at FF, then, only where a miss is left, stronger
  cells and hold delay cells with a reroute of their nets, and the repairer
  for slew misses; removal of supply vias that stand outside a strap; a
  stop if any signal net is left without a wire), fill and GDS. Each stage saves its database under `build/bilene_bsr/`. The
  ECO stage's reroute completed on the full die in a trial, but takes 85
  minutes of detailed routing and 40.5 GB (see `signoff/pending`).
- `make views` (also part of `make`) writes the hand-off views: Liberty
  timing models at SS, TT and FF, an abstract LEF, and copies of the GDS,
  final netlist, parasitics and SDC (Bilene-BSR Integration Notes,
  section 4). `make check-views` (part of `make signoff`) times the
  AXI4-Stream ports through each model and on the layout and compares their
  slacks, with a bad case that times the FF model against the SS layout.
- `make ci` is the test command. It runs `signoff run
  signoff/bilene_bsr.toml --only lock,design,bench`, the mutants and coverage
  checks, the unit benches, the four-state Icarus check, the workload probe
  (below) and its bad case, the flow through placement, the
  withdrawn-macro check on the netlist and the placed design,
  `signoff run --early` on the placed database, the floorplan and scan target
  check, the scan shift simulation of the placed netlist, and the
  equivalence proof of the egress FIFO's read enable (`make formal-fifo`),
  each of the project's checks also on a bad input that must fail. `.ci/run`
  calls it.
- `make signoff` builds to GDS and runs the whole sign-off and every project
  script on the final layout: scan shift, four-state run, withdrawn-macro
  check, floorplan and scan check with the SLVT share and utilization, the
  check that every signal net has a wire (with its bad case), skew
  and insertion delay at SS, TT and FF, the unit benches (mover latency
  and engine element rate) and the views check with its bad case. Every
  step runs, and the target fails at the end if any failed, which the views
  check makes it do at present; `make signoff SIGNOFF_ARGS=--record` renews
  `runs/signoff.csv`.
- `make workload-probe` runs the workload with a probe that attributes
  every clk_core cycle of the measured window: at ingress (beat taken,
  tvalid low, or the cause of tready low), at the mover's FIFO write and at
  its read issue. Each table must add up to the window.
- `make -f model/model.mk model` runs the reference model's own tests, and
  `python3 model/make_cases.py` regenerates the cases in `tests/cases/`.

## Documents

- `doc/specification.rst`: the design, with floorplan, clocking, scan and the
  signal contract between units
- `doc/syntax.rst`: the supported VVC syntax and source-stream constraints
- `doc/interface.rst`: ports, packets, registers, tables, resets, conflicts
- `doc/design_review.rst`, `doc/rebank.rst`, `doc/integration.rst`
- `runs/runs.rst`: the run table, with a record of each run
