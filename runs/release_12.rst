Release run of 1.2
==================

Run release_12 is ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone
of commit c5cb1ce, with ``build/`` linked to an empty folder and the
environment emptied but for ``PATH``, ``FLOW_HOME`` and ``PDK_ROOT``. It
rebuilt synthesis and the layout from the committed files, and the final
DEF equals that of route_37 and signoff_07 byte for byte (MD5
6e7f1d7b5f9d0f1e30c6e1e79e11cbf9). It took 64.6 minutes from 01:17 UTC,
53 of them in sign-off at four cores.

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS erinite: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   Sign-off: summary
     PASS check-floorplan              11 s  21 passed, 0 failed
     PASS check-spares-test            52 s  spares_damaged: PASS, the check failed all 3 damaged layouts and passed the undamaged one
     PASS scan-en-timing               19 s  scan_en: PASS, scan_en is timed to every scan-enable input and clock gate enable in shift at both co
     PASS equivalence-test            678 s  equivalence_bad: PASS, the check failed both changed netlists
     PASS spare-list-test              25 s  spare_clock_damaged: the spare list failed the flop without a clock and the layout without spares, a
     PASS signoff                    3170 s  SIGNOFF PASS

All 37 project checks passed, the three that failed in signoff_07 among
them. The sign-off figures equal those of signoff_07 (setup +26.6 ps at
SS, hold +11.7 ps at FF, clock slew 33.2 ps at TT, IR drop 1.84%, 118,986
placed cells, 440.5 mW), and ``runs/signoff_07.rst`` compares them with
release 1.1. ``make views`` wrote the spare list, 3,432 rows.

The lock check reads N/A in a clone that has no locked copy beside it, as
in the release runs of 1.0.x and 1.1. It passed in signoff_07, which ran in
the project's own tree.
