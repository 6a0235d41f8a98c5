First passing sign-off
======================

The full sign-off ran on the layout of run route_15 (commit f2ee28a, the RTL
at its freeze, the ECO on extracted wires) with every check and the figures
recorded::

    signoff run signoff/erinite.toml -D layout=build/route_15 -j 5 --record

``build/route_15`` holds the stages of route_15 (the folder had another name at the time of the run), which a clean checkout of
commit 834998b rebuilt in CI with the same ECO, cell for cell. The run took
53 minutes at five cores and up to about 27 GB of memory, with 121,774
placed cells (125,460 with taps).

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1817 s
   PASS  slack        63 of 63 items passed, 1834 s
   PASS  drc          3 of 3 items passed, 3058 s
           note: the deck ran on 103 of the die's 512 windows; --seed draws others
           note: 74153 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3156 s
   PASS  clocks       21 of 21 items passed, 3206 s
   PASS  sdc          31 of 31 items passed, 3206 s
   SIGNOFF PASS erinite: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed. The ones that do not apply are frozen (no ECO baseline),
antenna (the kit has no antenna rules), rebuilt (no committed view), levels
(one flat level), faults (no project fault listed) and record (this run wrote
``runs/signoff.csv``, the baseline of later runs).

The deck check had not finished in run signoff_01. On the earlier layout of
route_13, a deck run alone (``--only drc``) also passed, so the markers of
GCUT.AUX.1, V1.M2.EN.2, M4.W.5 and the like that the windows' own reports
showed in that run lie at window edges and are not counted.

==============================  ========================  ========================
Figure                          signoff_01 (route_13)     signoff_02 (route_15)
==============================  ========================  ========================
Verdict                         stopped in drc            SIGNOFF PASS
Electrical                      81 slew misses, 16 ports  pass
Worst setup, func SS            +21.0 ps                  +21.0 ps
Worst hold, FF                  +5.8 ps                   +8.2 ps
Port skew, clk_core at SS       not reached               10.7 ps of 35.5 ps
Power on the workload (TT)      not recorded              439.4 mW, 379.2 in RAMs
Static IR drop                  pass                      1.83% VDD, 1.84% VSS
Coverage, lines and branches    99.4%, 98.3%              99.4%, 98.3%
Mutants caught                  not reached               28 of 30, 20 of 20
==============================  ========================  ========================

Figures on paths that touch the RAM, and the power and IR drop, rest on the
RAM's typical-only view and are estimates. The mutant survivors are a chunk
queue flag that the merger masks at the top, which the lane bench now
catches (``make lane-mutant-test``), and a clamp bound whose change gives the
same outputs at the only input where it acts.
