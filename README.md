# Bilene-BSR

Bilene-BSR is the VVC subpicture merge rewriter of a viewport server chip. It
takes tile bitstreams from the host DMA on a 128-bit AXI4-Stream, strips
emulation prevention, rewrites each picture header, slice header and ALF APS
with the session's subpicture IDs, slice addresses and parameter-set IDs in
two rewrite engines, and emits one merged stream per viewport session on a
128-bit AXI4-Stream egress through a clock-crossing FIFO. It is one flat
block, `bilene_bsr`, on ASAP7 at 900 MHz (core) and 1.0 GHz (egress), with 22
SRAM macros, under the memory release that withdraws the 256x128 shape.

## Release 1.0

Release 1.0 is the layout and views of run 10, the closure run, whose
`make signoff SIGNOFF_ARGS=--record` ran at commit 36aa3c8 and gave every
figure below. Its stages were built in one clean clone advanced between
stages, each pull changing no input of a stage already built (Run 10:
Closure Run, section 1). The commits after 36aa3c8 add records and
documents only. The hand-off views are written from that layout.

![Final layout, run 10](runs/closure_small.png)

The block is **not signed off**. `make signoff` at 36aa3c8 ended SIGNOFF
FAIL: 23 checks passed, and three failed on misses that the pending list did
not yet hold (removal of rst_core_n in scan shift, slew at FF on one long
net, one clock pin's slew at TT). With those misses listed in
`signoff/pending`, a second `signoff run` of the same layout ended
SIGNOFF OPEN (24 passed; open: slack, clocks, electrical, goals). The payload goal is missed: the sustained workload moves 12.21
bytes per cycle against 15.0, because ingress waits while the mover catches up on a
single-port payload buffer after each slice header (`make workload-probe`).
Modified copies of the RTL reached only 14.13 with every buffer access
granted at two engines, and 14.93 at six, so the goal needs a new memory
plan and more engines together. `signoff run --release` on the same layout
ended SIGNOFF FAIL, with the same four checks failing, since the release bars
allow nothing open.

## Targets

Each target is listed with its measured figure from run 10, at 36aa3c8
(Run 10: Closure Run, in runs/). Sign-off figures are those of runs/signoff.csv.

| target | required | measured | status |
|---|---|---|---|
| clk_core setup at SS | 900 MHz (1.111 ns) | +3.99 ps, routed, extracted, after the ECO stage | met |
| clock insertion at SS | -- | clk_core port registers 421.1 ps, skew 18.2 ps (run 9: 579.2 ps) | improved |
| clk_egress setup at SS | 1.0 GHz | +100.3 ps (flow's extraction) | met |
| hold at FF, func | no violation | +9.0 ps | met |
| removal in scan shift | no violation | -11.8 ps at FF, -5.7 ps at TT (rst_core_n at the core reset synchronizer) | missed, pending |
| slew and capacitance | within the Liberty limits | 13 pins at FF up to 0.322 ns against 0.32 | missed, pending |
| clock slew | at most 60 ps | one pin at 63.7 ps at TT | missed, pending |
| placed cells | planned 50,000; corrected plan: the measured size at two engines | 82,449 (run 9: 84,154) | set |
| engine count | 2 to 6 | 2, the smallest allowed | set |
| die area | at most 42,628 um2 | 42,627.6 um2 (251.802 x 169.290 um) | met |
| utilization at the floorplan | 56%, 3:2 outline | 56.2% (floorplan check), 60.4% placed | met |
| SLVT share | at most 32% of cells | 12.6% | met |
| no fakeram_256x128 | none anywhere | none in both netlists, both databases and the GDS | met |
| payload bytes per cycle | at least 15.0 | 12.21 | missed: needs a new memory plan |
| payload beat latency | at most 8 core cycles | 8 (mover bench), buffer read 1 cycle on the rebanked banks | met |
| scan | 16 chains balanced within one flop | 16 chains of 642 or 643 flops, shift passes on the final netlist | met |
| crossings | every crossing listed | pass (7 of 7 items), no core-reset item left unverified in func | met |
| routing | signals on M1 to M7 | M2 to M7, no overflow, 0 router markers | met |
| coverage | 90% of lines and branches | 98.5% and 97.2% | met |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 (default draw); seeds 2 and 3 in the specification, section 8.5 | met |
| gate-level runs | every run on both netlists | 24 of 24 | met |
| equivalence, RTL comparison | pass | pass | met |
| static IR drop | 3% per rail | 2.16% VDD, 1.81% VSS at 109.2 mW | met |
| DRC, LVS | pass | pass | met |
| timing views | port slacks as the layout's | within 25 ps at SS, TT and FF in both modes | met |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN after the new misses were listed: 24 passed; slack, clocks, electrical and goals open | open |

## Closed and open

Closed in release 1.0:

- The egress side takes the core reset only through its two-flop copy
  (review row 23), with the bench's sweep of a core reset across every
  cycle of an open egress packet.
- One closure run from a clean checkout, synthesis to GDS with the ECO
  stage, at the commits given in Run 10: Closure Run.
- The clk_core tree: port registers at about 440 ps of insertion at SS on
  run 9's placement, against 618 ps before (Clock Tree of clk_core).
- The ECO stage reroutes only what changed (6 min 39 s and 5.8 GB in its
  trial, against 85 min and 40.5 GB), and does not reroute when no net
  changed.
- Hand-off views within 25 ps of flat timing in both modes, with hold
  models, and the LEF abstract checked against the layout.
- The mutant draws with seeds 2 and 3 pass both bars.

Open:

- **Payload goal**: 12.21 bytes per cycle against 15.0 (cause above).
- **Removal in scan shift**: -11.8 ps at FF and -5.7 ps at TT on the core
  reset synchronizer, whose clock leaf the SLVT tree moved; func keeps no
  hold check on the resets.
- **Slew at FF**: 13 select inputs at the end of one long net, up to 0.322
  ns against 0.32. Only threshold-voltage twins could be used, because a
  larger driver or a slew buffer moved cells whose reroute left router
  markers.
- **Clock slew at TT**: one synchronizer flop 88 um from its clk_egress
  leaf buffer, 63.7 ps against 60.
- The ECO stage's proportional reroute is shown only by its trial on run 9;
  in run 10 the cells it would have moved left markers, and those steps are
  off.
- DRC is judged by the sign-off's deck on its sampled windows.
- CI takes 32 minutes against an aim of 20.

## Building and testing

The project needs the machine's EDA tools: OpenROAD-flow-scripts (in
`$FLOW_HOME`), OpenROAD, Yosys with its ABC, Verilator, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`), GNU patch, and the
installed sign-off command `signoff`, which is the project's sign-off.

- `make` copies the ASAP7 platform into `build/`, deletes the withdrawn
  `fakeram_256x128` views from the copy, synthesizes in
  OpenROAD-flow-scripts and runs the project's stages: floorplan with the
  scan swap, power grid, placement with the scan stitch, clock trees with
  SLVT gates and buffers and the chain reorder, repair, shift-mode hold
  repair, global route, detailed route, the ECO stage on the routed
  database, fill and GDS. The ECO stage works on extracted parasitics: SLVT
  swaps on the paths under 3 ps of setup slack at SS and RVT swaps on the
  paths under 5 ps of hold at FF, then, only where a miss is left, stronger
  cells and hold delay cells, whose nets and their neighbours alone are
  rerouted in a second session with every other net held. Each stage saves
  its database under `build/bilene_bsr/`.
- `make views` (also part of `make`) writes the hand-off views: a setup and
  a hold Liberty model for each corner (SS, TT, FF) and mode (func,
  scan_shift), with the block's derates folded in, the abstract LEF with
  supply pins on the M8 and M9 straps, and copies of the GDS, final netlist,
  parasitics and SDC (Bilene-BSR Integration Notes, section 10).
  `make check-views` and `make check-lef` hold them against the layout.
- `make ci` is the test command, and `.ci/run` calls it with `make -j 6`.
  It runs `signoff run signoff/bilene_bsr.toml --only lock,design,bench`,
  the mutants and coverage checks, the unit benches, the four-state Icarus
  check, the workload probe, the three equivalence proofs (`make
  formal-fifo`, `formal-ingress`, `formal-ingress-reset`), the flow through
  placement, the withdrawn-macro check, `signoff run --early` on the placed
  database, the floorplan and scan target check and the scan shift
  simulation of the placed netlist, each of the project's checks also on a
  bad input that must fail. On a clean clone it took 32.4 minutes, against
  an aim of 20; the flow chain (synthesis, placement, scan) sets that time.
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
- `make -f model/model.mk model` runs the reference model's own tests, and
  `python3 model/make_cases.py` regenerates the cases in `tests/cases/`.

## Documents

- `doc/specification.rst`: the design, with floorplan, clocking, scan, the
  signal contract between units, verification and the changes after the
  RTL freeze
- `doc/syntax.rst`: the supported VVC syntax and source-stream constraints
- `doc/interface.rst`: ports, packets, registers, tables, resets, conflicts
- `doc/integration.rst` with `doc/pins.rst`: what the chip team needs
- `doc/design_review.rst`, `doc/rebank.rst`
- `runs/runs.rst`: the run table, with a record of each run
