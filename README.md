# Erinite-MRC

Erinite-MRC is the mosaic reorderer and tile compressor of one 61-beamlet
detector group of a multi-beam inspection image computer. It takes eight
interleaved pixels per `clk_in` cycle on its west edge, sorts every
beamlet's pixels into 16x16 tiles in 32 tile banks, codes each full tile
losslessly in seven compressor lanes (median-edge prediction, 256 contexts
with bias correction, length-limited Golomb-Rice codes) and sends it east as
a header beat and 128-bit code chunks. It is one flat block in ASAP7 with a
1.41 GHz core clock, about 95,000 synthesized cells (118,076 placed cells in
release 1.4, after scan, spare cells, the clock trees and repair) and 39
RAMs, on a die of 317.52 x 158.76 um that is frozen since RTL freeze.

<img src="doc/floorplan.png" alt="Floorplan by unit" width="640">

The final layout of release 1.4 (run signoff_09) by unit, with tile banks
in grey, statistics RAMs in tan, the 132 spare-cell clusters as squares
(clk_core) and diamonds (clk_in), and the pins on three edges.
[doc/layout.png](doc/layout.png) shows the routed wires, and
[doc/eco_1_3.png](doc/eco_1_3.png) the metal-only ECO of release 1.3 on the
layout of release 1.2.

| Target (the specification's, and release 1.2's margins) | Measured (run signoff_09, the release 1.4 layout) | State |
|---|---|---|
| Coded rate at least 8 Gpixel/s | 9.87 Gpixel/s at 7 lanes | met |
| No tile lost at the usual rate with `code_ready` at 1, frames back to back | all 183, 549 and 244 tiles of frames of one, three and two rounds (run back_to_back) | met |
| Header at most 10 core cycles after the FIFO, without contention | 9 from the FIFO pop (`make latency-fifo`), 12 from the pins | met |
| clk_core 0.709 ns, setup at SS with OCV, at least +16 ps from release 1.2 | WNS +18.0 ps, extracted, every mode, on the `code_ready` budget (+26.6 ps in release 1.2) | met (estimate, typical-only RAM view) |
| clk_in 1.0 ns, setup at SS with OCV | +243.5 ps in the flow's timer (route_41, the same layout) | met |
| Hold at FF, 8 ps uncertainty, at least +10 ps from release 1.2 | WNS +12.3 ps, extracted, every mode | met (estimate) |
| Pixel bus valid 400 ps after clk_in, held 40 ps; code outputs 280 ps, `code_ready` 320 ps | every mode and corner, `code_ready` setup +18.0 ps | met |
| Test pins 50% of the shift period, `scan_en` included | `scan_en` setup +3,580 ps at SS, hold +53.8 ps at FF (`make scan-en-timing`) | met |
| Skew at most 60 ps, insertion at most 380 ps, spare flops among the sinks | clk_core 54.0 and 241.1 ps, clk_in 17.5 and 141.8 ps, shift 54.0 and 238.8 ps (`make check-clock-tree`) | met |
| Clock slew at registers, at most 60 ps (58 ps in release 1.2) | 27.4 ps at TT | met |
| SLVT at most 32% of cells | 10.5% (`make check-vt`) | met |
| 2:1 outline, 62% utilization, frozen at RTL freeze | 50,409 um2 (goal 50,410), 61.8% placed, 63.0% final without spares, 63.7% with (`make check`) | met |
| Spare cells, 1% to 2% of the standard cells | 132 clusters of 26 cells, 329.1 um2, 1.67%, every point within 17.5 um of a cluster (`make check`) | met |
| No asynchronously asserted reset at the D input of a flop that it does not clear | rst_core_n reaches 4,447 held inputs and rst_in_n 6, none other (`make check-reset-reach`) | met |
| Pixel bus west, code east, clk_core and test south, in order | 267 pins as in [doc/pin_order.txt](doc/pin_order.txt) | met |
| Signal on M1 to M7, supply on M8 and M9 | routing check passes, top layers M7 and M9 | met |
| Slew, capacitance, port buffers | electrical check passes at every corner, every port buffered | met |
| Static IR drop at most 3% per rail, 2 mW per RAM | 1.84% | met (estimate) |
| DRC, LVS | no marker beyond a stock block's, no open or short | met |
| Sign-off in func, shift and capture | SIGNOFF PASS | met |

## Status

Release 1.4 (commit 519f375, run release_14) is signed off: **SIGNOFF
PASS** under the release bars on a clone of that commit built from an empty
folder, with all 41 project checks passed, two of them with misses that
`signoff/pending` lists (see below). Later commits add a bench case and
change only docs and records.

Release 1.4 mends two faults of release 1.3 in the RTL and is a new layout
from the sources, which now hold the release 1.3 rule for `SCAN_PITCH` too.
A frame start keeps each group's ping/pong alternation, so frames sent back
to back at the full rate lose no tile (before, the first tile of every
beamlet after a frame of one round was dropped), and a reset of one domain
reaches the ingress FIFO's pointers and words only through flops of their
own clock, so no pointer bit can take a reset on another edge than the
rest. The figures above come from run signoff_09 (commit 12941e8, records in
commit cd274eb), and [runs/signoff_09.rst](runs/signoff_09.rst) compares
them with release 1.2. Power on the workload is 441.2 mW at TT (an
estimate), coverage is 99.4% of lines and 98.3% of branches, and the bench
catches 27 of 30 drawn mutants there (28 of 30 from commit be5e64b).

Open, or resting on estimates:

- `signoff/pending` lists three copies of two project checks' bad cases
  that miss the verdict they expect on the new layout, each still run and
  printed: the equivalence proof ends undecided on a copy whose change
  (an AND2 before `pixel_valid`) it should find not equivalent, and the
  hand-off SDC check does not see the `scan_en` band removed on its own,
  since the `scan_out` band covers the same path
  ([runs/signoff_09.rst](runs/signoff_09.rst)).
- The release commit's bench let one drawn mutant of the new FIFO clear
  survive (survivor 15 of signoff_09). Commit be5e64b adds a case to run
  reset_core that catches it, which sign-off's function checks on that
  commit confirmed (28 of 30), after the release run.
- Every figure that touches the RAMs rests on their typical-only view.
- The `rst_core_n` synchronizer into clk_in stands near the south pins, so
  the clk_in tree reaches x = 100 um and 25 spare clusters sit on clk_in
  (6 in release 1.2); clk_in skew is 17.5 ps and clk_core skew 54.0 ps of
  the 60 allowed.
- 118,076 placed cells, above the "about 110,000" at which sign-off is said
  to fit the machine. It fitted at four cores in about an hour.
- The deck check reads 103 of the die's 512 windows.
- The timing summary and the hand-off SDC's guard bands use the flow's own
  timer, which reads lower than sign-off's in places.
- The interface's window for beats against a fall of `rst_in_n` rests on
  the minimum reset width and the FIFO's timing, tested at its edges by the
  bench, not by a proof.
- The open points of earlier releases are in the release notes.

## Building and testing

You need the tools listed in [tools/README.rst](tools/README.rst), the ASAP7
platform of the OpenROAD flow scripts in `$FLOW_HOME`, OpenROAD, KLayout,
Verilator, Yosys (for `make check-reset-reach`) and the `signoff` command,
which is the project's sign-off. Only **SIGNOFF PASS** counts as signed off.

The test command, which needs no earlier build, is

    make ci

It runs three groups side by side, each logged in `build/ci/`: sign-off's
lock, design, bench, coverage and mutants checks; the layout flow to the
GDS, failing on any router violation, then early sign-off, the floorplan
and spare checks, the routed-layout checks and the netlist proofs in two
lanes; and the RTL-level checks, among them the reset reach check and the
unit benches. Every check that has bad inputs is also seen failing on them,
and a case that misses its verdict fails unless `signoff/pending` lists it.
CI runs it through `.ci/run`. On a clean clone of
commit 519f375, with the environment and `HOME` emptied, it passed in
50 min 3 s beside the release run and another sign-off run; it took 26 to
28 minutes alone in earlier releases. On a clean clone of commit 445d312
with nothing else running it passed in 35 min 28 s, over the 30 minutes
aimed at: the route stage now takes two marker rounds, and the equivalence
cases take about 18 minutes after the flow.

`make signoff` builds the whole flow, then runs the full sign-off beside
the 41 project checks, each logged under `build/erinite/signoff_checks/`,
and ends with one line per check and the verdict. `SIGNOFF_ARGS=--record`
records the figures in `runs/signoff.csv`, and `SIGNOFF_ARGS=--release`
applies the release bars. It takes about two hours from a clean checkout.
To rebuild a release, check out its commit from the table below, link
`build/` to an empty folder and run `make signoff SIGNOFF_ARGS=--release`
there. Commit 8caa69d rebuilds releases 1.2 and 1.3 (the metal-only ECO
with `eco/`, `flow/metal_eco.mk`, `flow/spare_checks.mk` and
`signoff/erinite_eco.toml`, which stay in the tree but are no longer
built), and commit d923289 releases 1.1 and 1.0.x.

Every result rebuilds from the committed files, and a stage, view or check
is redone only when the content of its inputs changes. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make place`, `make spares` | synthesis, the layout through placement, the spare cells |
| `make eco` | clock trees, routing, fill, the repair ECO and the GDS |
| `make views` | the hand-off views and the spare-cell list, described in the integration notes |
| `make timing-summary` | worst slack, TNS and endpoints per mode, corner and path group |
| `make floorplan-picture`, `make layout-picture` | the pictures in `doc/` |

| Folder | Contents |
|---|---|
| `rtl/`, `constraints/`, `tb/`, `model/`, `tests/` | RTL, working SDC per mode, testbenches, reference model, vectors and bad inputs |
| `flow/`, `scripts/`, `signoff/` | layout stages and make rules, the project's own checks, the sign-off configurations and pending list |
| `eco/` | the release 1.3 change as patches to the release 1.2 sources, used at commit 8caa69d |
| `doc/` | [specification](doc/specification.rst), [interface](doc/interface.rst), [design review](doc/design_review.rst), [integration notes](doc/integration.rst), [timing](doc/timing.rst), [release notes](doc/release_notes.rst) |
| `runs/` | the [run table](runs/runs.csv) and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Releases

The [release notes](doc/release_notes.rst) describe each release.

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.4 | 519f375 | release_14 | Frame starts keep each group's ping/pong alternation, resets reach the FIFO pointers only through flops, a new layout from the sources |
| 1.3 | 145800b | release_13 | `SCAN_PITCH` held until the next frame start, as a metal-only ECO with 41 spare cells of 1.2 |
| 1.2 | c5cb1ce | release_12 | Base revision: the 1.1 clamp in the sources, 132 spare-cell clusters, split clock leaves, setup repaired to 20 ps |
| 1.1 | d923289 | release_11 | `CODER_LIMITS` fields below their range stored as the lower bound, by a functional ECO on the layout of 1.0.x |
| 1.0.2 | 120cf17 | release_102 | One hand-off SDC per mode for both corners, with guard bands, and rebuilds by content |
| 1.0.1 | ec55fb1 | release_101 | `scan_en` timed in shift, with a new clock tree and hold repaired to 10 ps |
| 1.0 | 449cac9 | release_10 | First release, the layout of run signoff_05 |
