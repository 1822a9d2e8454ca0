# Bilene-BSR

Bilene-BSR is the VVC subpicture merge rewriter of a viewport server chip. It
takes tile bitstreams from the host DMA on a 128-bit AXI4-Stream, strips
emulation prevention, rewrites each picture header, slice header and ALF APS
with the session's subpicture IDs, slice addresses and parameter-set IDs in
two rewrite engines, and emits one merged stream per viewport session on a
128-bit AXI4-Stream egress through a clock-crossing FIFO. It is one flat
block, `bilene_bsr`, on ASAP7 at 900 MHz (core) and 1.0 GHz (egress), with 22
SRAM macros, under the memory release that withdraws the 256x128 shape.

![Routed design, run 5](runs/first_pass_route.png)

The block is **not signed off**. The first pass (run 5) reached a routed
database with no router marker and a GDS, and `signoff` judged it in full.
Its final netlist fails the gate-level runs, because the clock tree stage
hung the template store on a gated clock leaf; the stage is fixed and the
layout is to be rebuilt. The open items stand in `signoff/pending`, with
their figures. The RTL is frozen as of commit 55616ef, and the outline is
fixed at a 247.482 x 164.970 um core in a 251.802 x 169.290 um die.

## Targets

Each target is listed with its measured figure, the run that gave it and the
commit of that run. Runs 4 and 5 are recorded in `runs/first_pass.rst`.

| target | required | measured | run, commit | status |
|---|---|---|---|---|
| clk_core setup at SS | 900 MHz (1.111 ns) | WNS -19.6 ps, 62 endpoints, routed and extracted | run 5, c41782f | open |
| clk_egress setup at SS | 1.0 GHz | WNS +7.7 ps, routed and extracted | run 5, c41782f | met |
| hold at FF | no violation | -2.2 ps func (3 endpoints), -16.5 ps scan_shift (4), routed | run 5, c41782f | open: the ECO stage did not finish |
| placed cells | about 50,000 | 84,364, 5,783 + 276 of them hold buffers | run 5, c41782f | missed: units are about twice their plan |
| engine count | 2 to 6, nearest 50,000 cells | 2, the smallest allowed | runs 1 and 5 | set |
| utilization at the floorplan | 56%, 3:2 outline | 55.9% of the frozen netlist | run 5, c41782f | met |
| SLVT share | at most 32% of cells | 8.4% | run 5, c41782f | met |
| no fakeram_256x128 | none anywhere | none in the netlist or the placed design | CI, 670c965 | met |
| payload bytes per cycle | at least 15.0 | 12.21 | bench `+test=workload`, 55616ef | missed after three attempts |
| payload beat latency | at most 8 core cycles | 8 | mover unit bench | met |
| header rate | one element per cycle per engine | 1.000 | engine unit bench | met |
| scan | 16 chains balanced within one flop, lockups between trees | 16 chains of 631 or 632, 6 lockup latches, shift passes | run 5, c41782f | met |
| routing layers | signals on M1 to M7 | M2 to M7, no overflow, no router marker | run 5, c41782f | met |
| coverage | 90% of lines and branches | 98.5% and 97.2% | CI, 7a55f84 | met |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | CI, 7a55f84 | met |
| gate-level runs | every run on both netlists | synthesized: all 11 runs from 4 starts; final: all fail (template store clocked from a gated leaf) | run 5, c41782f | open: fixed in the tree stage, not rebuilt |
| static IR drop | 3% per rail | not measured: the power workload fails on the final netlist | run 5, c41782f | open |
| DRC, LVS, routing, antenna, grid, placement | pass | pass (DRC on 89 of 442 windows) | run 5, c41782f | met |
| sign-off | SIGNOFF PASS | open: slack, gate-level, equivalence, power and the rest in signoff/pending | run 5, c41782f | open |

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
  route, the ECO stage on the routed database, fill and GDS. Each stage saves
  its database under `build/bilene_bsr/`.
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
  and insertion delay at SS, TT and FF, and the unit benches.
- `make -f model/model.mk model` runs the reference model's own tests, and
  `python3 model/make_cases.py` regenerates the cases in `tests/cases/`.

## Documents

- `doc/specification.rst`: the design, with floorplan, clocking, scan and the
  signal contract between units
- `doc/syntax.rst`: the supported VVC syntax and source-stream constraints
- `doc/interface.rst`: ports, packets, registers, tables, resets, conflicts
- `doc/design_review.rst`, `doc/rebank.rst`, `doc/integration.rst`
- `runs/runs.rst`: the run table, with a record of each run
