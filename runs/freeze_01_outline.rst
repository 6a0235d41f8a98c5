RTL freeze and the outline
==========================

The RTL is frozen at commit cbc875f, the last change being the scatter's
write select that the four-state simulation called for. The outline was
fixed from the placed area of that RTL, in run route_13 (commit 5208eef,
``make eco`` from a clean build folder).

==========================================  ==============
Figure                                      Value
==========================================  ==============
Synthesized cells                           95,111
Synthesized standard-cell area              15,635 um2
Area added by the scan flops                2,185 um2
Placed standard cells with taps             18,870 um2
RAMs, 39 of 8.36 x 33.6 um                  10,955 um2
Placed design area                          29,825 um2
Core at 62% utilization                     47,560 um2
Core as built, 572 rows                     313.20 x 154.44 um
Die, 2:1 with the core margin               317.52 x 158.76 um
Placed utilization                          62%
==========================================  ==============

The floorplan script derives the core from the synthesized area, the scan
growth, 4% for taps and repair, and the RAMs, and rounds the height to 572
rows so that the mirrored north RAM row stays on the M4 tracks. An RTL change
after this commit needs a reason from a report, a review or a failing test,
written in its commit.
