# Erinite-MRC

Erinite-MRC is the mosaic reorderer and tile compressor of one 61-beamlet
detector group of a multi-beam inspection image computer. It takes eight
interleaved pixels per `clk_in` cycle on its west edge, sorts every
beamlet's pixels into 16x16 tiles in 32 tile banks, codes each full tile
losslessly in seven compressor lanes (median-edge prediction, 256 contexts
with bias correction, length-limited Golomb-Rice codes) and sends it east as
a header beat and 128-bit code chunks. It is one flat block in ASAP7 with a
1.41 GHz core clock, about 95,000 synthesized cells (123,600 after scan, the
clock trees and repair) and 39 RAMs.

![Routed layout](doc/layout.png)

The picture is the routed layout of run route_13 (commit 5208eef).

## Status

The design is **not signed off**. The RTL is frozen at commit cbc875f. The
flow runs from a clean checkout through synthesis, placement, clock trees,
routing with 0 router violations, the hold ECO and the GDS, and the first
full sign-off (run signoff_01, on route_13) passed every check that finished
except electrical. Open items and their figures are in `signoff/pending`.

| Target (the specification's) | Measured | Run, commit | State |
|---|---|---|---|
| Coded rate at least 8 Gpixel/s | 9.87 Gpixel/s at 7 lanes | bench workload, 5208eef | met |
| Header latency at most 10 core cycles after the FIFO | 8 cycles from the pop by design, 12 measured from the pins | bench latency, 5208eef | met |
| clk_core 0.709 ns, setup at SS with OCV | WNS +21.0 ps, extracted | signoff_01, 5208eef | met (estimate, typical-only RAM view) |
| clk_in 1.0 ns, setup at SS with OCV | met | signoff_01, 5208eef | met |
| Hold at FF, 8 ps uncertainty | WNS +5.8 ps, extracted | signoff_01, 5208eef | met (estimate) |
| Skew at most 60 ps, insertion at most 380 ps | clk_core 57.4 ps, 242.3 ps; clk_in 1.5 ps, 137.0 ps; shift 240.0 ps | route_13, `make check-clock-tree` | met |
| SLVT at most 32% of cells | 8.5% of the final netlist | route_13, `make check-vt` | met |
| 2:1 outline, 62% utilization | 317.52 x 158.76 um die, 61.7% | route_13, `make check` | met |
| Pins: pixel bus west, code east, clk_core and test south | on their edges | route_13, `make check` | met |
| Signal M1 to M7, supply M8 and M9 | routing check passes with top layers M7 and M9 | signoff_01 | met |
| Static IR drop at most 3% per rail, 2 mW per RAM | ir check passes | signoff_01 | met (estimate) |
| Slew, capacitance, port buffers | scan_en slew 0.607 ns against 0.32 at 81 SE pins; 16 scan_out ports unbuffered | signoff_01 | open |
| DRC | not finished in signoff_01 | | open |
| Sign-off in func, shift and capture | SIGNOFF PASS not reached | signoff_01 | open |

Sign-off checks that passed in signoff_01: size, placement, structure, grid,
coverage (99.4% of lines, 98.3% of branches in an earlier run), bench,
crossings, lvs, equiv, power, rtl, parasitics, slack (63 of 63 items),
corners, ir, gatesim and routing. Mutants (28 of 30 caught, 2 survivors) and the
early checks of the constraints pass in CI. Per mode and corner the figures
are in `doc/timing.rst`.

### RTL freeze

The RTL is frozen at commit cbc875f. Its placed standard cells take
18,870 um2 with taps and scan, the 39 RAMs 10,955 um2, and 62% utilization at
2:1 gives a core of 313.20 x 154.44 um and a die of 317.52 x 158.76 um
(run freeze_01). Any later RTL change needs a reason from a report, a
review or a failing test, written in its commit.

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
layout, the floorplan target check and its bad-input test, the model
self-test, the controller simulation and the four-state simulation; then the
flow through routing, the hold ECO and the GDS, which fails on any router
violation, and on the routed layout the slack check (negative slack that
`signoff/pending` does not list fails it), the scan shift simulation, the
skew and insertion check and the threshold share check. It took 32 minutes
on this machine. The equivalence job of the last layout netlist (`make
equivalence`) is not in CI yet, because it gives no answer within its budget
(see `signoff/pending`). Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis into `build/erinite/synth/` |
| `make place` | floorplan, power grid, scan swap and placement |
| `make eco` | clock trees, routing, fill, the hold ECO and the GDS |
| `make signoff` | the whole flow, the project's checks and the full sign-off (over an hour, outside CI) |
| `make bench` | every testbench run of `design.json` in the simulator |
| `make controller-sim` | the clock controller simulation |
| `make check` | the floorplan target check |
| `make early` | early sign-off on the placed layout |
| `make four-state`, `make scan-shift`, `make check-clock-tree`, `make check-vt`, `make check-slack` | the project's own checks |

`build/` is a plain folder in a fresh checkout; every result rebuilds from
the committed files.
