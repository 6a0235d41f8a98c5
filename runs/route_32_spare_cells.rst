Spare cells and closure of the release 1.2 layout
=================================================

Release 1.2 is a base revision. Its RTL holds the coder-limit clamp of
release 1.1 (commit 06eb048), and its layout carries spare cells for later
metal-only ECOs (commit caa9c60). Runs route_31 to route_37 built the
layout from these sources, and sign-off run s12_01 judged route_32. Every
run used four placement threads and eight router threads.

Spares
------

Run route_31 built the new sources without spares as a reference. Run
route_32 added the spares stage after placement. It kept 132 of the 200
points of a 15 um grid, each cluster 26 cells (22 gates, one ``SDFHx1``
and three tie cells), 3,432 cells and 329.1 um2 in all:

.. code-block:: text

   Spares: ingress region (2.3, 67.5) to (22.9, 150.4) um
   Spares: grid of 20 by 10 points at 15.0 um, 132 kept, 68 in RAM halos, blockages or gaps
   Spares: 132 clusters, 3432 cells, 6 flops on clk_in and 126 on clk_core
   Spares: 329.1 um2 of spares, 1.76% of the 18710.3 um2 of standard cells without them, taps aside
   Spares: core utilization 61.55% without spares and 62.23% with them, RAMs and taps included
   Spares: cluster centroids at most 0.55 um from their grid points

The layout routed with no router violation, and the 132 spare flops
became sinks of their trees: 685 clk_in sinks (679 before) and 29,490
clk_core sinks, 46.4 ps of clk_core skew at most in the last layout. The
project's equivalence proof of the final netlist against the RTL passes
with the spares in it, and so does sign-off's.

Sign-off of route_32
--------------------

Run s12_01 (``signoff run`` without ``--record``, on a copy of route_32)
passed every timing, layout, deck and function check with setup +18.1 ps
at SS and hold +12.2 ps at FF, but failed two checks and missed one of the
release's own margins:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
           fail slew/func/SS: 3 pins over; worst hold25261/Y 0.3761 ns (at most 0.32), hold25260/Y 0.3515 ns (at most 0.32)
   FAIL  record       17 of 19 items passed
           fail synth_cells: 97182, recorded as 95111 (within 1.9e+03)
   clocks  slew/func/TT  59.987 ps (at most 60), u_config_registers.gen_origin[53].x_value[2]$_DFF_P_/CLK

* The hold cells were added by the ECO's hold repair beside the driver of a
  70 um net into the address pins of bank 19, so an ``HB1xp67`` drove the
  whole wire. The ECO's timer saw the new net without wires.
* The 32 flops of a configuration origin hang on one ``BUFx16f`` after the
  clock tree stage takes a level out under each clock gate. At TT their
  slew was 60.0 ps, against the 58 ps that release 1.2 asks for (56.1 ps in
  release 1.1).
* The record fails because the clamp adds 2,071 synthesized cells; the
  ``--record`` run of the release writes the new figures.

Fixes
-----

The clock tree stage now cuts every flattened leaf of more than 24 loads in
two along the longer side of its box, and the gate drives a second buffer
for the far half (61 leaves). The detailed router then stalled in route_34
with 13 markers, shorts between a net into eight data pins of bank 28 and
the RAM's M4 supply pins, and one open. The route stage now takes up the
nets named in markers and routes them again with every other net in place,
for at most two rounds. Route_35 went from 13 markers to 12 and to none.

The ECO now moves a new hold cell whose loads lie more than 10 um away to
the middle of its loads, so that the old driver keeps the long wire. The
placement that the split moved left the flow's timer at +6.9 ps on
route_35, so the ECO repairs setup to a margin: 12 ps gave +11.9 ps
(route_36) and 20 ps gave +20.1 ps register to register and +17.0 ps on
``code_ready`` (route_37, commit 4296aad). Routes 34 to 36 ran on the
working tree of commit 7f418f9 with these changes, which 4296aad commits.

The flow's own extraction with the kit's rules (TT and SS views, the
constraints of func) read the figures below. On route_32 it read 61.9 ps of
clock slew where sign-off read 60.0 ps, and 378.7 ps at ``hold25261`` where
sign-off read 376.1 ps.

==========================================  ==========  ==========  ==========
Flow's figures                              route_32    route_35    route_37
==========================================  ==========  ==========  ==========
Clock slew at TT, worst register pin        61.9 ps     40.6 ps     40.6 ps
Slew at SS, worst hold cell output          378.7 ps    275.3 ps    275.3 ps
Setup at SS, register to register           +13.3 ps    +6.9 ps     +20.1 ps
Setup at SS, ``code_ready``                 +10.4 ps    +2.7 ps     +17.0 ps
Hold at FF                                  +12.3 ps    +12.3 ps    +12.3 ps
clk_core skew and insertion (func)          38.5, 227.9  not run     46.4, 235.7
Placed standard cells                       121,297     121,782     122,672
==========================================  ==========  ==========  ==========

Against release 1.1
-------------------

==========================================  ===============  ===============
Figure                                      1.1 (eco_02)     route_37
==========================================  ===============  ===============
Spare clusters and cells                    none             132, 3,432
Spare area                                  none             329.1 um2
Standard cells in the flow's report         118,599          122,672
Cell area in the flow's report              19,559 um2       19,881 um2
Router violations                           0                0
clk_core skew and insertion (func, SS)      53.4, 244.0 ps   46.4, 235.7 ps
clk_in skew and insertion (func, SS)        2.6, 139.2 ps    5.6, 141.8 ps
==========================================  ===============  ===============

The sign-off figures of the release 1.2 layout are in the record of its
``--record`` run.
