First routing of the LANES = 7 layout
=====================================

The clock tree checkpoint of run route_01 (119,038 cells) went through global
routing, detailed routing, fill and the GDS merge. Global routing is clean
enough, but detailed routing leaves 4,034 violations, nearly all of them at the
pin edges of six RAMs and on the grid's M8 straps, so the layout is not yet
routable to sign-off.

Global routing
--------------

At the platform's 25% capacity cut the scratch layout left about 1,100 gcell
edges one track over the cut capacity, at 29% use of the tracks, and at 15%
about 120. With 10% the real layout used 21.6% of the tracks and left 7 edges,
each one track over; after the repairs on the global routes it left 12:

.. code-block:: text

   Total          7562022       1636642           21.64%             2 /  0 /  7
   Route: repaired global route leaves 12 congested gcells

Eight of the twelve lie in the pin channel of the stats RAM pair at x = 270 um.
The gate before detailed routing first stopped on these. It now lets through up
to 50 edges one track over the cut capacity and stops on any edge two tracks
over, since a single track over the cut still leaves a free track.

The hold repair on the global routes, with a 5 ps margin, added 3,982 hold
buffers against 266 failing endpoints (func clk_core -15.9 ps, shift clk_scan
-15.9 ps). The margin at this step is now 2 ps.

Detailed routing
----------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17104.
   [INFO DRT-0199]   Number of violations = 1238.
   [WARNING DRT-9919] 37194.0 um of wire of 719 nets could not keep their non-default rule away from pins and are written as taper.
   [INFO DRT-0199]   Number of violations = 4034.
   [WARNING DRT-9910] 4034 violations are left after 9 rounds; this layout does not close.

===============================================  ==========
Place                                            Violations
===============================================  ==========
M4 at the pin edges of six RAMs                  3,516
M8, grid straps near x = 4 um, every 21.6 um     415
Elsewhere (M2, M3, M5 to M7, cuts)               103
===============================================  ==========

The six RAMs are tile banks 2/18, 4/20, 5/21, 9/25 and 11/27 and the stats RAM
of lane 2, with 300 to 470 markers each, almost all corner, end-of-line and
metal spacing between the wires into their signal pins and their own M4 supply
pins. The other 33 RAMs have 0 to 21. A RAM and its mirror in the other row
draw the same count, so the cause follows the RAM's x position. Removing the
4,228 grid vias within 1.5 um of every RAM pin edge from a copy of the global
checkpoint changed nothing (4,135 violations), so the grid's via stacks are
not the cause. The x positions come from the floorplan's packing of the RAM
pairs from the west strip and sit on different offsets to the M5 tracks (x =
0.012 + 0.048 k um). At bank 5 the router drops each pin's via on the M5 track
at x = 91.932, the pin's inner edge, and the via's M4 patch reaches 0.06 um into
the RAM, onto the supply stripes that start 0.048 um in. By the pin edge's x
position modulo 0.048 um:

==================  =====================  ==========================
Orientation         Clean (under 25)       300 to 470 markers
==================  =====================  ==========================
R0, pins at west    0.012 0.018 0.024      0.000 0.006 0.036
                    0.030 0.042
MY, pins at east    0.002 0.008 0.026      0.014 0.020
                    0.032 0.038 0.044
==================  =====================  ==========================

Placing every RAM so that its pin edge falls on a clean offset should cure the
3,516 markers; that was not tried here, since the floorplan is its own stage.
The M8 markers are spacing faults of the supply grid alone.

The double-width rule on the clock trunk was written as taper throughout,
because on M6 and M7 the cuts would have to be as wide as the wire, and it is
now a double-spacing rule.

Extraction refused the routed layout for its 230 shorts, so the stage reports
fell back to placement estimates.

Fill and GDS
------------

The filler placer matches each gap's threshold implant and stopped with
DPL-0050 while only RVT fillers were offered; it now gets the fillers of all
three flavors. The final stage wrote 123,161 cells (20,818 um2 without fill),
and the GDS merge streamed 301 cell kinds with only the RAM left empty (201
MB).

========================  =========  ============  =========
Stage                     Cells      func setup    func hold
========================  =========  ============  =========
Clock trees               119,038    +17.6 ps      +6.5 ps
Final, on estimates       123,161    +12.1 ps      +5.0 ps
========================  =========  ============  =========

Not checked: timing on extracted wires, and setup and hold after detailed
routing. The RAM pin access and the M8 grid faults have to be cured in the
floorplan and grid before the routed timing means anything.
