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

The picture shows the final layout of run signoff_06 by unit: the two RAM
rows (tile banks in grey, statistics RAMs in tan), the standard cells
coloured by the unit they belong to, and the pins on the west, east and
south edges. `doc/layout.png` shows the routed wires.

## Status

Release 1.1 clamps out-of-range coder limits by a functional ECO on the
routed layout of release 1.0.x, and is described under *Release 1.1* below.
Its own sign-off configuration ended in **SIGNOFF PASS** with every figure of
the table below unchanged, apart from 40 more placed cells (runs
signoff_eco_01 and release_11, the release run of commit d923289, which
signed off both releases). The rest of this section is release 1.0.x.

The design is **signed off** from a clean checkout: `make signoff
SIGNOFF_ARGS=--record` on a fresh clone of commit d2c2e28, with `build/`
linked to an empty folder (run signoff_06), ended in **SIGNOFF PASS** in all
three modes, func, shift and capture, with 27 checks passed, and every one
of its 30 project checks passed beside it. Its figures are recorded in
`runs/signoff.csv`. Since release 1.0, shift mode times `scan_en` as data on
clk_scan, to all 29,957 scan-enable inputs, the 183 functional gate test
enables and both clk_scan gate enables, and the layout was closed again with
it (`runs/route_29_scan_en_timed.rst`, `runs/signoff_06.rst`). Since
release 1.0.1 the hand-off views hold one SDC per mode for both corners,
with a guard band on each port budget that counts from the file's one
reference register (`runs/handoff_sdc_01.rst`), and every stage and check is
redone only when the content of its inputs changes. The layout is that of
signoff_06. `signoff/pending` is empty.

| Target (the specification's) | Measured | Run, commit | State |
|---|---|---|---|
| Coded rate at least 8 Gpixel/s | 9.87 Gpixel/s at 7 lanes | signoff_06 bench, d2c2e28 | met |
| Header latency at most 10 core cycles after the FIFO, without contention | 9 cycles from the FIFO pop (`make latency-fifo`), 12 from the pins in the bench | signoff_06, d2c2e28 | met |
| clk_core 0.709 ns, setup at SS with OCV | WNS +19.4 ps, extracted | signoff_06, d2c2e28 | met (estimate, typical-only RAM view) |
| clk_in 1.0 ns, setup at SS with OCV | met; worst clk_in setup +258 ps in the flow's report after the ECO of route_30, the same layout | signoff_06, d2c2e28 | met |
| Hold at FF, 8 ps uncertainty | WNS +12.1 ps, extracted | signoff_06, d2c2e28 | met (estimate) |
| Pixel bus valid 400 ps after clk_in, held 40 ps; code outputs 280 ps, `code_ready` 320 ps | port budgets met in every mode and corner; `code_ready` setup +24.5 ps (flow's timer) | signoff_06, d2c2e28 | met |
| Test pins 50% of the shift period, `scan_en` included | met in shift; `scan_en` reaches the last scan flop 1,015 ps after the pin at SS, +3,572 ps setup, +50.0 ps hold at FF (`make scan-en-timing`) | signoff_06, d2c2e28 | met |
| Skew at most 60 ps, insertion at most 380 ps | clk_core 53.4 ps, 244.0 ps; clk_in 2.6 ps, 139.2 ps; shift 53.4 ps, 241.6 ps | signoff_06, `make check-clock-tree` | met |
| Clock slew at registers | 56.1 ps at TT, limit 60 ps | signoff_06 | met |
| SLVT at most 32% of cells | 9.7% of the final netlist | signoff_06, `make check-vt` | met |
| 2:1 outline, 62% utilization, frozen at RTL freeze | 317.52 x 158.76 um (50,409 um2, goal at most 50,410); 63.1% placed | signoff_06, `make check` | met |
| Pins: pixel bus west, code east, clk_core and test south, in the team's order | 267 signal pins at the offsets of `doc/pin_order.txt` | signoff_06, `make check` | met |
| Signal M1 to M7, supply M8 and M9 | routing check passes with top layers M7 and M9 | signoff_06 | met |
| Slew, capacitance, port buffers | 0 pins over; every port buffered | signoff_06 | met |
| Static IR drop at most 3% per rail, 2 mW per RAM | 1.83% on VDD and 1.84% on VSS | signoff_06 | met (estimate) |
| DRC, LVS | no marker beyond a stock block's (103 of 512 windows); no open or short | signoff_06 | met |
| Sign-off in func, shift and capture | SIGNOFF PASS | signoff_06, d2c2e28 | met |

Power on the workload is 439.7 mW at TT, 379.2 mW of it in the RAMs (an
estimate, since the RAM has no power view). Coverage is 99.4% of lines and
98.3% of branches, and the bench catches 28 of 30 drawn mutants and 20 of 20
in control logic. Of the two survivors, the chunk-queue flag that the merger
masks at the top is caught by the lane bench (`make lane-mutant-test`), and
the clamp bound in `lane_error` is not equivalent as a module with free
inputs but is proved equal in the lane (`make lane-error-proof`,
`runs/mutant_lane_error.rst`). Per mode, corner and path group the figures
are in `doc/timing.rst`, and the runs are in `runs/`.

### Open, and figures that are estimates

- Clock slew at TT is 56.1 ps against 52.2 ps in release 1.0 (limit 60 ps).
  With shift timed, the tree builder made another tree, and the level under
  the first buffer now comes out of 168 gates rather than 153.
- Every timing, power and IR figure that touches the RAMs rests on the
  macro's typical-only view and is an estimate.
- The final netlist has 114,873 placed cells, above the "about 110,000"
  at which sign-off is said to fit the machine (the synthesized netlist has
  95,111). The whole sign-off fitted at four cores in 54 minutes.
- The deck check reads 103 of the die's 512 windows, as sign-off draws them.
- The timing summary of `make timing-summary`, the guard bands of the
  hand-off SDC and its check use the flow's own extraction and timer, which read lower than sign-off's
  in places; the reasons are in `doc/timing.rst`.
- Every mode holds `test_mode` by case analysis, since it is static through
  a test, and func and capture hold `scan_en` at 0.
- Release 1.1: the list of changed registers comes from the equivalence
  checker's diagnosis of a search that ends without an answer, not from a
  proof. That the list was complete is shown by the proof of the ECO netlist
  against the patched RTL.
- Release 1.1: the goals on cells were set counting fillers, which sign-off
  does not count, so they are looser than the change needed (45 added
  against 220, 5 removed against 290).
- Release 1.1: the floorplan check reads the placed stage and is not run on
  the ECO layout. The unit benches and RTL proofs of modules that the patch
  leaves alone run once, on the frozen RTL, and the lane's ingress unit bench
  (`tb/unit/ingress_tiles_tb.sv`, patched for the new rule) has no make
  target in either release.
- Release 1.1: the `scan_out` guard band of the shift SDC is 11.1 ps, against
  7.9 and 8.0 ps in release 1.0.2, because the per-corner reference registers
  moved with a few hundredths of a ps of mean arrival.
- CI took 56 minutes on 0a0fbb6, against an aim of 30.

### RTL freeze and outline

The RTL is frozen at commit cbc875f. Its placed standard cells took
18,870 um2 with taps and scan, the 39 RAMs 10,955 um2, and 62% utilization
at 2:1 gave a core of 313.20 x 154.44 um and a die of 317.52 x 158.76 um
(run freeze_01). From then on the outline is a constant of the layout
settings, and the floorplan stage stops if the netlist no longer fits it
at 62% within 1.5 points. Any later RTL change needs a reason from a report,
a review or a failing test, written in its commit.

## Release 1.1

Release 1.1 changes one rule of the interface: a `CODER_LIMITS` field below
its range is stored as the lower bound (`LIMIT` 16, `RESET` 4) rather than
as 32, while a field above its range is still stored as 32. In-range values,
the reset values and the rule that a tile keeps the limits of its first beat
do not change (*Erinite-MRC interface*, section *Configuration registers*,
gives both releases).

The change was made as an ECO, as it would be once tape-out data exists. `rtl/`, `tb/`,
`model/`, `tests/cases/`, the constraints and the layout scripts stay those
of release 1.0.x, so make still rebuilds the released layout. The change is
held in three patches in `eco/` (RTL, model, bench), which `make eco-tree`
applies to a copy in `build/erinite_eco/tree/`. `make functional-eco` then
synthesizes that copy with the unchanged script, lists the registers whose
next state changed from the equivalence checker's diagnosis, copies their
fan-in cones into the released routed database with a buffer on each
existing net that they read, sweeps the gates left without loads, places
the new cells with every other cell locked, reroutes the changed nets and
fills (`flow/functional_eco.tcl`, `runs/eco_01_coder_limits.rst`). The stage
takes about seven minutes and is redone when its inputs' content changes.

| Item | Release 1.1 (run) |
|---|---|
| Registers with new next-state logic | `coder_limit[4]`, `coder_limit[5]`, `coder_reset[2]`, `coder_reset[5]` of `u_config_registers` |
| Cells added, removed, moved | 45 (25 cone cells, 20 isolation buffers), 5 swept gates, 0 (eco_02) |
| Nets rerouted | 98, of which 78 changed pins (eco_02); 0 router violations |
| Frozen check and its goals | pass; goals set before the first ECO run: added 220, removed 290, moved 0, nets 250 (signoff_eco_01) |
| ECO netlist against the patched RTL | equivalent (30 s, and sign-off's equiv) |
| Setup at SS, hold at FF | +19.4 ps, +12.1 ps in every mode, as release 1.0.x (signoff_eco_01) |
| Skew and insertion, clock slew, SLVT, IR drop | as release 1.0.x: clk_core 53.4 and 244.0 ps, 56.1 ps, 9.7%, 1.84% (signoff_eco_01) |
| Pins, pin order, outline, clock trees, scan chains | unchanged (frozen check; scan shift simulation on the ECO netlist) |
| Patched bench | 12 of 12 runs pass on the patched RTL and on the ECO netlist (sign-off's gatesim, release_11); on the frozen RTL `coder_limits`, `reset_in`, `reset_core`, `config_midstream` and `random_ready` fail (`make eco-bench-frozen-rtl`) |

![Release 1.1 ECO](doc/eco_1_1.png)

The picture (`make eco-picture`, from the layout of eco_02) shows the new
cone cells in red, the isolation buffers in orange, the swept gates' former
places as black outlines and the new wires by layer. The first ECO run
missed clk_core setup by 6.7 ps, because the cones loaded
the reset synchronizer's output, and the isolation buffers closed it
(`runs/eco_01_coder_limits.rst`). `signoff/erinite_eco.toml` reads the
patched copy, its synthesis and the ECO layout, includes the same locked
limits and keeps ports, pins, pin order, outline, clock tree and placement
against the released DEF, excepting only the five swept gates. `make
signoff` rebuilds the released layout, applies the ECO and runs both
configurations one after the other, each beside the project checks on its
layout. The hand-off views of release 1.1 come from `make views
LAYOUT_DIR=build/erinite_eco`, and the integration notes say which of them
differ from release 1.0.x.

CI applies the patches and runs `signoff run signoff/erinite_eco.toml --only
lock,design,bench`, the patched bench on the frozen RTL and the patched
model's self-test. The last landed CI took 56 minutes, near twice its aim of
30, so the ECO stage and its equivalence, about eight minutes more, run only
in `make signoff`. A rehearsal of CI on a clean clone of d923289, with
`HOME` and the environment emptied, passed in 30 minutes on this machine.

Release 1.1 is commit d923289. Run release_11, `make signoff
SIGNOFF_ARGS=--release` on a fresh clone of that commit with `build/` linked
to an empty folder, rebuilt the released layout byte for byte, applied the
ECO (final DEF equal to that of eco_02) and ended in **SIGNOFF PASS** under
the release bars on both configurations, `erinite` (28 checks, all 33
project checks) and `erinite_eco` (29 checks, frozen check and goals
included, all 21 project checks of the ECO layout), each record check
finding its 19 figures within the limit, in 122 minutes
(`runs/release_11.rst`). Commits after d923289 add the ECO picture and its
script, the run records and the README, none of which the release run
builds from.

Release 1.0.x is rebuilt by the same commit: `make eco` builds its layout,
`make signoff` signs it off under `signoff/erinite.toml`, and commit 120cf17
is release 1.0.2 as released.

## Release 1.0.2

Release 1.0.2 is commit 120cf17. Run release_102, `make signoff
SIGNOFF_ARGS=--release` on a fresh clone of that commit with `build/` linked
to an empty folder, rebuilt the layout of release 1.0.1 byte for byte,
passed all 33 project checks and ended in **SIGNOFF PASS** under the release
bars, its record check finding all 19 figures of `runs/signoff.csv` within
the limit, and none of them moved (`runs/release_102.rst`). Commits after
120cf17 change only the README and `runs/`.

Since release 1.0.1 (RTL, constraints and layout unchanged):

- The hand-off views hold one SDC per mode, `sdc/func.sdc`, `sdc/shift.sdc`
  and `sdc/capture.sdc`, read at both corners. Each names one standard-cell
  flop per clock as reference, and each port budget that counts from it
  carries a guard band from the excess slack measured on the final layout
  (7.9 ps setup and 8.0 ps hold on `scan_out` in shift, none elsewhere), so
  that no endpoint reads more slack than at sign-off and every endpoint
  meets (`make handoff-sdc-check`, `runs/handoff_sdc_01.rst`). The six files
  per mode and corner stay as an extra view in `sdc_per_corner/`.
- Every layout stage, view and check is redone when the content of its
  inputs changes, and only then. The fill stage writes `fill/`, and `final/`
  takes the ECO's result by content, so it always holds the layout after the
  ECO.

## Release 1.0.1

Release 1.0.1 is commit ec55fb1. Run release_101, `make signoff
SIGNOFF_ARGS=--release` on a fresh clone of that commit with `build/` linked
to an empty folder, rebuilt the layout of signoff_06 byte for byte, passed
all 30 project checks and ended in **SIGNOFF PASS** under the release bars,
its record check finding all 19 figures of `runs/signoff.csv` within the
limit (`runs/release_101.rst`). Its `scan_en` check shows `scan_en` timed in
shift at all 29,957 scan-enable inputs and at both clk_scan gates. The
hand-off views of that release are one SDC per mode and corner with the rest
of the views. Release 1.0.1 stays buildable: check out ec55fb1 and run the
same command there.

Since release 1.0 (RTL, outline and pin order unchanged):

- Shift mode times `scan_en` as data on clk_scan at half the shift period,
  with a multicycle on its feed-through to `scan_out` after the tester's
  strobe order and a crossing bound into the controllers' synchronizers.
  The scan shift and controller simulations assert the reasons and are seen
  failing on bad inputs, and `make scan-en-timing` measures the tree and
  fails on three damaged cases.
- The clock tree came out different and the ECO repairs hold to 10 ps:
  setup +19.4 ps (was +17.1), hold +12.1 ps (was +8.8), clk_core skew
  53.4 ps (was 54.6), clock slew at TT 56.1 ps (was 52.2).
- The hand-off SDC stays one file per mode and corner. One file per mode
  for both corners was built and misses by up to 15.1 ps, which is listed
  in `signoff/pending`.

## Release 1.0

Release 1.0 is commit 449cac9 and stays as it is. Run release_10, `make
signoff SIGNOFF_ARGS=--release` on a fresh clone of that commit with
`build/` linked to an empty folder, rebuilt the layout of signoff_05 byte
for byte, passed all 26 project checks and ended in **SIGNOFF PASS** under
the release bars, its record check finding all 18 figures of
`runs/signoff.csv` within the limit (`runs/release_10.rst`). To rebuild it,
check out 449cac9 and run the same command there. That commit's
`runs/signoff.csv` holds its figures, and its constraints still hold
`scan_en` by case analysis in every mode.

## Hand-off views

`make views` writes them into `build/erinite/views/` from the final layout,
and `make views LAYOUT_DIR=build/erinite_eco` those of release 1.1 into
`build/erinite_eco/views/`.
*Erinite-MRC integration notes* (`doc/integration.rst`) describe each one.

| View | File |
|---|---|
| GDS, RAMs left as empty cells for you to merge | `erinite.gds` |
| Netlist and scan chain order | `erinite.v`, `scan_chains.txt` |
| LEF abstract | `erinite.lef` |
| Liberty of func mode at SS and at FF, each written with only its corner loaded | `erinite_slow.lib`, `erinite_fast.lib` |
| SPEF, one nominal RC model that serves both corners | `erinite.spef` |
| One self-contained SDC per mode for both corners, with one reference register per clock and a guard band on each port budget that counts from it | `sdc/func.sdc`, `sdc/shift.sdc`, `sdc/capture.sdc` |
| The same constraints as one file per mode and corner, each with the working reference register of its corner (an extra view) | `sdc_per_corner/func_slow.sdc` and five more |
| Pin order (name, edge, layer, offset, index), equal to `doc/pin_order.txt` | `pin_order.txt` |
| Timing summaries per mode, corner and path group | `doc/timing.rst` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog RTL, one module per file |
| `eco/` | the release 1.1 change as patches against the frozen RTL, model and bench |
| `tb/` | the top-level testbench, the controller, four-state and scan shift simulations, the header latency monitor, unit benches and cell models |
| `model/` | the bit-exact reference model |
| `tests/cases/` | vectors written by the model's generator, hand-written wrappers, and bad inputs for the project's checks |
| `constraints/` | the working SDC of each mode (`func.sdc`, `shift.sdc`, `capture.sdc`) and their shared parts |
| `flow/` | one Tcl script per layout stage, the hand-off view and timing summary scripts, and their make rules |
| `scripts/` | the project's own target checks |
| `signoff/` | the sign-off configurations of release 1.0.x and 1.1, their shared settings, the locked limits and the pending list |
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
two bad-input tests, the model self-test, the controller simulation and its
run on a controller whose scan gate ignores `scan_en`, the four-state
simulation, the lane unit bench, the lane bench and header latency checks
on their bad inputs, and the header latency from the FIFO pop and the proof
of the `lane_error` mutant, each with its bad input; then the flow through
routing, the ECO and the GDS, which fails on any router violation, and on the
routed layout the slack check (negative slack that `signoff/pending` does not
list fails it), the scan shift simulation and its run with a strobe out of
the tester's order, the `scan_en` timing check and its three damaged cases,
the skew and insertion check and the threshold share check. Last, it proves
the routed netlist equal to the RTL and sees the same proof fail on a
netlist with one gate changed. Since release 1.1 it also builds the patched
copy and runs `signoff run signoff/erinite_eco.toml --only lock,design,bench`,
the patched bench on the frozen RTL and the patched model's self-test. It
took about 25 minutes (on commit facd5fc) on this machine, 56 minutes in
the CI of 0a0fbb6 and 30 minutes in a rehearsal on d923289. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis into `build/erinite/synth/` |
| `make place` | floorplan, power grid, scan swap and placement |
| `make eco` (or `make final`) | clock trees, routing, fill, the ECO and the GDS; `make fill` stops before the ECO |
| `make views` | the hand-off views above; with `LAYOUT_DIR=build/erinite_eco` those of release 1.1 |
| `make functional-eco` | the release 1.1 ECO on the released layout into `build/erinite_eco/final/` (also `make eco-tree`, `eco-synth`, `eco-changed`) |
| `make eco-bench-frozen-rtl` | the patched bench on the frozen RTL, which passes only when the runs of the change fail |
| `make signoff` | the whole flow and the release 1.1 ECO, then for each layout in turn the full sign-off in the background beside every project check, each into its own log under `build/erinite/signoff_checks/` and `build/erinite_eco/signoff_checks/`, ending with one line per check and the verdicts (`SIGNOFF_ARGS=--record` records the figures, `--release` applies the release bars) |
| `make equivalence` | the routed netlist proved equal to the RTL |
| `make handoff-sdc-check` | the final layout timed at SS and FF with the hand-off SDC of each mode and with the working constraints; no endpoint may read more than 1 ps more slack with the hand-off file, and every endpoint must be met |
| `make handoff-sdc-per-corner-check` | the extra view per mode and corner, which must agree with the working constraints within 1 ps at every endpoint of its corner |
| `make scan-en-timing` | `scan_en` timed in shift at SS and FF to every scan-enable input and gate enable, its slew and the margin of the controllers' 16-cycle wait |
| `make timing-summary` | worst slack, TNS and endpoints per mode, corner and path group |
| `make latency-fifo` | the header latency from the FIFO pop, measured in the RTL |
| `make lane-error-proof` | the surviving `lane_error` mutant proved equal in the lane |
| `make floorplan-picture`, `make layout-picture`, `make eco-picture` | the pictures in `doc/` |
| `make bench` | every testbench run of `design.json` in the simulator |
| `make controller-sim` | the clock controller simulation |
| `make check` | the floorplan target check |
| `make early` | early sign-off on the placed layout |
| `make four-state`, `make scan-shift`, `make check-clock-tree`, `make check-vt`, `make check-slack`, `make lane-bench` | the project's own checks |

`build/` is a plain folder in a fresh checkout; every result rebuilds from
the committed files. Each layout stage, hand-off view and project check is
redone when the content of what it reads changes, and only then. A stage
hashes the database of the stage before it, its scripts, the constraints,
the kit and its thread count into a stamp in its folder, and a check keeps
the hash of its inputs and command line with the log of its last pass under
`build/erinite/checks/cached/`. Touching files, or a fresh checkout beside
a reused `build/`, therefore rebuilds nothing. The fill stage writes
`fill/`, the ECO reads it and writes `eco/`, and `final/` takes a file of
`eco/` only when its content differs, so `final/` always holds the layout
after the ECO.
