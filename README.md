# Bilene-BSR

Bilene-BSR is the VVC subpicture merge rewriter of a viewport server chip. It
takes tile bitstreams from the host DMA on a 128-bit AXI4-Stream, strips
emulation prevention, rewrites each picture header, slice header and ALF APS
with the session's subpicture IDs, slice addresses and parameter-set IDs in
two rewrite engines, and emits one merged stream per viewport session on a
128-bit AXI4-Stream egress through a clock-crossing FIFO. It is one flat
block, `bilene_bsr`, on ASAP7 at 900 MHz (core) and 1.0 GHz (egress), with 22
SRAM macros, under the memory release that withdraws the 256x128 shape.

![Final layout, run 7](runs/third_pass_route.png)

The block is **not signed off**. The third pass (run 7) rebuilt the second
pass from the power grid on, with a stronger grid and a bump plan placed
beside the densest macros, and whole `signoff run`s judged it: static IR drop now passes (2.15% on VDD, 1.80% on
VSS against 3%; run 6 read 13.65%), as do timing in both modes at SS, TT and
FF, clocks, electrical rules, gate-level runs on both netlists, equivalence
with the synthesized netlist, power, LVS and the rest. The DRC deck first
failed on 35 V7 markers where macro straps meet the core's M8 by less than a
cut; the ECO stage now removes those vias (25, grid still whole), and the
second run on that layout ended SIGNOFF OPEN with 26 checks passed, DRC
among them. Two checks stay open in
`signoff/pending`: the comparison of the final netlist with the RTL (3,460
registers differ, while equivalence with the synthesized netlist is
proved) and the payload goal (12.21 against 15.0). The RTL is frozen as of commit
55616ef, and the outline is fixed at a 247.482 x 164.970 um core in a
251.802 x 169.290 um die.

## Targets

Each target is listed with its measured figure, the run that gave it and the
commit of that run. Runs 4 and 5 are recorded in `runs/first_pass.rst`, run
6 in `runs/second_pass.rst` and run 7 in `runs/third_pass.rst`. Sign-off
figures are those of `signoff run` on run 7 (stages at 4f55250).

| target | required | measured | run, commit | status |
|---|---|---|---|---|
| clk_core setup at SS | 900 MHz (1.111 ns) | +4.6 ps, routed, extracted, after the ECO | run 7, 4f55250 | met |
| clk_egress setup at SS | 1.0 GHz | +37.1 ps, routed, extracted, after the ECO | run 7, 4f55250 | met |
| hold at FF | no violation | +2.4 ps in func and in scan_shift | run 7, 4f55250 | met |
| clock pin slew at TT | at most 60 ps | 27 ps (clocks passes in run 7) | run 6, 3efde28 | met |
| signal slew at SS and FF | at most 0.32 ns | 0.2933 ns at SS, 0.2968 ns at FF | run 7, 4f55250 | met |
| placed cells | about 50,000 | 84,250 (run 6: 84,241, 5,865 of them hold buffers) | run 7, 4f55250 | missed: units are about twice their plan |
| engine count | 2 to 6, nearest 50,000 cells | 2, the smallest allowed | runs 1 and 6 | set |
| utilization at the floorplan | 56%, 3:2 outline | 55.9% of the frozen netlist | run 6, 3efde28 | met |
| SLVT share | at most 32% of cells | 8.5% | run 7, 4f55250 | met |
| no fakeram_256x128 | none anywhere | none in the netlists or the placed and final layouts | run 7, 4f55250 | met |
| payload bytes per cycle | at least 15.0 | 12.21 | bench `+test=workload`, 55616ef | missed after three attempts |
| payload beat latency | at most 8 core cycles | 8 | mover unit bench | met |
| header rate | one element per cycle per engine | 1.000 | engine unit bench | met |
| scan | 16 chains balanced within one flop, lockups between trees | 16 chains of 631 or 632, 7 lockup latches, shift passes on the final netlist | run 7, 4f55250 | met |
| routing layers | signals on M1 to M7 | M2 to M7, no overflow, no router marker | run 7, 4f55250 | met |
| coverage | 90% of lines and branches | 98.5% and 97.2% | CI, 7a55f84 | met |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | CI, 7a55f84; passes in run 6's sign-off | met |
| gate-level runs | every run on both netlists | all runs from 4 starts on both | run 7, 4f55250 | met |
| equivalence | final netlist equal to the synthesized one | every point proved | run 7, 4f55250 | met |
| final netlist against the RTL | equal | 3,460 of 10,061 registers differ | run 7, 4f55250 | open: cause between RTL and synthesis not found |
| static IR drop | 3% per rail | 2.15% VDD, 1.80% VSS at 107.8 mW | run 7, 4f55250 | met |
| DRC | pass | pass on 89 of 442 windows, after the ECO stage removed 25 V7 arrays (35 markers before) | run 7, ECO at 1de8e04 | met |
| LVS, routing, grid, placement | pass | pass | run 7, 4f55250 | met |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: rtl and goals open in signoff/pending | run 7, ECO at 1de8e04 | open |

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
  route, the ECO stage on the routed database (SLVT swaps on the paths
  under 3 ps of setup slack at SS, on extracted parasitics; the repairer and
  a reroute for hold and slew misses; removal of supply vias that stand
  outside a strap), fill and GDS. Each stage saves its
  database under `build/bilene_bsr/`.
- `make ci` is the test command. It runs `signoff run
  signoff/bilene_bsr.toml --only lock,design,bench`, the mutants and coverage
  checks, the unit benches, the four-state Icarus check, the flow through
  placement, the withdrawn-macro check on the netlist and the placed design,
  `signoff run --early` on the placed database, the floorplan and scan target
  check, and the scan shift simulation of the placed netlist, each of the
  project's checks also on a bad input that must fail. `.ci/run` calls it.
- `make signoff` builds to GDS and runs the whole sign-off and every project
  script on the final layout: scan shift, four-state run, withdrawn-macro
  check, floorplan and scan check with the SLVT share and utilization, skew
  and insertion delay at SS, TT and FF, and the unit benches (mover latency
  and engine element rate). Every step runs, and the target fails at the end
  if any failed; `make signoff SIGNOFF_ARGS=--record` renews
  `runs/signoff.csv`.
- `make -f model/model.mk model` runs the reference model's own tests, and
  `python3 model/make_cases.py` regenerates the cases in `tests/cases/`.

## Documents

- `doc/specification.rst`: the design, with floorplan, clocking, scan and the
  signal contract between units
- `doc/syntax.rst`: the supported VVC syntax and source-stream constraints
- `doc/interface.rst`: ports, packets, registers, tables, resets, conflicts
- `doc/design_review.rst`, `doc/rebank.rst`, `doc/integration.rst`
- `runs/runs.rst`: the run table, with a record of each run
