Sign-off of the release 1.2 layout
==================================

Run signoff_07 is ``make signoff SIGNOFF_ARGS=--record`` on the layout of
route_37 (commit 4296aad), with the spare cells of release 1.2. Sign-off
gave **SIGNOFF PASS** with 28 checks passed and frozen, antenna, rebuilt,
levels and faults not applicable, and wrote its figures to
``runs/signoff.csv``. It took 57 minutes at four cores beside the project
checks.

Every margin that release 1.2 asks for holds:

===========================================  ==============  ==============  ==========
Figure                                       Release 1.1     signoff_07      Asked
===========================================  ==============  ==============  ==========
Setup at SS, every mode                      +19.4 ps        +26.6 ps        +16 ps
Hold at FF, every mode                       +12.1 ps        +11.7 ps        +10 ps
Clock slew at TT, worst register pin         56.1 ps         33.2 ps         58 ps
clk_core skew and insertion, func            53.4, 244.0 ps  46.4, 235.7 ps  60, 380 ps
clk_core skew and insertion, shift           53.4, 241.6 ps  46.3, 233.3 ps  60, 380 ps
clk_in skew and insertion, func              2.6, 139.2 ps   5.6, 141.8 ps   60, 380 ps
SLVT share of cells                          9.7%            12.3%           32%
Static IR drop, VDD and VSS                  1.83%, 1.84%    1.83%, 1.84%    3%
Slew at SS, worst pin                        under 0.32 ns   0.273 ns        0.32 ns
DRC and LVS                                  pass            pass            pass
Placed cells (sign-off's count)              114,913         118,986
Cell area                                    19,451 um2      19,773 um2
Synthesized cells                            95,111          97,182
Power on the workload at TT                  439.7 mW        440.5 mW
Coverage, lines and branches                 99.4%, 98.3%    99.4%, 98.3%
Mutants caught, all and control              28/30, 20/20    28/30, 20/20
===========================================  ==============  ==============  ==========

The skew and insertion are those of the project's clock check with the 132
spare flops among the 29,490 clk_core and 685 clk_in sinks. The setup
margin grew because the ECO now repairs to 20 ps, and the clock slew fell
because large leaves are split between two buffers (``runs/route_32_spare_cells.rst``).
The worst setup path at SS runs from lane 2's statistics RAM into
``update_magnitude[1]``, so it rests on the RAM's typical-only view; the
worst hold path at FF is a scan input in the read crossbar. Power and IR
drop are estimates for the same reason.

The floorplan check holds the spares: 132 clusters on their grid points
(centroids at most 0.59 um off), the mix of every cluster, 5,808 of 5,808
inputs on their cluster's ties, 3,036 of 3,036 outputs open, no spare flop
on a chain, 6 spare flops on clk_in leaves and 126 on clk_core leaves, at
most 17.49 um from any point of the standard-cell area to a full cluster
(20 um allowed), and 329.1 um2 of spares, 1.66% of the standard cells. The
core utilization is 63.07% without spares and 63.75% with them (RAMs and
taps counted).

Three of the 37 project checks failed:

.. code-block:: text

   scan_en: slow  leaves and endpoints  ... 1 other ...  FAIL: 2 pins of no known kind, such as _108926_/B
   scan_en: slow  scan-enable inputs    29957 pins, worst setup +3628.1 ps  FAIL: 29957 found against 30089 in the block
   scan_en_damaged: weak_driver: the check failed, but not where expected
   equivalence: exit 2 (no answer) after 525 s

The scan-enable check counted the spare flops, whose SE is tied, among the
block's scan flops, and did not follow the test_mode AND through the
inverter pair that the setup repair put before one clk_scan gate enable.
Its weak-driver case sized down the tree's first driver, which on this tree
kept the slew at 308.8 ps, within the limit. The equivalence case turned
the first AND2 of the netlist into an OR2 and asked for "not equivalent",
but the checker ended undecided after its budget. Commit 3530d5d counts
spare flops apart, walks inverters, weakens the tree cell with the most
loads, and adds an equivalence copy with the first AND2 before a flop's D
input (not equivalent in 138 s), keeping the first copy, which the check
must fail. Each of the three then passed alone on the same layout.
