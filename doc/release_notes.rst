Erinite-MRC release notes
=========================

Each release of Erinite-MRC is one commit, from which the layout rebuilds
byte for byte. Its release run is ``make signoff SIGNOFF_ARGS=--release`` on
a fresh clone of that commit with ``build/`` linked to an empty folder. The
run rebuilds the layout and runs the full sign-off beside every project
check, and its record check compares the sign-off figures with
``runs/signoff.csv`` of the same commit. A release is made when the run ends
in SIGNOFF PASS under the release bars with every project check passed.
To rebuild a release, check out its commit and run the same command there.
The make targets and files named under a release are those of its commit,
and some of them are no longer in the current tree.

Release 1.4
-----------

Release 1.4 is commit 519f375, signed off by run release_14
(``runs/release_14.rst``). It is a new layout from the sources, which now
hold the release 1.3 rule for ``SCAN_PITCH`` (commit 25fe427), and it
mends two faults of release 1.3 in the RTL.

* Frame starts back to back. A frame-start beat set every group's ping/pong
  bit to 1, so the first tile of each group went to slot 2b + 0, where the
  previous frame's last tile could still be pending or being coded. At the
  usual rate with ``code_ready`` at 1, frames of one round then delivered
  122 of 183 tiles and frames of three rounds 427 of 549. A frame start now
  keeps each group's alternation: a group at a tile boundary toggles the
  bit as at any tile start, and a group in mid-tile reuses the slot of the
  tile that it abandons (*Erinite-MRC interface*, section *Pixel order and
  tiles*). New run back_to_back delivers every tile; on the release 1.3
  address generator it fails with the counts above.
* Resets of one domain and the ingress FIFO. The write enable took the
  asynchronously asserted resets straight to the D pins of the pointer
  flops and the FIFO words, which a reset of one domain does not clear, so
  a reset inside the spread of the enable's arrival could step some
  pointer bits and not others. The resets now reach the pointers and words
  only through flops of their clock (*Erinite-MRC specification*, section
  *Resets*), and the address generator's tile coordinates, which the core
  reset does not clear either, no longer take it. ``make
  check-reset-reach`` elaborates the RTL and fails on any flop, clock-gate
  enable or RAM input that an asynchronously asserted reset reaches
  without holding it at a fixed value; it fails on the release 1.3 FIFO
  and address generator. ``make ingress-fifo-bench`` runs the FIFO's unit
  bench, which no target ran before, and the sign-off waiver for the reset
  crossings names the four reset synchronizers.

The interface's rules at the ports are those of release 1.3 apart from the
frame-start rule. The interface and specification also state nine rules
that a reader could not find before: the latency of the tiles of one beat,
``code_valid`` at the edge after ``rst_core_n`` falls, when a tile start
sees its slot free, the window for beats against a fall of ``rst_in_n``,
ignored value bits, the east port's bandwidth at peak input, ``clk_in`` at
most 1.0 GHz, drop counts kept through ``rst_in_n`` alone, and how to
leave test mode.

The bench keeps twelve runs, the limit of sign-off: coder_limits is a case
of config_midstream now. Run signoff_09 (``--record``) gave SIGNOFF PASS:

===============================================  ==================  ==================
Figure                                           Release 1.2         Release 1.4
===============================================  ==================  ==================
Setup at SS, hold at FF, every mode              +26.6 ps, +11.7 ps  +18.0 ps, +12.3 ps
Clock slew at TT                                 33.2 ps             27.4 ps
clk_core skew and insertion (func)               46.4, 235.7 ps      54.0, 241.1 ps
clk_in skew and insertion (func)                 5.6, 141.8 ps       17.5, 141.8 ps
SLVT share, IR drop                              12.3%, 1.84%        10.5%, 1.84%
Synthesized and placed cells                     97,182, 118,986     95,006, 118,076
Registers, mutants caught                        29,993, 28 of 30    30,004, 27 of 30
===============================================  ==================  ==================

The route stage needed one change: a marker that survives a round of
rerouting its own net now takes up the nets of the cells within 2 um too
(``runs/route_38_release_14.rst``). The ``rst_core_n`` synchronizer into
clk_in now stands near the south pins, so 25 spare clusters are on clk_in.

Not run, or open:

* ``signoff/pending`` lists three bad-input copies of two project checks
  that miss the verdict they expect on this layout, although each check
  fails the copy: an equivalence copy ends undecided instead of not
  equivalent, and two hand-off SDC copies without the ``scan_en`` band
  pass because the ``scan_out`` band covers the same path.
* The release commit's bench let survivor 15 of signoff_09 live, a FIFO
  clear that sets the binary pointer to 1. Commit be5e64b, after the
  release, adds a case to run reset_core that catches it; sign-off's
  function checks on that commit caught 28 of 30 mutants.
* The release 1.3 ECO's stages, patches and configuration are not built;
  commit 8caa69d rebuilds releases 1.2 and 1.3.

Release 1.3
-----------

Release 1.3 is commit 145800b, signed off by run release_13 on both
configurations with all 37 and all 25 project checks passed
(``runs/release_13.rst``). It is a metal-only ECO with the spare cells of
release 1.2. A
``SCAN_PITCH`` write now goes into a pending register, and the pitch in
force takes the pending value at the next frame-start beat, so the next
frame's pitch can be written at any time during the current frame
(*Erinite-MRC interface*, section *Scan pitch*, in the patched copy). Every
other register keeps its rule.

The frozen design stays as release 1.2 left it: ``rtl/``, ``tb/``,
``model/``, the constraints and the layout stages are unchanged, and make
rebuilds the release 1.2 database byte for byte. The change is four patches
in ``eco/`` (RTL, interface, model, bench), which make applies to a copy
under ``build/erinite_eco/tree``. The patched bench adds run scan_pitch,
with every case of the interface's table and a sustained run with a
mid-frame write, and folds saturate into drop to keep twelve runs. It
passes on the patched RTL and on the ECO netlist (sign-off's gate
simulations), and fails on the release 1.2 RTL in scan_pitch,
config_midstream and random_ready (``make eco-bench-frozen-rtl``).

The ECO stage (``make metal-eco``, ``flow/metal_eco.tcl``) runs on the
routed database of release 1.2. It takes the changed registers, the eight
bits of the pitch in force, from the equivalence diagnosis (``make
eco-changed``), finds the logic to change by query and builds the new logic
from 41 spares of the spare list in eight clusters, chosen by the rule that
the specification (section *Spare cells*) gives. Eight ``clk_core`` spare
flops become the pending pitch. It adds, removes, moves and resizes no cell,
touches no clock net, leaves every spare it does not use tied and the old
next-state gates in place, and routes the 95 changed nets again. The first
ECO layouts left slew and capacitance misses on four nets that reach all
eight bits, which four spare ``BUFx4f`` mended (``runs/eco_13_pending_pitch.rst``).

``signoff/erinite_eco.toml`` holds the locked limits, a ``[frozen]`` table
that keeps base layers, ports, pins, pin order, outline, clock tree and
placement against the release 1.2 DEF, and goals of 0 cells added, removed,
moved and resized and at most 150 nets rerouted. Run signoff_08 gave
SIGNOFF PASS with:

===============================================  ==================  ==================
Figure                                           Release 1.2         Release 1.3
===============================================  ==================  ==================
Setup at SS, hold at FF, every mode              +26.6 ps, +11.7 ps  +23.7 ps, +11.7 ps
Clock slew at TT                                 33.2 ps             33.2 ps
clk_core skew and insertion (func)               46.4, 235.7 ps      46.4, 235.7 ps
SLVT share, IR drop                              12.3%, 1.84%        12.3%, 1.84%
Cells added, removed, moved, resized             --                  0, 0, 0, 0
Nets rerouted                                    --                  99
Registers, scanned share                         29,993, 99.88%      30,001, 99.85%
===============================================  ==================  ==================

The ECO netlist is proved equal to the patched RTL by sign-off's
equivalence check and by the project's own proof, which names the spare
flops after their registers (``make equivalence`` on the ECO layout). The
scan shift simulation passes through every chain of the ECO netlist. The
eight pending flops are not scanned, so scan reaches 29,957 of the 30,001
functional flops (99.85%, against 99.88% in release 1.2). The
floorplan and spare checks run on the ECO layout with its list of used
spares (``make check-floorplan-eco``), and fail on a copy with an unlisted
spare connected and on one with a used spare's input still tied (``make
check-spares-eco-test``). The hand-off views of the ECO layout are made by
``make views LAYOUT_DIR=build/erinite_eco``; the integration notes (section
*Release 1.3*) say which differ. ``doc/eco_1_3.png`` shows the ECO on the
routed layout (``make eco-picture``).

``make signoff`` signs off both configurations, release 1.2 and then
release 1.3, with every project check on each layout. CI builds the ECO
layout in a lane of its own and runs its floorplan, spare and equivalence
checks and sign-off's frozen check on it.

The review of the change and its plan gave rows U1 to U9 of the design
review.

Not run on release 1.3: the unit benches and module proofs of the modules
that the change leaves alone, the lane and latency cases, the controller
simulation and the placed-stage floorplan and pin-order tests, which run on
release 1.2 alone since the ECO keeps its RTL, placement and pins; the
ingress bench's case with a broken limit clamp, which needs the frozen file
names; and an ECO that takes M1 for routing, since the ECO's nets route on
M2 to M7 like every signal net of the block. ``make check-eco-wiring`` was
added after run signoff_08 and run by hand on its layout.

Open points of release 1.3:

* The bench tells apart every single-bit fault of the 16 pitch flops but
  the swaps of data bits 4 and 5, 5 and 6, and 6 and 7, which need 17 to
  65 tiles of one group in a frame. The equivalence proofs cover them.
* The equivalence checker does not prove the ECO netlist with two data nets
  swapped different within its budget. The check fails that copy as
  undecided.
* The interface's window for a write when ``rst_in_n`` falls is tested at
  its outer edges only.
* The changed-register diagnosis stops at the first differences it finds, so
  its list is not a proof that no other register changed. The proof of the
  ECO netlist shows that the list was complete.
* The router moved 4 signal nets beside the ECO's own, within the
  allowance of the goal, and wrote one clock net again with the same
  geometry (two via statements lost a TAPER keyword). A route that holds
  every other net as special wiring was not tried.

Release 1.2
-----------

Release 1.2 is commit c5cb1ce, signed off by run release_12 with all 37
project checks passed (``runs/release_12.rst``). It is a base revision. Its sources hold the ``CODER_LIMITS`` clamp
of release 1.1 (*Erinite-MRC interface*, section *Configuration
registers*), so the patches, the patched copy and the functional ECO stage
of release 1.1 are gone from the tree, and ``make signoff`` signs off one
layout again. Release 1.1 still rebuilds from commit d923289.

The layout carries spare cells for metal-only ECOs. A stage after placement
(``make spares``, ``flow/spares.tcl``) lays a 15 um grid over the core and
puts a cluster of 26 cells at each of the 132 points whose box lies on rows
and clear of RAM halos and blockages. Each cluster holds 22 gates of the
control logic's types, one ``SDFHx1`` and three tie cells. Inputs are tied,
outputs open, gates and tie nets dont_touch, and each flop is a sink of its
domain's tree and off the chains. *Erinite-MRC specification*, section
*Spare cells*, derives the mix and pitch from the change of release 1.1,
and the integration notes describe the spare list (``spare_cells.txt`` of
``make views``) and how a metal-only ECO uses the spares. The floorplan
check holds every cluster's place, mix, ties, open outputs, chains and
clock, and the reach from any point of the standard-cell area, and it fails
on copies with a cluster removed, an input floating and an output connected
(``make check-spares-test``).

The first sign-off of the spare layout (run s12_01) passed timing but
failed on the slew of two hold cells before RAM address pins, and its clock
slew at TT was 60.0 ps against the 58 ps asked for. The clock tree stage
now splits leaves of more than 24 loads between two buffers, the route
stage routes the nets of any router marker again, and the ECO moves far
hold cells beside their loads and repairs setup to a 20 ps margin
(``runs/route_32_spare_cells.rst``). Run signoff_07 then gave:

===============================================  ==================  ==================
Figure                                           Release 1.1         Release 1.2
===============================================  ==================  ==================
Setup at SS, hold at FF, every mode              +19.4 ps, +12.1 ps  +26.6 ps, +11.7 ps
Clock slew at TT                                 56.1 ps             33.2 ps
clk_core skew and insertion (func)               53.4, 244.0 ps      46.4, 235.7 ps
SLVT share, IR drop                              9.7%, 1.84%         12.3%, 1.84%
Placed cells, synthesized cells                  114,913, 95,111     118,986, 97,182
Spare clusters, spare area                       none                132, 329.1 um2 (1.66%)
Power on the workload at TT                      439.7 mW            440.5 mW
===============================================  ==================  ==================

The hand-off views are derived again on this layout. The guard bands are
0.5 to 0.7 ps on the code outputs and ``code_ready`` in func and capture,
and 10.4 ps on ``scan_out`` in shift (*Erinite-MRC integration notes*,
section *Guard bands*).

CI runs its groups side by side (``make ci``), and ``make ingress-bench``
runs the ingress unit bench, with ``make ingress-bench-test`` on
a copy that stores an under-range limit as 32.

Open points of release 1.2:

* The equivalence checker does not prove the first AND2 of the netlist,
  turned into an OR2, different within its budget. The check fails that
  copy as undecided, and a second copy, with the first AND2 before a flop
  changed, is proved different.
* The scan-enable check's weak-driver case now weakens the tree cell with
  the most loads, since the first driver of this tree, weakened, stays
  within the slew limit.
* A register bit that a metal-only ECO takes from a spare flop is not
  scanned.

Release 1.1
-----------

Release 1.1 is commit d923289, signed off by run release_11. It changes one
rule of the interface. A ``CODER_LIMITS`` field below its range is stored as
its lower bound (``LIMIT`` 16, ``RESET`` 4) rather than as 32, while a field
above its range is still stored as 32. In-range values, the reset values and
the rule that a tile keeps the limits of its first beat do not change
(*Erinite-MRC interface*, section *Configuration registers*).

The change was made as a functional ECO on the routed layout of release
1.0.x, as it would be once tape-out data exists. In commit d923289, ``rtl/``,
``tb/``, ``model/``, ``tests/cases/``, the constraints and the layout scripts
are those of release 1.0.x, so make still rebuilds the released layout
there. The change is held in three patches in ``eco/`` (RTL, model and
bench), which ``make eco-tree`` applies to a copy in
``build/erinite_eco/tree/``. ``make functional-eco`` then synthesizes that
copy with the unchanged script and lists the registers whose next state
changed from the equivalence checker's diagnosis. It copies their fan-in
cones into the released routed database with a buffer on each existing net
that they read, sweeps the gates left without loads, places the new cells
with every other cell locked, reroutes the changed nets and fills
(``flow/functional_eco.tcl``, ``runs/eco_01_coder_limits.rst``). The stage
takes about seven minutes and is redone when its inputs' content changes.

===============================================  ===================================================
Item                                             Release 1.1 (run)
===============================================  ===================================================
Registers with new next-state logic              ``coder_limit[4]``, ``coder_limit[5]``,
                                                 ``coder_reset[2]``, ``coder_reset[5]`` of
                                                 ``u_config_registers``
Cells added, removed, moved                      45 (25 cone cells, 20 isolation buffers), 5 swept
                                                 gates, 0 (eco_02)
Nets rerouted                                    98, of which 78 changed pins, with 0 router
                                                 violations (eco_02)
Frozen check and its goals                       pass, with goals set before the first ECO run:
                                                 added 220, removed 290, moved 0, nets 250
                                                 (signoff_eco_01)
ECO netlist against the patched RTL              equivalent (30 s, and sign-off's equiv check)
Setup at SS, hold at FF                          +19.4 ps and +12.1 ps in every mode, as release
                                                 1.0.x (signoff_eco_01)
Skew and insertion, clock slew, SLVT, IR drop    as release 1.0.x: clk_core 53.4 and 244.0 ps,
                                                 56.1 ps, 9.7%, 1.84% (signoff_eco_01)
Placed cells                                     114,913, 40 more than release 1.0.x
Pins, pin order, outline, clock trees, chains    unchanged (frozen check, and the scan shift
                                                 simulation on the ECO netlist)
Patched bench                                    12 of 12 runs pass on the patched RTL and on the
                                                 ECO netlist (sign-off's gatesim, release_11)
===============================================  ===================================================

The first ECO run (eco_01) missed clk_core setup by 6.7 ps, because the
cones loaded the output of the reset synchronizer, and the isolation buffers
closed it in eco_02. A picture of the ECO on the layout of eco_02,
``doc/eco_1_1.png``, is in commits a3a4171 to c9007dc, which also hold its
target, ``make eco-picture``. It shows the new cone cells in red, the
isolation buffers in orange, the former places of the swept gates as black
outlines and the new wires by layer.

``signoff/erinite_eco.toml`` reads the patched copy, its synthesis and the
ECO layout, includes the same locked limits and keeps ports, pins, pin
order, outline, clock tree and placement against the released DEF,
excepting only the five swept gates. In commit d923289, ``make signoff``
rebuilds the released layout, applies the ECO and runs both configurations
one after the other, each beside the project checks on its layout. ``make
views LAYOUT_DIR=build/erinite_eco`` writes the hand-off views of release
1.1 into ``build/erinite_eco/views/``, and *Erinite-MRC integration*,
section *Release 1.1*, says which of them differ from release 1.0.x. Release
1.0.x is rebuilt by the same commit, in which ``make eco`` builds its layout
and ``make signoff`` signs it off under ``signoff/erinite.toml``. Commit
120cf17 is release 1.0.2 as released.

Bench of the change
~~~~~~~~~~~~~~~~~~~

The bench of release 1.1 adds the run coder_limits, writes ``CODER_LIMITS``
as the first beat taken after each reset in reset_in and reset_core, and
expects the ``LIMIT`` of 8 in config_midstream and random_ready to be stored
as 16. The lane's ingress unit bench (``tb/unit/ingress_tiles_tb.sv``) also
models the stored values. These runs are described in *Erinite-MRC
specification*, section *Verification*. In release 1.1 they ran on the
patched copy. The bench rows below come from run eco_01, and the unit bench
rows are those recorded with commit 847dbb8.

=================================================  ============================================
Run                                                Result
=================================================  ============================================
release 1.1 bench on the patched RTL               12 of 12 runs pass
release 1.1 bench on the frozen RTL                coder_limits, reset_in, reset_core,
                                                   config_midstream and random_ready fail on a
                                                   tile's ``LIMIT`` and ``RESET``, the other 7
                                                   pass
release 1.0.x bench on the frozen RTL              11 of 11 runs pass
release 1.1 tile unit bench on the patched RTL     pass
release 1.1 tile unit bench on the frozen RTL      fail, 29 errors on tile records
release 1.0.x tile unit bench on the frozen RTL    pass
=================================================  ============================================

``make eco-bench-frozen-rtl`` repeats the second row as a check that passes
only when exactly those runs fail.

Release run and CI
~~~~~~~~~~~~~~~~~~

Run release_11 rebuilt the released layout byte for byte and applied the ECO, whose final DEF equals that of
eco_02. It ended in SIGNOFF PASS under the release bars on both
configurations, each record check finding its 19 figures within the limit,
in 122 minutes (``runs/release_11.rst``).

=================  ===============================================  ==================================
Configuration      Sign-off                                         Project checks
=================  ===============================================  ==================================
``erinite``        28 checks passed                                 all 33 on the released layout
``erinite_eco``    29 checks passed, frozen check and goals among   all 21 on the ECO layout
                   them
=================  ===============================================  ==================================

Commits after d923289 add the ECO picture and its script, the run records
and the README, none of which the release run builds from.

In commit d923289, CI also applies the patches and runs ``signoff run
signoff/erinite_eco.toml --only lock,design,bench``, the patched bench on the
frozen RTL and the patched model's self-test. The last landed CI, that of
commit 0a0fbb6, took near twice its aim, so the ECO stage and its
equivalence, about eight minutes more, run only in ``make signoff``. A rehearsal of CI on
a clean clone of d923289, with ``HOME`` and the environment emptied, passed
in 30 minutes on this machine.

Open points
~~~~~~~~~~~

* The list of changed registers comes from the equivalence checker's
  diagnosis of a search that ends without an answer, not from a proof. The
  proof of the ECO netlist against the patched RTL shows that the list was
  complete.
* The goals on cells were set counting fillers, which sign-off does not
  count, so they are looser than the change needed (45 added against 220, 5
  removed against 290).
* The floorplan check reads the placed stage and is not run on the ECO
  layout, whose outline, pins and pin order the frozen check holds.
* The unit benches and RTL proofs of modules that the patches leave alone
  run once, on the frozen RTL. The lane's ingress unit bench, patched for the
  new rule, has no make target in either release.
* The ``scan_out`` guard band of the shift SDC is 11.1 ps, against 7.9 and
  8.0 ps in release 1.0.2, because the per-corner reference registers moved
  with a few hundredths of a ps of mean arrival.

Release 1.0.2
-------------

Release 1.0.2 is commit 120cf17. Run release_102 rebuilt the layout of
release 1.0.1 byte for byte, passed all 33 project checks and ended in SIGNOFF PASS under the release
bars. Its record check found all 19 figures of ``runs/signoff.csv`` within
the limit, and none of them moved (``runs/release_102.rst``). The command
took 63 minutes, the sign-off 52 of them at four cores. Commits after
120cf17 change only the README and ``runs/``.

The RTL, the constraints and the layout are those of release 1.0.1. What
changed:

* The hand-off views hold one SDC per mode, ``sdc/func.sdc``,
  ``sdc/shift.sdc`` and ``sdc/capture.sdc``, read at both corners. Each
  names one standard-cell flop per clock as reference, and each port budget
  that counts from it carries a guard band from the excess slack measured on
  the final layout (7.9 ps setup and 8.0 ps hold on ``scan_out`` in shift,
  none elsewhere). No endpoint therefore reads more slack than at sign-off,
  and every endpoint meets (``make handoff-sdc-check``,
  ``runs/handoff_sdc_01.rst``). The six files per mode and corner stay as an
  extra view in ``sdc_per_corner/``, and ``signoff/pending`` is empty.
* Every layout stage, view and check is redone when the content of its
  inputs changes, and only then. A stage hashes the database of the stage
  before it, its scripts, the constraints, the kit and its thread count into
  a stamp in its folder. A check keeps the hash of its inputs and command
  line with the log of its last pass under ``build/erinite/checks/cached/``.
  Touching files, or a fresh checkout beside a reused ``build/``, therefore
  rebuilds nothing. The fill stage writes ``fill/``, the repair ECO reads it
  and writes ``eco/``, and ``final/`` takes a file of ``eco/`` only when its
  content differs, so ``final/`` always holds the layout after the ECO.

CI took about 25 minutes on commit facd5fc on this machine, and 56 minutes
in the CI of 0a0fbb6, against an aim of 30.

Release 1.0.1
-------------

Release 1.0.1 is commit ec55fb1. Run release_101 rebuilt the layout of
signoff_06 byte for byte, passed all 30 project checks and ended in SIGNOFF PASS under the release
bars. Its record check found all 19 figures of ``runs/signoff.csv`` within
the limit (``runs/release_101.rst``). Its ``scan_en`` check shows
``scan_en`` timed in shift at every scan-enable input and at both clk_scan
gates. The hand-off views of this release are one SDC per mode and
corner with the rest of the views.

The layout is that of run signoff_06, ``make signoff SIGNOFF_ARGS=--record``
on a fresh clone of commit d2c2e28 with ``build/`` linked to an empty
folder. It ended in SIGNOFF PASS in func, shift and capture with 27 checks
passed, and all 30 project checks passed beside it. Its figures, recorded in
``runs/signoff.csv``, stand for releases 1.0.2 and 1.1 as well.

The RTL, the outline and the pin order are those of release 1.0. What
changed:

* Shift mode times ``scan_en`` as data on clk_scan at half the shift period,
  to all 29,957 scan-enable inputs, the 183 functional gate test enables and
  both clk_scan gate enables. Its feed-through to ``scan_out`` has a
  multicycle after the tester's strobe order, and its paths into the
  controllers' synchronizers a crossing bound. The scan shift and
  controller simulations assert the reasons and are seen failing on bad
  inputs, and ``make scan-en-timing`` measures the tree and fails on three
  damaged cases. The layout was closed again with it
  (``runs/route_29_scan_en_timed.rst``, ``runs/signoff_06.rst``). Every mode
  holds ``test_mode`` by case analysis, since it is static through a test,
  and func and capture hold ``scan_en`` at 0.
* The clock tree came out different, and the repair ECO now repairs hold to
  a margin of 10 ps. Clock slew at TT rose because the tree builder, with
  shift timed, made another tree, in which the level under the first buffer
  comes out of 168 gates rather than 153.

=============================  ===========  =============
Figure                         Release 1.0  Release 1.0.1
=============================  ===========  =============
Setup at SS                    +17.1 ps     +19.4 ps
Hold at FF                     +8.8 ps      +12.1 ps
clk_core skew                  54.6 ps      53.4 ps
Clock slew at TT (limit 60)    52.2 ps      56.1 ps
=============================  ===========  =============

The hand-off SDC stayed one file per mode and corner. One file per mode for
both corners was built and missed by up to 15.1 ps, which was listed in
``signoff/pending`` until release 1.0.2.

Release 1.0
-----------

Release 1.0 is commit 449cac9 and stays as it is. Run release_10 rebuilt
the layout of signoff_05 byte for byte (114,425 placed cells), passed all 26 project checks and ended in
SIGNOFF PASS under the release bars. Its record check found all 18 figures
of ``runs/signoff.csv`` within the limit (``runs/release_10.rst``). That
commit's ``runs/signoff.csv`` holds its figures, and its constraints still
hold ``scan_en`` by case analysis in every mode.

The RTL was frozen at commit cbc875f. Its placed standard cells took
18,870 um2 with taps and scan, the 39 RAMs 10,955 um2, and 62% utilization
at 2:1 gave a core of 313.20 x 154.44 um and a die of 317.52 x 158.76 um
(run freeze_01). From then on the outline is a constant of the layout
settings, and the floorplan stage stops if the netlist no longer fits it at
62% within 1.5 points.

Two of the mutants that sign-off draws survive the bench. The chunk-queue
flag that the merger masks at the top is caught by the lane bench (``make
lane-mutant-test``). The clamp bound in ``lane_error`` is not equivalent as a
module with free inputs, but is proved equal in the lane (``make
lane-error-proof``, ``runs/mutant_lane_error.rst``). Both checks are among
the project checks of every release.
