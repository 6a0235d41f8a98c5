Designed pin order, frozen outline and clock skew margin
========================================================

Run route_27 below passed every project check but failed sign-off on clock
slew (run signoff_04), and run route_28 replaced it; see the section *Run
route_28* at the end.

The layout was closed again on the frozen outline (317.52 x 158.76 um) with
the west and east pins at fixed M4 tracks in bus order (commits 6a89cb3 and
3de01f7). Runs route_22 to route_27 took it there from the placement of a
new floorplan, each from the synthesized netlist of the frozen RTL at eight
router threads. Run route_27 is the result. The clean-checkout sign-off
(run signoff_04) rebuilds it from commit 568c7ce.

Pins and port registers
-----------------------

With the pins in a 23.6 um group at the middle of the west edge, the placer
put the pixel capture registers 15 to 75 um south of them, pulled towards
the FIFO. The placement stage now fixes each of the 219 registers that a
west or east pin reaches in the row level with its pin, 0.54 um in from the
core edge, before the first global placement.

Clock skew
----------

On route_20, clk_core reached the RAMs at 185 to 218 ps and the flops at 187
to 242 ps. Traced sink by sink on the extracted wires, the 10,248 flops
behind the 183 functional clock gates had a median of 224 ps against 197 ps
for the 19,130 on ungated leaves, and the 61 configuration origin gates in
the west part of the tracker area gave the latest, 238 to 242 ps. The tree
builder had given each gate two or three levels of buffers for 32 or 68
flops, balanced on estimated wires that showed only 28 ps of spread. The
earliest sinks were RAM clock pins of banks 12 to 14 near the die centre.

The clock tree stage now takes out the level under the first buffer of each
gate. That leaves the RAM branch and the lanes, where the statistics loop's
worst path starts at the RAM, as they were.

==================================  ===========================  ========================
Figure                              route_20                     route_27
==================================  ===========================  ========================
clk_core skew, func, shift,         57.4 ps                      42.7 ps
capture
clk_core insertion, func            242.3 ps                     228.3 ps
clk_core flops, func                187 to 242 ps                185.6 to 228.3 ps
clk_core RAM clock pins, func       185 to 210 ps                186.3 to 218.0 ps
Latest sink                         configuration origin flop    tracker record flop
clk_in skew, insertion              1.5 ps, 137.0 ps             2.4 ps, 139.0 ps
Clock buffers                       3,257                        2,546
Hold cells                          3,887                        4,075
Global route, edges over the cut    20                           10
capacity
Router violations                   0                            0
Cells added by the ECO              38                           90
clk_core setup after the ECO,       +19.7 ps                     +5.2 ps
flow's session with all scenes
clk_core setup, one scene at SS     +30.5 ps                     +31.0 ps
clk_core hold after the ECO         +8.3 ps                      +9.3 ps
Standard cells after the ECO        116,238                      117,712
==================================  ===========================  ========================

The flow's own session loads every mode at both corners, and there the
worst clk_core setup after the ECO is the ``code_ready`` input into the
output buffer's data registers, timed against a mean clk_core arrival that
takes both corners into account. Timed with one scene at SS, as sign-off
times, that path has +31.0 ps, and the statistics loop +32.8 ps.

Attempts
--------

==========  =============================================  =========================================================
Run         Change                                         Result
==========  =============================================  =========================================================
route_22    pins at their tracks                           global route: 20 edges over the cut capacity, one of
                                                           them 2 tracks over, in the tracker area; stopped at the
                                                           gate
route_23    a level taken out only where the estimated     the estimate put every leaf within 28 ps, so no branch
            arrival was 48 ps past the earliest            qualified; stopped, and the rule was made structural
route_24    port registers fixed, configuration            global route: 56 edges, one 2 tracks over, in the
            branches flattened                             tracker and configuration area packed to 77 to 83%
route_25    gated flops padded by a site                   16 edges, one of 23 tracks used against a cut capacity
                                                           of 21, so 0.3 under the real one; the gate was changed
                                                           to count the real capacity, then 0 router violations,
                                                           skew 54.6 ps with tracker records latest at 240 ps
route_26    also the 30 tracker gates of the same shape    91 of 183 gates flattened, flops still up to 239 ps at
                                                           the route stage; stopped (its tree was then rebuilt by
                                                           a later make call, so it has no final result)
route_27    one level out under every gate                 skew 42.7 ps, 0 router violations, no negative slack
==========  =============================================  =========================================================

Two script faults stopped route_23 and route_24 at the clock tree stage
before their results (a bracket, and an instance read after it was
destroyed); both were fixed and the stage run again.

What was not done
-----------------

The scan shift simulation passed on route_25 (16 chains of 29,957 flops).
On route_27 it runs in the clean-checkout sign-off. The sign-off's own
figures for route_27 are in the record of run signoff_04.

Run route_28
------------

In route_27, 30 of the tracker's gates had two levels, and taking one out
put all 68 flops of a slot record on one ``BUFx16f``. Sign-off found up to
174 ps of clock slew at TT on 1,981 of those flops, against 60 ps
(``runs/signoff_04.rst``). From commit 93d83bc the level is taken out only
where the first buffer then drives at most 40 pins, which serves 153 of the
183 gates (the 61 configuration origins and the 92 three-level tracker
branches). Run route_28 started from the placement of route_27.

===============================  =======================  =======================
Figure                           route_27                 route_28
===============================  =======================  =======================
Gates with a level taken out     183                      153
clk_core skew, every mode        42.7 ps                  54.6 ps
clk_core insertion, func         228.3 ps                 240.2 ps
Latest sink                      tracker record flop      tracker record flop
                                                          behind a two-level gate
Clock buffers                    2,546                    2,899
Hold cells                       4,075                    4,190
Router violations                0                        0
Cells added by the ECO           90                       89
Standard cells after the ECO     117,712                  118,111
===============================  =======================  =======================

The margin on the skew limit is now 5.4 ps, 0.6 ps short of the 10% aimed
at. The latest sinks are the flops behind the 30 two-level tracker gates at
up to 240.2 ps, which the flattening cannot serve without breaking the
clock slew. Removing the first buffer of those branches instead, so that the
gate drives its leaf buffers, was not tried. The clean-checkout sign-off of
this layout is run signoff_05 (``runs/signoff_05.rst``).

