# Bilene-BSR

Bilene-BSR is the VVC subpicture merge rewriter of a viewport server chip. It
takes tile bitstreams from the host DMA on a 128-bit AXI4-Stream, strips
emulation prevention, rewrites each picture header, slice header and ALF APS
with the session's subpicture IDs, slice addresses and parameter-set IDs in
two rewrite engines, and emits one merged stream per viewport session on a
128-bit AXI4-Stream egress through a clock-crossing FIFO. It is one flat
block, `bilene_bsr`, on ASAP7 at 900 MHz (core) and 1.0 GHz (egress), with 22
SRAM macros, under the memory release that withdraws the 256x128 shape.

![Placed design, run 3](runs/place_two_engines.png)

The block is **not signed off**. The flow ends at placement, and the open
items stand in `signoff/pending`.

## Targets

Each target is listed with its measured figure, the run that gave it and the
commit of that run.

| target | required | measured | run, commit | status |
|---|---|---|---|---|
| clk_core setup at SS, placed | 900 MHz (1.111 ns) | WNS +29.6 ps, ideal clocks | run 3, b503eb7 | met at placement; no tree or routing |
| clk_egress setup at SS, placed | 1.0 GHz | WNS +56.7 ps, ideal clocks | run 3, b503eb7 | met at placement |
| hold at SS and FF | no violation | not measured | | open |
| placed cells | about 50,000 | 74,349 at two engines | run 3, b503eb7 | missed: units are about twice their plan |
| engine count | 2 to 6, nearest 50,000 cells | 2 (four gave 106,788) | runs 1 and 3 | set |
| utilization at the floorplan | 56%, 3:2 outline | 55.9%, 247.48 x 164.97 um core | run 3, b503eb7 | met |
| SLVT share | at most 32% of cells | 12.1% | run 3, b503eb7 | met |
| no fakeram_256x128 | none anywhere | none in netlist or placed design | run 3, b503eb7 | met |
| payload bytes per cycle | at least 15.0 | 11.79 | bench `+test=workload`, b503eb7 | missed |
| payload beat latency | at most 8 core cycles | 8 | mover unit bench, b503eb7 | met |
| header rate | one element per cycle per engine | 1.000 | engine unit bench, b503eb7 | met |
| routing layers | signals M1 to M7 | M7 at most | floorplan check, run 3 | met at placement |
| static IR drop | 3% per rail | not measured | | open |
| scan | 16 balanced chains | not stitched | | open |
| DRC, LVS, sign-off | SIGNOFF PASS | not run | | open |

The level is flat, so there is no hierarchy to time flat.

## Building and testing

The project needs the machine's EDA tools: OpenROAD-flow-scripts (in
`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, and the
installed sign-off command `signoff`, which is the project's sign-off.

- `make` copies the ASAP7 platform into `build/`, deletes the withdrawn
  `fakeram_256x128` views from the copy, synthesizes in
  OpenROAD-flow-scripts and runs the project's floorplan, power grid and
  placement stages.
- `make ci` is the test command. It runs `signoff run
  signoff/bilene_bsr.toml --only lock,design,bench`, the unit benches, the
  four-state Icarus check, the flow through placement, the withdrawn-macro
  check on the netlist and the placed design, `signoff run --early` on the
  placed database, and the floorplan check, each of the project's checks also
  on a bad input that must fail. `.ci/run` calls it.
- `make -f model/model.mk model` runs the reference model's own tests, and
  `python3 model/make_cases.py` regenerates the cases in `tests/cases/`.

Mutants are not in CI yet, because the check's own first run of the
workload, on the RTL as Yosys reads it, fails (signoff/pending).

## Documents

- `doc/specification.rst`: the design, with floorplan, clocking and the
  signal contract between units
- `doc/syntax.rst`: the supported VVC syntax and source-stream constraints
- `doc/interface.rst`: ports, packets, registers, tables, resets, conflicts
- `doc/design_review.rst`, `doc/rebank.rst`, `doc/integration.rst`
- `runs/runs.rst`: the run table, with a record of each run
