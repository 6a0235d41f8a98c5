# Erinite-MRC

Erinite-MRC is the mosaic reorderer and tile compressor of one 61-beamlet
detector group of a multi-beam inspection image computer. It takes eight
interleaved pixels per `clk_in` cycle on its west edge, sorts every
beamlet's pixels into 16x16 tiles in 32 tile banks, codes each full tile
losslessly in seven compressor lanes (median-edge prediction, 256 contexts
with bias correction, length-limited Golomb-Rice codes) and sends it east as
a header beat and 128-bit code chunks. It is one flat block in ASAP7 with a
1.41 GHz core clock, about 95,000 synthesized cells (114,425 placed cells
after scan, the clock trees and repair) and 39 RAMs, on a die of 317.52 x
158.76 um that is frozen since RTL freeze.

![Floorplan by unit](doc/floorplan.png)

The picture shows the final layout of run signoff_05 by unit: the two RAM
rows (tile banks in grey, statistics RAMs in tan), the standard cells
coloured by the unit they belong to, and the pins on the west, east and
south edges. `doc/layout.png` shows the routed wires.

## Status

The design is **signed off** from a clean checkout: `make signoff
SIGNOFF_ARGS=--record` on a fresh clone of commit 93d83bc, with `build/`
linked to an empty folder (run signoff_05), ended in **SIGNOFF PASS** in all
three modes, func, shift and capture, with 27 checks passed, and every
one of its 26 project checks passed beside it. Its figures are recorded in
`runs/signoff.csv`, and `signoff/pending` is empty. The layout has the
outline frozen at RTL freeze, the designed pin order of `doc/pin_order.txt`,
and 54.6 ps of clk_core skew against 60 (57.4 ps before). The runs that led
there, failed ones too, are in `runs/route_27_pins_and_skew.rst`,
`runs/signoff_04.rst` and `runs/signoff_05.rst`.

| Target (the specification's) | Measured | Run, commit | State |
|---|---|---|---|
| Coded rate at least 8 Gpixel/s | 9.87 Gpixel/s at 7 lanes | signoff_05 bench, 93d83bc | met |
| Header latency at most 10 core cycles after the FIFO, without contention | 9 cycles from the FIFO pop (`make latency-fifo`), 12 from the pins in the bench | signoff_05, 93d83bc | met |
| clk_core 0.709 ns, setup at SS with OCV | WNS +17.1 ps, extracted | signoff_05, 93d83bc | met (estimate, typical-only RAM view) |
| clk_in 1.0 ns, setup at SS with OCV | met; worst clk_in setup +296 ps in the flow's report after the ECO of route_28, the same layout | signoff_05, 93d83bc | met |
| Hold at FF, 8 ps uncertainty | WNS +8.8 ps, extracted | signoff_05, 93d83bc | met (estimate) |
| Pixel bus valid 400 ps after clk_in, held 40 ps; code outputs 280 ps, `code_ready` 320 ps | port budgets met in every mode and corner; `code_ready` setup +35.5 ps (flow's timer) | signoff_05, 93d83bc | met |
| Skew at most 60 ps, insertion at most 380 ps | clk_core 54.6 ps, 240.2 ps; clk_in 2.4 ps, 139.0 ps; shift 54.6 ps, 238.0 ps | signoff_05, `make check-clock-tree` | met |
| Clock slew at registers | 52.2 ps at TT, limit 60 ps | signoff_05 | met |
| SLVT at most 32% of cells | 7.9% of the final netlist | signoff_05, `make check-vt` | met |
| 2:1 outline, 62% utilization, frozen at RTL freeze | 317.52 x 158.76 um (50,409 um2, goal at most 50,410); 63.1% placed | signoff_05, `make check` | met |
| Pins: pixel bus west, code east, clk_core and test south, in the team's order | 267 signal pins at the offsets of `doc/pin_order.txt` | signoff_05, `make check` | met |
| Signal M1 to M7, supply M8 and M9 | routing check passes with top layers M7 and M9 | signoff_05 | met |
| Slew, capacitance, port buffers | 0 pins over; every port buffered | signoff_05 | met |
| Static IR drop at most 3% per rail, 2 mW per RAM | 1.83% on VDD and 1.84% on VSS | signoff_05 | met (estimate) |
| DRC, LVS | no marker beyond a stock block's (103 of 512 windows); no open or short | signoff_05 | met |
| Sign-off in func, shift and capture | SIGNOFF PASS | signoff_05, 93d83bc | met |

Power on the workload is 440.9 mW at TT, 379.2 mW of it in the RAMs (an
estimate, since the RAM has no power view). Coverage is 99.4% of lines and
98.3% of branches, and the bench catches 28 of 30 drawn mutants and 20 of 20
in control logic. Of the two survivors, the chunk-queue flag that the merger
masks at the top is caught by the lane bench (`make lane-mutant-test`), and
the clamp bound in `lane_error` is not equivalent as a module with free
inputs but is proved equal in the lane (`make lane-error-proof`,
`runs/mutant_lane_error.rst`). Per mode, corner and path group the figures
are in `doc/timing.rst`, and the runs are in `runs/`.

### Open, and figures that are estimates

- Every timing, power and IR figure that touches the RAMs rests on the
  macro's typical-only view and is an estimate.
- clk_core skew is 54.6 ps, 9% under the 60 ps limit and 0.6 ps short of the
  10% margin aimed at. The latest sinks are the flops of the 30 tracker
  gates whose two-level branches keep their tree, since one buffer for their
  68 flops broke the clock slew limit (`runs/signoff_04.rst`).
- Setup at SS is +17.1 ps, against +22.3 ps on route_20. The worst paths
  run in the lanes' statistics loop, into lane 0's statistics RAM and out of
  lane 3's (+19.4 ps). The lanes have no clock gate and their tree was not
  changed; their logic came out slower in the new placement (+11.8 ps in run
  signoff_04), and the flow's own one-scene timing did not show that loss.
- The final netlist has 114,425 placed cells, above the "about 110,000"
  at which sign-off is said to fit the machine (the synthesized netlist has
  95,111). The whole sign-off fitted at four cores in 52 minutes.
- The deck check reads 103 of the die's 512 windows, as sign-off draws them.
- The timing summary of `make timing-summary` and the hand-off SDC check
  use the flow's own extraction and timer, which read lower than sign-off's
  in places; the reasons are in `doc/timing.rst`.
- Every mode holds `scan_en` and `test_mode` by case analysis, so no path
  from those two pins is timed in any mode.

### RTL freeze and outline

The RTL is frozen at commit cbc875f. Its placed standard cells took
18,870 um2 with taps and scan, the 39 RAMs 10,955 um2, and 62% utilization
at 2:1 gave a core of 313.20 x 154.44 um and a die of 317.52 x 158.76 um
(run freeze_01). From then on the outline is a constant of the layout
settings, and the floorplan stage stops if the netlist no longer fits it
at 62% within 1.5 points. Any later RTL change needs a reason from a report,
a review or a failing test, written in its commit.

## Release 1.0

Release 1.0 is commit 449cac9. Run release_10, `make signoff
SIGNOFF_ARGS=--release` on a fresh clone of that commit with `build/` linked
to an empty folder, rebuilt the layout of signoff_05 byte for byte, passed
all 26 project checks and ended in **SIGNOFF PASS** under the release bars,
its record check finding all 18 figures of `runs/signoff.csv` within the
limit (`runs/release_10.rst`). `signoff/pending` is empty. The hand-off
views below are those that `make views` writes from that layout. Commits
after 449cac9 change only the README, `runs/` and `tools/README.rst`.

## Hand-off views

`make views` writes them into `build/erinite/views/` from the final layout.
*Erinite-MRC integration notes* (`doc/integration.rst`) describe each one.

| View | File |
|---|---|
| GDS, RAMs left as empty cells for you to merge | `erinite.gds` |
| Netlist and scan chain order | `erinite.v`, `scan_chains.txt` |
| LEF abstract | `erinite.lef` |
| Liberty of func mode at SS and at FF, each written with only its corner loaded | `erinite_slow.lib`, `erinite_fast.lib` |
| SPEF, one nominal RC model that serves both corners | `erinite.spef` |
| One self-contained SDC per mode and corner, port references resolved to register pins | `sdc/func_slow.sdc` and five more |
| Pin order (name, edge, layer, offset, index), equal to `doc/pin_order.txt` | `pin_order.txt` |
| Timing summaries per mode, corner and path group | `doc/timing.rst` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog RTL, one module per file |
| `tb/` | the top-level testbench, the controller, four-state and scan shift simulations, the header latency monitor, unit benches and cell models |
| `model/` | the bit-exact reference model |
| `tests/cases/` | vectors written by the model's generator, hand-written wrappers, and bad inputs for the project's checks |
| `constraints/` | the working SDC of each mode (`func.sdc`, `shift.sdc`, `capture.sdc`) and their shared parts |
| `flow/` | one Tcl script per layout stage, the hand-off view and timing summary scripts, and their make rules |
| `scripts/` | the project's own target checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, timing summary and the pin order |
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
layout, the floorplan check (frozen outline and committed pin order) and its
two bad-input tests, the model self-test, the controller and four-state
simulations, the lane unit bench, the lane bench and header latency checks
on their bad inputs, and the header latency from the FIFO pop and the proof
of the `lane_error` mutant, each with its bad input; then the flow through
routing, the ECO and the GDS, which fails on any router violation, and on the
routed layout the slack check (negative slack that `signoff/pending` does not
list fails it), the scan shift simulation, the skew and insertion check and
the threshold share check. Last, it proves the routed netlist equal to the
RTL and sees the same proof fail on a netlist with one gate changed. It took
about 36 minutes (on commit e24c0e2) on this machine. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis into `build/erinite/synth/` |
| `make place` | floorplan, power grid, scan swap and placement |
| `make eco` | clock trees, routing, fill, the ECO and the GDS |
| `make views` | the hand-off views above |
| `make signoff` | the whole flow, then the full sign-off in the background beside every project check, each into its own log under `build/erinite/signoff_checks/`, ending with one line per check and the verdict (`SIGNOFF_ARGS=--record` records the figures, `--release` applies the release bars) |
| `make equivalence` | the routed netlist proved equal to the RTL |
| `make handoff-sdc-check` | the final layout timed with each hand-off SDC and with the working constraints, which must agree within 1 ps per path group and endpoint |
| `make timing-summary` | worst slack, TNS and endpoints per mode, corner and path group |
| `make latency-fifo` | the header latency from the FIFO pop, measured in the RTL |
| `make lane-error-proof` | the surviving `lane_error` mutant proved equal in the lane |
| `make floorplan-picture`, `make layout-picture` | the pictures in `doc/` |
| `make bench` | every testbench run of `design.json` in the simulator |
| `make controller-sim` | the clock controller simulation |
| `make check` | the floorplan target check |
| `make early` | early sign-off on the placed layout |
| `make four-state`, `make scan-shift`, `make check-clock-tree`, `make check-vt`, `make check-slack`, `make lane-bench` | the project's own checks |

`build/` is a plain folder in a fresh checkout; every result rebuilds from
the committed files.
