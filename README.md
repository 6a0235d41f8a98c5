# Erinite-MRC

Erinite-MRC is the mosaic reorderer and tile compressor of one 61-beamlet
detector group of a multi-beam inspection image computer. It takes eight
interleaved pixels per `clk_in` cycle on its west edge, sorts every
beamlet's pixels into 16x16 tiles in 32 tile banks, codes each full tile
losslessly in seven compressor lanes (median-edge prediction, 256 contexts
with bias correction, length-limited Golomb-Rice codes) and sends it east as
a header beat and 128-bit code chunks. It is one flat block in ASAP7 with a
1.41 GHz core clock, about 95,000 synthesized cells and 39 RAMs.

![Routed layout](doc/layout.png)

The picture is the routed layout of run route_08 (commit deee018), before
the RAM offset fix of run floor_01.

## Status

The design is **not signed off**. RTL, testbench, constraints and the flow
through placement are complete. Routing runs end to end but still leaves
router violations, so the full sign-off has not been run on a clean layout.

| Target (the specification's) | Measured | Run, commit | State |
|---|---|---|---|
| Coded rate at least 8 Gpixel/s | 9.87 Gpixel/s (7 lanes) | bench workload, 42bb7aa | met |
| Header latency at most 10 core cycles after the FIFO | 8 cycles by design, 12 measured from the pins | bench latency, 42bb7aa | met |
| clk_core 0.709 ns, setup at SS with OCV | WNS +10.1 ps placed | floor_01, cdf6508 | placed only |
| clk_in 1.0 ns, setup at SS with OCV | WNS +412.5 ps placed | floor_01, cdf6508 | placed only |
| Hold at FF | +6.0 ps on placement estimates | route_08, deee018 | not on extracted wires |
| Skew at most 60 ps, insertion at most 380 ps | clk_core flops 332 to 347 ps, RAMs 313 to 337 ps | route_05, deee018 | placement estimates |
| SLVT at most 32% of cells | 3.9% synthesized, 7.3% placed | synth_02, place | met |
| 2:1 outline, 62% utilization | 321.84 x 160.92 um die, 61.3% | floor_01, cdf6508 | met |
| Pins: pixel bus west, code east, clk_core and test south | all on their edges | floor_01 floorplan check | met |
| Signal M1 to M7, supply M8 and M9 | as set in the flow | floor_01 floorplan check | settings only |
| Router violations | 270 (0 at RAM edges and on M8 with the fix) | floor_01, cdf6508 | open |
| Static IR drop at most 3% per rail | not yet measured | | open |
| Sign-off in func, shift and capture | not yet run on a clean layout | | open |

Sign-off checks run so far on the current RTL: lock, design, bench, coverage
(99.4% of lines, 98.3% of branches), mutants (28 of 30 caught), gatesim,
size, structure and crossings pass; `--early` passes sdc, constrained and
exceptions in all three modes. Open items and their figures are listed in
`signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog RTL, one module per file |
| `tb/` | the top-level testbench, the controller, four-state and scan shift simulations, unit benches and cell models |
| `model/` | the bit-exact reference model |
| `tests/cases/` | vectors written by the model's generator, and bad inputs for the project's checks |
| `constraints/` | one SDC per mode (`func.sdc`, `shift.sdc`, `capture.sdc`) and their shared parts |
| `flow/` | one Tcl script per layout stage, with its make rules |
| `scripts/` | the project's own target checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

You need the tools listed in `tools/README.rst`, the ASAP7 platform of the
OpenROAD flow scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator and the
`signoff` command, which is the project's sign-off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/erinite.toml --only lock,design,bench,coverage,mutants`,
the flow at full size through placement, `signoff run --early` on the placed
layout, the floorplan target check, the model self-test and the controller
simulation. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis into `build/erinite/synth/` |
| `make place` | floorplan, power grid, scan swap and placement |
| `make cts route final gds` | clock trees, routing, fill and the GDS |
| `make bench` | every testbench run of `design.json` in the simulator |
| `make controller-sim` | the clock controller simulation |
| `make check` | the floorplan target check |
| `make early` | early sign-off on the placed layout |

`build/` is a plain folder in a fresh checkout; every result rebuilds from
the committed files.
