# Erinite-MRC

Erinite-MRC is the mosaic reorderer and tile compressor of one 61-beamlet
detector group of a multi-beam inspection image computer. It takes eight
interleaved pixels per `clk_in` cycle on its west edge, sorts every
beamlet's pixels into 16x16 tiles in 32 tile banks, codes each full tile
losslessly in seven compressor lanes (median-edge prediction, 256 contexts
with bias correction, length-limited Golomb-Rice codes) and sends it east as
a header beat and 128-bit code chunks. It is one flat block in ASAP7 with a
1.41 GHz core clock, about 97,000 synthesized cells (118,986 placed cells
in releases 1.2 and 1.3, after scan, spare cells, the clock trees and
repair) and 39 RAMs, on a die of 317.52 x 158.76 um that is frozen since RTL
freeze.

<img src="doc/floorplan.png" alt="Floorplan by unit" width="640">

The final layout of release 1.2 (run signoff_07) by unit, with tile banks
in grey, statistics RAMs in tan, the 132 spare-cell clusters as squares
(clk_core) and diamonds (clk_in), and the pins on three edges.
[doc/layout.png](doc/layout.png) shows the routed wires, and
[doc/eco_1_3.png](doc/eco_1_3.png) the metal-only ECO of release 1.3 on
them.

| Target (the specification's, and release 1.2's margins) | Measured (run signoff_08, the release 1.3 ECO layout) | State |
|---|---|---|
| Coded rate at least 8 Gpixel/s | 9.87 Gpixel/s at 7 lanes | met |
| Header at most 10 core cycles after the FIFO, without contention | 9 from the FIFO pop (`make latency-fifo`), 12 from the pins | met |
| clk_core 0.709 ns, setup at SS with OCV, at least +16 ps from release 1.2 | WNS +23.7 ps, extracted, every mode (+26.6 ps in release 1.2) | met (estimate, typical-only RAM view) |
| clk_in 1.0 ns, setup at SS with OCV | +215.9 ps in the flow's timer (eco_13_05, the same layout) | met |
| Hold at FF, 8 ps uncertainty, at least +10 ps from release 1.2 | WNS +11.7 ps, extracted, every mode | met (estimate) |
| Pixel bus valid 400 ps after clk_in, held 40 ps; code outputs 280 ps, `code_ready` 320 ps | every mode and corner, `code_ready` setup +23.7 ps | met |
| Test pins 50% of the shift period, `scan_en` included | `scan_en` setup +3,625 ps at SS, hold +36.7 ps at FF (`make scan-en-timing`) | met |
| Skew at most 60 ps, insertion at most 380 ps, spare flops among the sinks | clk_core 46.4 and 235.7 ps, clk_in 5.6 and 141.8 ps, shift 46.3 and 233.3 ps (`make check-clock-tree`) | met |
| Clock slew at registers, at most 60 ps (58 ps in release 1.2) | 33.2 ps at TT | met |
| SLVT at most 32% of cells | 12.3% (`make check-vt`) | met |
| 2:1 outline, 62% utilization, frozen at RTL freeze | 50,409 um2 (goal 50,410), 61.6% placed, 63.1% final without spares, 63.7% with (`make check`) | met |
| Spare cells, 1% to 2% of the standard cells | 132 clusters of 26 cells, 329.1 um2, 1.66%, every point within 17.5 um of a cluster; 41 used by release 1.3 in 8 clusters (`make check-floorplan-eco`) | met |
| Release 1.3 as a metal-only ECO: no cell added, removed, moved or resized, no clock net, base layers kept | 0, 0, 0, 0; frozen check 0 changes in 7 items; 99 nets rerouted, at most 150 | met |
| Pixel bus west, code east, clk_core and test south, in order | 267 pins as in [doc/pin_order.txt](doc/pin_order.txt) | met |
| Signal on M1 to M7, supply on M8 and M9 | routing check passes, top layers M7 and M9 | met |
| Slew, capacitance, port buffers | worst slew 0.273 ns at SS, every port buffered | met |
| Static IR drop at most 3% per rail, 2 mW per RAM | 1.83% on VDD, 1.84% on VSS | met (estimate) |
| DRC, LVS | no marker beyond a stock block's (103 of 512 windows), no open or short | met |
| Sign-off in func, shift and capture | SIGNOFF PASS | met |

## Status

Release 1.3 (commit 145800b, run release_13) is signed off: **SIGNOFF
PASS** under the release bars on a fresh clone for both configurations,
release 1.2 and the release 1.3 ECO layout, with all 37 and all 25 project
checks passed. Release 1.3 holds a
`SCAN_PITCH` write until the next frame start. It is made as a metal-only
ECO on the routed layout of release 1.2 with 41 of its spare cells, as
patches in `eco/` and the stage `make metal-eco`, while the sources and
stages of release 1.2 are unchanged and rebuild its layout byte for byte.
The figures above come from run signoff_08 (commit c0b4677), whose layout
the release run rebuilt byte for byte, and
[runs/signoff_08.rst](runs/signoff_08.rst) compares them with release 1.2.
Later commits add the ECO wiring check and change only docs and records.
Every margin of release 1.2 holds. The eight pending flops are not scanned,
so scan reaches 29,957 of 30,001 functional flops (99.85%). Power on the
workload is 440.5 mW at TT (an estimate), coverage is 99.4% of lines and
98.3% of branches, and the bench catches 28 of 30 drawn mutants.
`signoff/pending` is empty.

Open, or resting on estimates:

- Every figure that touches the RAMs rests on their typical-only view.
- 118,986 placed cells, above the "about 110,000" at which sign-off is said
  to fit the machine. It fitted at four cores in about an hour.
- The deck check reads 103 of the die's 512 windows.
- The timing summary and the hand-off SDC's guard bands use the flow's own
  timer, which reads lower than sign-off's in places.
- The equivalence checker ends undecided on two bad copies (the first AND2
  turned into an OR2, and two ECO data nets swapped), which the check
  counts as failures, and proves a third different
  ([tests/cases/checks/README.rst](tests/cases/checks/README.rst)).
- The bench misses swaps of pitch data bits 4 to 7 with their neighbours,
  which the proofs cover.
- The ECO's router moved 4 signal nets beside the changed ones and wrote one
  clock net again with the same geometry (`make check-eco-wiring`).
- The open points of earlier releases are in the release notes.

## Building and testing

You need the tools listed in [tools/README.rst](tools/README.rst), the ASAP7
platform of the OpenROAD flow scripts in `$FLOW_HOME`, OpenROAD, KLayout,
Verilator and the `signoff` command, which is the project's sign-off. Only
**SIGNOFF PASS** counts as signed off.

The test command, which needs no earlier build, is

    make ci

It runs three groups side by side, each logged in `build/ci/`: sign-off's
lock, design, bench, coverage and mutants checks on both configurations;
the layout flow to the GDS, failing on any router violation, then early
sign-off, the floorplan and spare checks, the routed-layout checks and the
netlist proofs, and in a third lane the release 1.3 ECO layout with its
floorplan, spare and equivalence checks and sign-off's frozen check; and
the RTL-level checks, unit benches, the patched bench on the frozen RTL and
the synthesis of the patched copy. Every check that has bad inputs is also
seen failing on them. CI runs it through `.ci/run`. On a clean clone of
commit 83290ba, with the environment and `HOME` emptied and nothing else
running, it passed in 26 min 35 s, nearly all of it in the layout group, so
building the ECO layout kept CI within its time of release 1.2 (28 min).

`make signoff` builds the whole flow and the ECO, then runs the full
sign-off of release 1.2 beside its 37 project checks and that of release
1.3 beside its 25, each logged under `build/erinite/signoff_checks/` and
`build/erinite_eco/signoff_checks/`, and ends with one line per check and
the verdict of each. `SIGNOFF_ARGS=--record` records the figures in
`runs/signoff.csv`, and `SIGNOFF_ARGS=--release` applies the release bars.
It takes about two hours. To rebuild a release, check out its commit from
the table below, link `build/` to an empty folder and run `make signoff
SIGNOFF_ARGS=--release` there. Commit d923289 rebuilds releases 1.1 and
1.0.x.

Every result rebuilds from the committed files, and a stage, view or check
is redone only when the content of its inputs changes. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make place`, `make spares` | synthesis, the layout through placement, the spare cells |
| `make eco` | clock trees, routing, fill, the repair ECO and the GDS |
| `make metal-eco` | the release 1.3 metal-only ECO on the release 1.2 layout, in `build/erinite_eco` |
| `make views` | the hand-off views and the spare-cell list, described in the integration notes |
| `make timing-summary` | worst slack, TNS and endpoints per mode, corner and path group |
| `make floorplan-picture`, `make layout-picture` | the pictures in `doc/` |

| Folder | Contents |
|---|---|
| `rtl/`, `constraints/`, `tb/`, `model/`, `tests/` | RTL, working SDC per mode, testbenches, reference model, vectors and bad inputs |
| `flow/`, `scripts/`, `signoff/` | layout stages and make rules, the project's own checks, the sign-off configurations and pending list |
| `eco/` | the release 1.3 change as patches to the RTL, interface, model and bench |
| `doc/` | [specification](doc/specification.rst), [interface](doc/interface.rst), [design review](doc/design_review.rst), [integration notes](doc/integration.rst), [timing](doc/timing.rst), [release notes](doc/release_notes.rst) |
| `runs/` | the [run table](runs/runs.csv) and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Releases

The [release notes](doc/release_notes.rst) describe each release.

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.3 | 145800b | release_13 | `SCAN_PITCH` held until the next frame start, as a metal-only ECO with 41 spare cells of 1.2 |
| 1.2 | c5cb1ce | release_12 | Base revision: the 1.1 clamp in the sources, 132 spare-cell clusters, split clock leaves, setup repaired to 20 ps |
| 1.1 | d923289 | release_11 | `CODER_LIMITS` fields below their range stored as the lower bound, by a functional ECO on the layout of 1.0.x |
| 1.0.2 | 120cf17 | release_102 | One hand-off SDC per mode for both corners, with guard bands, and rebuilds by content |
| 1.0.1 | ec55fb1 | release_101 | `scan_en` timed in shift, with a new clock tree and hold repaired to 10 ps |
| 1.0 | 449cac9 | release_10 | First release, the layout of run signoff_05 |
