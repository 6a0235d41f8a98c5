# Erinite-MRC

Erinite-MRC is the mosaic reorderer and tile compressor of one 61-beamlet
detector group of a multi-beam inspection image computer. It takes eight
interleaved pixels per `clk_in` cycle on its west edge, sorts every
beamlet's pixels into 16x16 tiles in 32 tile banks, codes each full tile
losslessly in seven compressor lanes (median-edge prediction, 256 contexts
with bias correction, length-limited Golomb-Rice codes) and sends it east as
a header beat and 128-bit code chunks. It is one flat block in ASAP7 with a
1.41 GHz core clock, about 95,000 synthesized cells (112,600 after scan, the
clock trees and repair) and 39 RAMs.

![Routed layout](doc/layout.png)

The picture is the routed layout of run route_20 (commit d3d86da).

## Status

The design is **signed off**: the full sign-off (run signoff_03, on the
layout of route_20, commit d3d86da) ended in **SIGNOFF PASS** in all three
modes, func, shift and capture, with 28 checks passed and six that do not
apply (frozen, antenna, rebuilt, levels, faults, record). Its figures are
recorded in `runs/signoff.csv`, and `signoff/pending` is empty. The RTL is
frozen at commit cbc875f. Since signoff_02 the scan chains are stitched
again by clock leaf after the clock trees, which cut the hold cells from
11,272 to 3,887 (`runs/route_20_scan_restitch.rst`).

| Target (the specification's) | Measured | Run, commit | State |
|---|---|---|---|
| Coded rate at least 8 Gpixel/s | 9.87 Gpixel/s at 7 lanes | signoff_03 bench, d3d86da | met |
| Header latency at most 10 core cycles after the FIFO | 8 cycles from the pop by design, 12 measured from the pins | signoff_03 bench, d3d86da | met |
| clk_core 0.709 ns, setup at SS with OCV | WNS +22.3 ps, extracted | signoff_03, d3d86da | met (estimate, typical-only RAM view) |
| clk_in 1.0 ns, setup at SS with OCV | met | signoff_03, d3d86da | met |
| Hold at FF, 8 ps uncertainty | WNS +8.2 ps, extracted | signoff_03, d3d86da | met (estimate) |
| Skew at most 60 ps, insertion at most 380 ps | clk_core 57.4 ps, 242.3 ps; clk_in 1.5 ps, 137.0 ps; shift 240.0 ps | route_20, `make check-clock-tree` | met |
| SLVT at most 32% of cells | 9.4% of the final netlist | route_20, `make check-vt` | met |
| 2:1 outline, 62% utilization | 317.52 x 158.76 um die; 61.7% placed, 62.8% after the hold ECO | freeze_01, signoff_03 | met |
| Pins: pixel bus west, code east, clk_core and test south | on their edges | `make check` | met |
| Signal M1 to M7, supply M8 and M9 | routing check passes with top layers M7 and M9 | signoff_03 | met |
| Slew, capacitance, port buffers | 0 pins over, worst 0.281 ns of 0.32; every port buffered | signoff_03 | met |
| Static IR drop at most 3% per rail, 2 mW per RAM | 1.83% VDD, 1.84% VSS | signoff_03 | met (estimate) |
| DRC, LVS | no marker beyond a stock block's (103 of 512 windows); no open or short | signoff_03 | met |
| Sign-off in func, shift and capture | SIGNOFF PASS | signoff_03, d3d86da | met |

Power on the workload is 439.3 mW at TT, 379.2 mW of it in the RAMs (an
estimate, since the RAM has no power view). Coverage is 99.4% of lines and
98.3% of branches, and the bench catches 28 of 30 drawn mutants and 20 of 20
in control logic. The two survivors are a chunk-queue flag that the merger
masks at the top, which the lane bench catches (`make lane-mutant-test`),
and a clamp bound whose change gives the same outputs at the one input where
it acts. Per mode and corner the figures are in `doc/timing.rst`, and the
runs are in `runs/`.

What is still open or only estimated:

- Every timing, power and IR figure that touches the RAMs rests on the
  macro's typical-only view and is an estimate.
- The final netlist has 112,552 placed cells, still above the 110,000 at
  which sign-off is said to fit the machine (the synthesized netlist has
  95,111). The whole run fitted at five cores (68 minutes beside a CI run).
  Of its 3,887 hold cells, 2,241 sit on scan hops between clock leaves.
- clk_core skew is 57.4 ps against 60, a thin margin that a change of
  placement can use up.
- The deck check reads 103 of the die's 512 windows, as sign-off draws
  them. A second draw (`--seed 7`) on the same layout passed too; how far
  the two overlap was not read (`runs/signoff_03.rst`).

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
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building and testing

You need the tools listed in `tools/README.rst`, the ASAP7 platform of the
OpenROAD flow scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator and the
`signoff` command, which is the project's sign-off.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/erinite.toml --only lock,design,bench,coverage,mutants`,
the flow at full size through placement, `signoff run --early` on the placed
layout, the floorplan target check and its bad-input test, the model
self-test, the controller and four-state simulations, the lane unit bench,
and the lane bench and header latency checks on their bad inputs; then the
flow through routing, the ECO and the GDS, which fails on any router
violation, and on the routed layout the slack check (negative slack that
`signoff/pending` does not list fails it), the scan shift simulation, the
skew and insertion check and the threshold share check. Last, it proves the
routed netlist equal to the RTL and sees the same proof fail on a netlist
with one gate changed. It took about 35 minutes on this machine. Other
targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis into `build/erinite/synth/` |
| `make place` | floorplan, power grid, scan swap and placement |
| `make eco` | clock trees, routing, fill, the ECO and the GDS |
| `make views` | the hand-off views: Liberty at SS and FF, LEF, SPEF, netlist, GDS, scan chains and SDC |
| `make equivalence` | the routed netlist proved equal to the RTL |
| `make signoff` | the whole flow, the project's checks, the views and the full sign-off (about an hour, outside CI; `SIGNOFF_ARGS=--record` records the figures) |
| `make bench` | every testbench run of `design.json` in the simulator |
| `make controller-sim` | the clock controller simulation |
| `make check` | the floorplan target check |
| `make early` | early sign-off on the placed layout |
| `make four-state`, `make scan-shift`, `make check-clock-tree`, `make check-vt`, `make check-slack`, `make lane-bench` | the project's own checks |

`build/` is a plain folder in a fresh checkout; every result rebuilds from
the committed files.
