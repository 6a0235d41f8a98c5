Routing on the floorplan with the RAM offsets fixed
===================================================

The placement of 08:25 puts every RAM pin edge on a clean offset to the M5
tracks, centres the M8 straps between the rails and mirrors the north RAM row,
so that its clock pins face the core. The committed stages ran on it in order;
the detailed route was run past the congestion gate to see what the hot spot
that stopped it costs.

The clock trees come out tighter, since the north RAM clock pins no longer lie
at the far end of the channels:

.. code-block:: text

   Clock tree: cts    func     clk_core domain: flops 310 to 339, mean 319; rams 305 to 317, mean 311
   Clock tree: cts    shift    clk_in domain: flops 324 to 327, mean 326

Global routing left 40 gcell edges over the cut capacity, and 33 after the
repairs, some two tracks over, so the gate stopped the flow:

.. code-block:: text

   [INFO GRT-9011] Tightest area (149.3, 68.4) (151.6, 70.7) um: 103% of what detailed routing can fill; 0.0% of the die is above 100%.
   Route: 33 congested gcell edges, at most 2 tracks over the cut capacity; worst setup 0.0 ps

Most of the 33 lie between x = 75 and 83 um and y = 86 and 92 um, and eight in
the pin channel of the stats RAM pair at x = 270 um. Routed anyway, the layout
was left with 270 router violations, 209 of them in the 20 um square at x = 60
to 80 um, y = 80 to 100 um, mostly end-of-line spacing and shorts on M2 and M4.
The RAM pin edges and the M8 grid, which gave 3,931 of the 4,155 markers of
run route_07, give none.

=======================  ===============  ===============  ==========
Figure                   Run route_05-08  This run         Change
=======================  ===============  ===============  ==========
Cells after the tree     121,010          117,549          -3,461
Cells after routing      124,272          120,919          -3,353
clk_core flops (ps)      332 to 347       310 to 339
clk_core RAMs (ps)       313 to 337       305 to 317
Congested gcell edges    0                33               +33
Router violations        4,155            270              -3,885
func setup, final        +2.7 ps          +12.6 ps
func hold, final         +6.0 ps          +6.1 ps
=======================  ===============  ===============  ==========

Timing and clock figures are on placement estimates at SS (setup) and FF
(hold), since extraction still refuses a layout with shorts. Stage times on 8
threads: clock trees 3.5 minutes, global routing 2.5, detailed routing 3,
final 1, GDS merge 20 seconds.

The hot spot has to be spread before the route can close: the placement density
there, or a partial blockage over it, is the next thing to try. The ECO stage
was not run on this layout, because it needs extracted wires.
