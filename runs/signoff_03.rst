Sign-off on the restitched chains
=================================

The full sign-off ran on the layout of run route_20 (commit d3d86da, the
chains restitched by clock leaf after the clock trees) with every check and
the figures recorded::

    signoff run signoff/erinite.toml -D layout=build/route_20 -j 5 --record --out build/signoff/full

``build/route_20`` holds the stages of route_20. The layout folder and the output folder of the second draw below had other names at the time of the runs. A clean checkout of commit
d3d86da rebuilt them in CI (``.ci/run``, 34 minutes) with the same final
netlist, DEF and chain file, byte for byte. The sign-off took 68 minutes at
five cores, beside that CI run.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 2042 s
   PASS  electrical   19 of 19 items passed, 2028 s
   PASS  crossings    9 of 9 items passed, 398 s
   PASS  drc          3 of 3 items passed, 3708 s
           note: the deck ran on 103 of the die's 512 windows; --seed draws others
           note: 74601 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3850 s
   PASS  clocks       21 of 21 items passed, 4025 s
   PASS  sdc          31 of 31 items passed, 4025 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS erinite: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed; the same six do not apply as in signoff_02 (no ECO
baseline, no antenna rules in the kit, no committed view, one flat level, no
project fault listed, and this run wrote ``runs/signoff.csv``). The crossing
check passed with the new chain ends, so no chain ends on a synchronizer's
first stage.

==============================  ========================  ========================
Figure                          signoff_02 (route_15)     signoff_03 (route_20)
==============================  ========================  ========================
Verdict                         SIGNOFF PASS              SIGNOFF PASS
Placed cells                    121,774                   112,552
Standard cell area              19,898 um2                19,292 um2
Utilization of the core         64.0%                     62.8%
Worst setup, func SS            +21.0 ps                  +22.3 ps
Worst hold, FF                  +8.2 ps                   +8.2 ps
Port skew, clk_core at SS       10.7 ps of 35.5 ps        11.5 ps of 35.5 ps
Worst data slew at SS           0.305 ns of 0.32          0.281 ns of 0.32
Power on the workload (TT)      439.4 mW, 379.2 in RAMs   439.3 mW, 379.2 in RAMs
Static IR drop                  1.83% VDD, 1.84% VSS      1.83% VDD, 1.84% VSS
Wire length                     988,162 um                981,951 um
Coverage, lines and branches    99.4%, 98.3%              99.4%, 98.3%
Mutants caught                  28 of 30, 20 of 20        28 of 30, 20 of 20
==============================  ========================  ========================

The worst setup path at SS starts at lane 5's statistics RAM, and the worst
hold path at FF lies in lane 0's statistics update. Figures on paths that
touch the RAM, and the power and IR drop, rest on the RAM's typical-only
view and are estimates. The mutant survivors are the same two as before
(``lane_packer.v`` line 125, which the lane bench catches, and
``lane_error.v`` line 20, whose change gives the same outputs at the one
input where it acts).

Since the deck check reads 103 of the die's 512 windows, it was run once more
on the same layout with another draw of windows::

    signoff run signoff/erinite.toml -D layout=build/route_20 -j 4 --only drc --seed 7 --out build/signoff/drc_seed7

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1406 s
           note: the deck ran on 103 of the die's 512 windows; --seed draws others
           note: 73865 markers lie in 18 rules that stock blocks break too, and are not judged

How far the two draws overlap was not read, so at least 103 and at most 206
of the 512 windows have been checked.
