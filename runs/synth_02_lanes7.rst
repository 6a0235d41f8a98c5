Synthesis at seven lanes
========================

After LANES went to 7 (run synth_01), the lane and the front units were cut
down and the block was synthesized again, flat, at the slow corner with the
func constraints (commit c75cbf0, ``make synth``).

Changes
-------

* Lane: one seen bit per statistics word with a flash clear in place of two
  256-bit vectors used in turn, the statistics RAM written from the U output
  register (three bypasses instead of four), three fetched words buffered
  instead of four. 8,757 to 7,137 cells, 2,192 to 1,683 registers.
* Tracker: every slot's 68-bit record is written through its own clock gate,
  whose enable comes straight from a flop, instead of a hold mux on every
  bit. 34,493 to 19,406 cells when synthesized alone.
* Configuration: each origin register gated the same way. 6,280 to 4,473
  cells alone.
* Scatter: the bank-side stage holds inverted values, which removes 768
  inverters in front of the bank pins.

A per-word seen bit makes the two halves of a first write differ, so each
statistics RAM has 64 distinct data nets instead of 32, which costs hold
buffers later. It saves about 380 cells per lane at synthesis, more than the
buffers are expected to cost.

Result
------

==============================  ==============  ========================
Figure                          synth_01        synth_02
==============================  ==============  ========================
LANES                           12              7
Cells, flat netlist             about 178,000   94,971
Registers                       not recorded    29,993
Cell area (um2)                 not recorded    26,362
Cells per lane                  9,007           7,346
Tracker                         30,722          16,704
Read crossbar                   17,760          11,004
SLVT share                      7.8%            3.9%
Worst clk_core slack            not recorded    +1 ps (layout estimate)
==============================  ==============  ========================

The per-unit figures come from a second run that keeps every module, which
counts 98,994 cells in all.

94,971 cells is about 12% above the 85,000 of the plan. LANES stays at 7, the
smallest value that leaves slack for per-tile overhead, and the workload run
of the testbench gives 9.87 Gpixel/s against the 8.0 required. The
clock-controller, tree and hold cells come on top, which leaves the final
netlist near the 110,000 cells at which sign-off fits this machine.
