First synthesis and the lane count
==================================

The first full-size synthesis took the RTL with LANES = 12 (commit 8f2f767
plus the lane and front units as they stood, flat, ASAP7 SS libraries, RVT,
LVT and SLVT mixed, registers kept). It gave 182,865 cells, more than twice
the 85,000 planned.

==================================  ========  =========================================
Unit                                Cells     Note
==================================  ========  =========================================
12 lanes                            108,084   9,007 each, against about 4,300 planned
Tile tracker                        30,722    68-bit record per slot, 122 slots
Read crossbar                       17,760    12 lanes
Address generator                   6,245
Configuration registers             6,144     61 origins of 32 bits
Dispatcher                          4,283
Top glue and reset synchronizers    2,541
Merger                              2,364
Ingress write and read              2,469
Scatter                             1,261
Tile bank wrappers                  900
Clock controllers                   88
Total                               182,865   RVT 84.5%, LVT 7.7%, SLVT 7.8%
==================================  ========  =========================================

Everything outside the lanes comes to about 74,800 cells, so even the
smallest lane count of the specification's range (7) would give about
130,000 cells with lanes of this size. That is above the 110,000 cells at
which sign-off still fits this machine.

Decision
--------

LANES is set to 7, the smallest value that keeps slack for per-tile
overhead (review finding R5), and the two largest units are being reduced:

* the lane, by one seen vector with a flash clear in place of two used in
  turn, and a packer that assembles 32-bit words instead of shifting across
  a 128-bit window;
* the tile tracker, whose per-slot record had a hold mux on every bit.

Keeping part of the record per group and ping/pong half was considered and
dropped, because a shared record is overwritten while an older tile of one
beamlet still waits. Run synth_02 gives what was done instead.

At 7 lanes the crossbar scales to about 10,400 cells. The next synthesis
record gives the counts after these changes and the final LANES.
