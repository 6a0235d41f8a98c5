RAM pin offsets and the M8 straps
=================================

The first routing left 4,034 router violations, nearly all of them M4 faults at
the pin edges of six RAMs and M8 spacing faults on the supply grid. Both come
from the floorplan and grid stages, and both are cured there. The whole design
was routed twice on the current netlist (94,932 cells before scan), once with
the earlier floorplan and grid as a control and once with the new ones, with
the same clock tree, global and detailed routing scripts.

Cause
-----

The router drops the via of each RAM pin on the M5 track nearest the pin edge.
The M5 tracks lie at x = 0.012 + 0.048 k um, and the RAM pairs were packed from
the west strip on the site grid (0.054 um), so the pin edges fell on every
offset to that grid. On some offsets the via's M4 patch reaches onto the RAM's
own M4 supply stripes. The control run shows the same six pairs again:

.. code-block:: text

   gen_bank[20]   MY offset 0.020 (pins at east)   474 markers
   gen_bank[4]    MY offset 0.020 (pins at east)   471 markers
   gen_bank[18]   MY offset 0.014 (pins at east)   319 markers

Each M2-to-M9 via stack under an M9 strap leaves an M8 patch 0.04 um tall on
its rail. The M8 strap was centred 0.04 um below mid-row, 0.035 um from the
patch of the rail below it, where 0.04 um is needed. That gave one fault at
every crossing of an M8 strap with an M9 strap of the same net.

Fix
---

The floorplan now reads the M5 track grid and moves each pair from its slot
centre by up to four sites until both pin edges fall on offsets that routed
clean. It prints every RAM's offset, and it stops on a bad offset or on a RAM
pin off the M4 tracks:

.. code-block:: text

   Floorplan: pin edge gen_bank\[4\].u_bank.u_macro           MY   pins at east, x   83.690, offset 0.026 clean
   Floorplan: pin edge gen_bank\[5\].u_bank.u_macro           R0   pins at west, x   91.962, offset 0.042 clean
   Floorplan: 39 RAM pin edges on clean offsets, every RAM pin on an M4 track

The offsets in use are:

==================  ===================================  =====================
Pins                Allowed offsets (um)                 Chosen
==================  ===================================  =====================
West (R0, MX)       0.012 0.018 0.030 0.042              all four
East (MY, R180)     0.002 0.008 0.026 0.032 0.038 0.044  0.002 0.026 0.044
==================  ===================================  =====================

Offset 0.024 with pins at west routed with 12 to 17 markers at three of four
RAMs in the first routing and is left out. Every pair keeps 308 sites between
the two RAM origins, so the pin channel stays at 8.272 um. The rows stay flush
with the core edge, and every position is on the site and manufacturing grids,
so no constraint had to give way.

The north row is mirrored about x (R180 and MX), which brings the clock and
control pins at the RAMs' top end next to the core rows. This leaves the pin
edges where they were, but it puts the north row's pins half an M4 pitch off
the tracks unless the core top lies at 0.024 um modulo 0.048 um. The core
height is therefore rounded up to 8 k + 4 rows (572 rows, 154.44 um) in place
of 8 k rows. The die grows by 1.08 um in height and 2.16 um in width.

The M8 straps are centred between two rails, 0.075 um from the patches on
either side. The floorplan check gained a rule that holds every RAM pin edge to
the allowed offsets, and it fails the bad floorplan on that rule as well (11 of
11 rules).

Results
-------

Violations after detailed routing, sorted by place. In the two new runs a
marker within 1 um of a RAM pin edge counts for that RAM. The route_02 column
repeats that run's own record, which counted M4 markers at the six worst RAMs.

================================  ==========  =========  =======
Place                             route_02    Control    Fixed
================================  ==========  =========  =======
RAM pin edges                     3,516       3,542      13
M8 grid straps                    415         365        0
Tile tracker clock gates          \-          45         209
Elsewhere                         103         92         48
Total                             4,034       4,044      270
================================  ==========  =========  =======

In the control run 17 RAMs have a marker at their pin edge, and in the fixed
run 5. Of the 13 left, 8 are dead ends of two signal nets (gen_bank[10] and
the stats RAM of lane 5), 4 are one M5 end-of-line fault at gen_bank[15], and
one is a V4 cut spacing fault at gen_bank[17]. None is the clash between a pin
via and the RAM's M4 supply stripes.

.. code-block:: text

   Route: 33 congested gcell edges, at most 2 tracks over the cut capacity; worst setup 0.0 ps
   [INFO DRT-0199]   Number of violations = 270.
   Route: 270 router violations

The tile tracker's clock gates and their buffers (67 ICGx1 and 70 BUFx16f in
about 15 by 15 um near x = 75 um, y = 87 um) make a hot spot that global
routing already leaves two tracks over the cut capacity in both runs (32 and
33 edges). That is now the main source of faults and does not come from the
floorplan. In both runs the gate before detailed routing stopped on it, and the
detailed route was started by hand from the saved global checkpoint.

The final placement (`make place` into build/erinite) gives:

==================================  ============  ============
Placement, func mode, SS            Control       Fixed
==================================  ============  ============
clk_core WNS                        +15.0 ps      +10.1 ps
clk_in WNS                          +405.8 ps     +412.5 ps
Design area, utilization            29,843 um2    29,675 um2
                                    63%           61%
==================================  ============  ============

With the north row mirrored, the north RAMs' clock pins lie about 2 um from
the core rows instead of 32 um up the channel. After the clock trees, at SS on
placement estimates:

==================================  ============  ============
Clock trees, func clk_core          Control       Fixed
==================================  ============  ============
Flop latency (ps)                   322 to 350    310 to 339
RAM clock pin latency (ps)          318 to 340    305 to 317
Setup WNS                           +6.6 ps       +20.7 ps
Hold WNS                            +5.9 ps       +5.4 ps
==================================  ============  ============

The worst clk_core path after placement runs inside the statistics of lane 0 and touches no
RAM. The scan chains are stitched as before (one of 675 flops in clk_in, 15 of
1,952 or 1,953 in clk_core). The earlier +17.8 ps came from an older netlist.

Stages by content
-----------------

Each stage through placement now depends on a content stamp of its script,
the common settings, the SDC where it reads one, and the netlist or the
previous stage's database. Touching the netlist and the settings redid
nothing. A changed pdn.tcl redid the grid, and since the grid's database came
out byte for byte the same, the scan stage was not redone.

Not checked
-----------

Timing on extracted wires was not measured, because extraction still refuses
the routed layout. The tracker hot spot was not treated. The
allowed offsets rest on one routing each and were not tried on another netlist.
IR drop on the changed M8 straps was not analysed.
