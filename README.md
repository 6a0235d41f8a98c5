# Erinite-MRC

Erinite-MRC is the mosaic reorderer and tile compressor of one 61-beamlet
detector group of a multi-beam inspection image computer. It takes eight
interleaved pixels per `clk_in` cycle on its west edge, sorts every
beamlet's pixels into 16x16 tiles in 32 tile banks, codes each full tile
losslessly in seven compressor lanes (median-edge prediction, 256 contexts
with bias correction, length-limited Golomb-Rice codes) and sends it east as
a header beat and 128-bit code chunks. It is one flat block in ASAP7 with a
1.41 GHz core clock, about 97,000 synthesized cells (118,986 placed cells
in release 1.2, after scan, spare cells, the clock trees and repair) and
39 RAMs, on a die of 317.52 x 158.76 um that is frozen since RTL freeze.

<img src="doc/floorplan.png" alt="Floorplan by unit" width="640">

The final layout of release 1.2 (run signoff_07) by unit, with tile banks
in grey, statistics RAMs in tan, the 132 spare-cell clusters as squares
(clk_core) and diamonds (clk_in), and the pins on three edges.
[doc/layout.png](doc/layout.png) shows the routed wires.

| Target (the specification's, and release 1.2's margins) | Measured (run signoff_07) | State |
|---|---|---|
| Coded rate at least 8 Gpixel/s | 9.87 Gpixel/s at 7 lanes | met |
| Header at most 10 core cycles after the FIFO, without contention | 9 from the FIFO pop (`make latency-fifo`), 12 from the pins | met |
| clk_core 0.709 ns, setup at SS with OCV, at least +16 ps in release 1.2 | WNS +26.6 ps, extracted, every mode | met (estimate, typical-only RAM view) |
| clk_in 1.0 ns, setup at SS with OCV | +215.9 ps in the flow's timer (route_37, the same layout) | met |
| Hold at FF, 8 ps uncertainty, at least +10 ps in release 1.2 | WNS +11.7 ps, extracted, every mode | met (estimate) |
| Pixel bus valid 400 ps after clk_in, held 40 ps; code outputs 280 ps, `code_ready` 320 ps | every mode and corner, `code_ready` setup +17.0 ps (flow's timer) | met |
| Test pins 50% of the shift period, `scan_en` included | `scan_en` setup +3,628 ps at SS, hold +36.9 ps at FF (`make scan-en-timing`) | met |
| Skew at most 60 ps, insertion at most 380 ps, spare flops among the sinks | clk_core 46.4 and 235.7 ps, clk_in 5.6 and 141.8 ps, shift 46.3 and 233.3 ps (`make check-clock-tree`) | met |
| Clock slew at registers, at most 60 ps (58 ps in release 1.2) | 33.2 ps at TT | met |
| SLVT at most 32% of cells | 12.3% (`make check-vt`) | met |
| 2:1 outline, 62% utilization, frozen at RTL freeze | 50,409 um2 (goal 50,410), 61.6% placed, 63.1% final without spares, 63.7% with (`make check`) | met |
| Spare cells, 1% to 2% of the standard cells | 132 clusters of 26 cells, 329.1 um2, 1.66%, every point within 17.5 um of a cluster (`make check-floorplan`) | met |
| Pixel bus west, code east, clk_core and test south, in order | 267 pins as in [doc/pin_order.txt](doc/pin_order.txt) | met |
| Signal on M1 to M7, supply on M8 and M9 | routing check passes, top layers M7 and M9 | met |
| Slew, capacitance, port buffers | worst slew 0.273 ns at SS, every port buffered | met |
| Static IR drop at most 3% per rail, 2 mW per RAM | 1.83% on VDD, 1.84% on VSS | met (estimate) |
| DRC, LVS | no marker beyond a stock block's (103 of 512 windows), no open or short | met |
| Sign-off in func, shift and capture | SIGNOFF PASS | met |

## Status

Release 1.2 (commit c5cb1ce, run release_12) is signed off: **SIGNOFF
PASS** under the release bars on a fresh clone, with all 37 project checks
passed. It is a base revision. The coder-limit clamp of release 1.1 is in
the sources, and the layout carries 132 spare-cell clusters for metal-only
ECOs, derived in the specification's floorplan section and described in
the integration notes. Every margin that release 1.2 asks for holds. The
figures above come from run signoff_07 (commit 4296aad), whose layout the
release run rebuilt byte for byte, and
[runs/signoff_07.rst](runs/signoff_07.rst) compares them with release 1.1.
Power on the workload is 440.5 mW at TT (an estimate), coverage is 99.4% of
lines and 98.3% of branches, and the bench catches 28 of 30 drawn mutants.
`signoff/pending` is empty. The RTL was frozen at commit cbc875f, and the
one change since, the clamp, carries its reason in its commit.

Open, or resting on estimates:

- Every figure that touches the RAMs rests on their typical-only view.
- 118,986 placed cells, above the "about 110,000" at which sign-off is said
  to fit the machine. It fitted at four cores in 53 minutes.
- The deck check reads 103 of the die's 512 windows.
- The timing summary and the hand-off SDC's guard bands use the flow's own
  timer, which reads lower than sign-off's in places.
- The equivalence checker does not prove the first AND2 of the netlist,
  turned into an OR2, different within its budget. The check fails that
  copy as undecided, and a second copy is proved different
  ([tests/cases/checks/README.rst](tests/cases/checks/README.rst)).
- A register bit that a metal-only ECO takes from a spare flop is not
  scanned.
- The open points of earlier releases are in the release notes.

## Building and testing

You need the tools listed in [tools/README.rst](tools/README.rst), the ASAP7
platform of the OpenROAD flow scripts in `$FLOW_HOME`, OpenROAD, KLayout,
Verilator and the `signoff` command, which is the project's sign-off. Only
**SIGNOFF PASS** counts as signed off.

The test command, which needs no earlier build, is

    make ci

It runs three groups side by side, each logged in `build/ci/`: sign-off's
lock, design, bench, coverage and mutants checks; the layout flow to the
GDS, failing on any router violation, then early sign-off, the floorplan
and spare checks, the routed-layout checks and the netlist proofs; and the
RTL-level checks and unit benches. Every check that has bad inputs is also
seen failing on them. CI runs it through `.ci/run`. On a clean clone of the
release commit c5cb1ce, with the environment and `HOME` emptied, it passed
in 28 min 5 s, nearly all of it in the layout group (12.5 min of flow, then
about 12 min each for early sign-off and the equivalence proofs).

`make signoff` builds the whole flow, then runs the full sign-off in the
background beside all 37 project checks, each logged under
`build/erinite/signoff_checks/`, and ends with one line per check and the
verdict. `SIGNOFF_ARGS=--record` records the figures in `runs/signoff.csv`,
and `SIGNOFF_ARGS=--release` applies the release bars. It takes about an
hour (65 minutes in run release_12). To rebuild
a release, check out its commit from the table below, link `build/` to an
empty folder and run `make signoff SIGNOFF_ARGS=--release` there. Commit
d923289 rebuilds releases 1.1 and 1.0.x.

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
| `flow/`, `scripts/`, `signoff/` | layout stages and make rules, the project's own checks, the sign-off configuration and pending list |
| `doc/` | [specification](doc/specification.rst), [interface](doc/interface.rst), [design review](doc/design_review.rst), [integration notes](doc/integration.rst), [timing](doc/timing.rst), [release notes](doc/release_notes.rst) |
| `runs/` | the [run table](runs/runs.csv) and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Releases

The [release notes](doc/release_notes.rst) describe each release.

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.2 | c5cb1ce | release_12 | Base revision: the 1.1 clamp in the sources, 132 spare-cell clusters, split clock leaves, setup repaired to 20 ps |
| 1.1 | d923289 | release_11 | `CODER_LIMITS` fields below their range stored as the lower bound, by a functional ECO on the layout of 1.0.x |
| 1.0.2 | 120cf17 | release_102 | One hand-off SDC per mode for both corners, with guard bands, and rebuilds by content |
| 1.0.1 | ec55fb1 | release_101 | `scan_en` timed in shift, with a new clock tree and hold repaired to 10 ps |
| 1.0 | 449cac9 | release_10 | First release, the layout of run signoff_05 |
