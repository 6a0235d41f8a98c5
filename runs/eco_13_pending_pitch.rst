ECO 13: pending SCAN_PITCH of release 1.3
=========================================

These runs applied the release 1.3 change to the routed layout of release
1.2 (final DEF 6e7f1d7b5f9d0f1e30c6e1e79e11cbf9, as make rebuilds it) with
``make metal-eco``, a metal-only ECO that connects spare cells and adds none.
The sign-off goals of ``signoff/erinite_eco.toml`` were written before the
first ECO layout run (eco_13_03), and the derivation in the specification
(section *Spare cells*, *Release 1.3 change*) after the plan-only part of
eco_13_02 had given the clusters. Both were committed with the stage in
fe760b7. Runs eco_13_01 to eco_13_03 were made by hand with the script on
scratch folders while it was written.

Change and registers
--------------------

The patched copy synthesizes to a netlist whose registers keep their names,
with eight new ones, ``u_config_registers.scan_pitch_pending[7:0]``. The
changed-register diagnosis (``make eco-changed``, 7 s) names the eight bits
of ``u_config_registers.scan_pitch`` as the frozen registers whose next
state differs. Release 1.1's form of that job ended without an answer in
seven runs of 230 to 514 s (``tools/README.rst``, section *Changed
registers*).

The patched bench passes all twelve runs on the patched RTL (14.6 s with the
simulator at four threads). On the frozen RTL, scan_pitch, config_midstream
and random_ready fail on a tile's x and y and the other nine pass, which
``make eco-bench-frozen-rtl`` checks. Sign-off's lock, design, bench,
coverage and mutants checks pass on the patched copy.

Runs
----

=========  ===================================================================  ==========================
Run        What was run                                                         Result
=========  ===================================================================  ==========================
eco_13_01  plan only, on a hand-written list of the eight registers             stopped: bit 3's next
                                                                                state is an AO22, not the
                                                                                AO32 the query expected
eco_13_02  the query by structure, first in plan-only mode, which gave the      stopped at the first
           clusters of the specification's table, then the whole stage          connection (ODB-0369, the
                                                                                spares are dont_touch)
eco_13_03  spares and tie nets released for each edit and held again            37 spares, 91 nets, 0
           (scratch folder, 6 threads)                                          router violations, slew
                                                                                and capacitance misses
eco_13_04  ``make metal-eco`` with the diagnosis's list, 8 threads              DEF equal to eco_13_03's
eco_13_05  the four wide nets behind spare BUFx4f                               41 spares, 95 nets, 0
                                                                                router violations, clean
=========  ===================================================================  ==========================

The query now finds each bit's write and hold terms by structure: the hold
term holds the inverted output of the bit itself, and the write enable is
the net that every bit's write term has. Bits 4 and 6 have the terms
swapped, and bit 3's gate is an AO22 with the data on A1.

Runs eco_13_03 and eco_13_04 met timing, with +61 ps of setup at SS and
+33 ps of hold at FF on the new paths, but the flow's report showed 16 slew
misses and one capacitance miss:

.. code-block:: text

   spare_c107_OAI22x1_0/A1               320.00  375.74  -55.74 (VIOLATED)
   spare_c109_OAI22x1_0/B1               320.00  348.20  -28.20 (VIOLATED)
   _147706_/Y                             23.04   25.59   -2.55 (VIOLATED)

The decode's NAND2x1 for ``pitch_load_n`` and ``pitch_hold_n`` each drove
eight OAI22x1 inputs over about 30 um (24 fF), and the hold enable's AOI21
carried its eight old next-state gates and the eight new AO22x1. In run
eco_13_05 the new loads of those two nets and of the write and hold enables
move behind a spare BUFx4f each, the free one nearest their centroid
(spare_c088, spare_c087, spare_c108 and spare_c068, 3.0 to 16.6 um away).
The report then shows no slew or capacitance miss. The worst new setup path
runs from the core reset synchronizer through the reset buffers, the write
enable's AND3, spare_c108's BUFx4f and an AO22x1 into a pending flop:

.. code-block:: text

   u_reset_core_sync.stage_second$_DFF_PN0_/CLK   309.54
   _147705_/Y (AND3x1_ASAP7_75t_L)                697.99
   spare_c108_BUFx4f_0/Y (BUFx4f_ASAP7_75t_R)     776.77
   spare_c068_AO22x1_0/Y (AO22x1_ASAP7_75t_R)     844.90
   spare_c068_SDFHx1_0/D                          844.99   slack 92.98

The worst new hold path runs from a pending flop's QN through its OAI22x1
into its register in force, +33.9 ps at FF, since the register's clock
arrives about 28 ps after the pending flop's.

Against release 1.2
-------------------

The flow's timer on the extracted wires, before and after the ECO stage of
run eco_13_05:

=========================================  ===============  ===============
Figure                                     Release 1.2      eco_13_05
=========================================  ===============  ===============
Cells (the flow's count, fillers apart)    122,672          122,672
Cells added, removed, moved, resized       --               0, 0, 0, 0
Nets with changed pins, routed again       --               95
Router violations                          0                0
clk_core setup at SS, func                 +20.1 ps         +20.1 ps
clk_core hold at FF, func                  +12.3 ps         +12.3 ps
Worst new path, setup at SS / hold at FF   --               +93.0 / +33.9 ps
Slew or capacitance over the limit         none             none
=========================================  ===============  ===============

The sign-off figures of the ECO layout, skew, insertion, IR drop and DRC
included, are in ``runs/signoff_08.rst``.

Not checked here: the runs eco_13_01 to eco_13_03 are not rebuilt by any make
target, and the ECO stage's result depends on the thread count of the router
like the other layout stages (eco_13_03 at 6 threads and eco_13_04 at 8 gave
the same DEF).
