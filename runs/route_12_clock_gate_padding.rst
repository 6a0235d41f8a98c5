Clock gate padding and the first clean route
============================================

Run route_11 left 270 router violations, 209 of them in one spot of about
15 x 15 um at x = 75 um, y = 87 um, where 67 of the tracker's record clock
gates and about 70 clock buffers of their small trees had been packed. Global
routing already showed the spot: 33 gcell edges, some two tracks over the cut
capacity, almost all horizontal and carried by the gated clock nets.

.. code-block:: text

   violation type: Horizontal congestion
     srcs: ... net:clknet_0__032497_ net:clknet_0__032508_ net:clknet_0__032514_ ...
     comment: capacity:15 usage:17 congestion:2
     bbox = (75.2400, 86.6400) - (75.8100, 87.2100) on Layer -

Each gate is drawn to the middle of its 68 record flops, and the records of
all slots meet at the dispatcher's read tree, so the gates land next to one
another. Placement now pads every ICGx1 by six sites on each side before the
first global placement, which spreads the gates and the trees built on them.

Nothing else changed (commit ee6274b, the same netlist and floorplan as
route_09 to route_11, 8 threads).

.. code-block:: text

   Route: 32 congested gcell edges, at most 1 tracks over the cut capacity; worst setup 0.0 ps
   Route: 0 router violations
   Route: 0 antenna violations
   ECO: 0 router violations

==================================  ============  ============
Figure                              route_11      route_12
==================================  ============  ============
Congested gcell edges               33            32
Most tracks over the cut capacity   2             1
Router violations                   270           0
Cells after the ECO                 120,919       121,728
==================================  ============  ============

With the route clean, extraction ran for the first time, and the stage
reports now come from extracted wires at SS for setup and FF for hold.

=========================  ============  ==========  ============
func, extracted            Routed        After ECO   Note
=========================  ============  ==========  ============
clk_core setup WNS         +39.0 ps      +11.5 ps
clk_in setup WNS           +375.0 ps     +346.2 ps
clk_core hold WNS          -23.4 ps      +7.0 ps     253 misses mended
clk_in hold WNS            +16.8 ps      +16.5 ps
shift clk_scan hold WNS    -23.4 ps      +7.0 ps
=========================  ============  ==========  ============

The ECO stage (flow/eco.tcl) repaired the 253 hold misses at the fast corner
on the extracted layout, rerouted the changed nets and left 0 router
violations. The clock tree stage's insertion was 311 to 334 ps at the flops
and 306 to 317 ps at the RAM pins for clk_core, and 324 ps for clk_in in
shift, on placement estimates. These figures rest on the RAM's typical-only
timing view and are estimates. The full sign-off on this layout is run
signoff_01.
