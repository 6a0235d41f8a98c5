Release 1.0.1
=============

The release run was made once, from a fresh clone of commit ec55fb1 with
``build/`` linked to an empty folder outside the checkout::

    make signoff SIGNOFF_ARGS=--release TIMING_RUN=release_101

It rebuilt the layout byte for byte as in runs signoff_06 and route_30 (same
final DEF), ran the 30 project checks beside the sign-off, and ended in
SIGNOFF PASS under the release bars. Its record check compared 19 figures
with ``runs/signoff.csv`` (written by signoff_06) and found all within the
limit. The sign-off took 54 minutes at four cores, beside a CI run of the
same commit for its first half hour, and the whole command about 64.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1487 s
   PASS  slack        63 of 63 items passed, 1499 s
   PASS  exceptions   3 of 3 items passed, 2897 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/shift.sdc:46, constraints/shift.sdc:47
   PASS  constrained  26 of 26 items passed, 2898 s
   PASS  clocks       21 of 21 items passed, 2898 s
   PASS  sdc          31 of 31 items passed, 2899 s
   PASS  drc          3 of 3 items passed, 3074 s
   PASS  mutants      2 of 2 items passed, 3229 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS erinite: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check does not apply in the clone, which has no locked copy beside
it. The multicycle pair in the note is the ``scan_en`` to ``scan_out``
feed-through, whose tester order the scan shift simulation asserts.

``scan_en`` is timed in shift in this run. The project's ``scan_en`` check
printed, among its lines:

.. code-block:: text

   scan_en: slow  scan-enable inputs          29957 pins, worst setup +3571.9 ps  pass
   scan_en: slow  clk_scan gate ENA, clk_in       1 pins, worst setup +3793.6 ps, worst hold +642.4 ps  pass
   scan_en: slow  clk_scan gate ENA, clk_core      1 pins, worst setup +3713.0 ps, worst hold +741.1 ps  pass
   scan_en: fast  scan-enable inputs          29957 pins, worst hold +50.0 ps  pass
   scan_en: fast  clk_scan gate ENA, clk_in       1 pins, worst setup +4218.1 ps, worst hold +339.1 ps  pass
   scan_en: fast  clk_scan gate ENA, clk_core      1 pins, worst setup +4177.0 ps, worst hold +398.0 ps  pass

The new project checks, as ``make signoff`` printed them (the other 21 are
as in run release_10):

.. code-block:: text

   PASS controller-sim-test           0 s  controller_scan_en_ignored: PASS, the bench failed the copy on the scan gate, 98 clk_scan edges pass
   PASS scan-shift-test              16 s  scan_strobe_early: PASS, 2 runs failed by the strobe order alone
   PASS scan-en-timing               12 s  scan_en: PASS, scan_en is timed to every scan-enable input and clock gate enable in shift at both co
   PASS scan-en-timing-test          29 s  scan_en_damaged: PASS, the check failed every damaged case
   PASS handoff-sdc-check            89 s  handoff_sdc: PASS, the hand-off SDC times every group as the working constraints do
   PASS handoff-sdc-test            160 s  handoff_sdc_budget_removed: PASS, the check failed every damaged copy
   PASS signoff                    3237 s  SIGNOFF PASS

``signoff/pending`` holds one project row, the miss of one hand-off SDC per
mode (``make handoff-sdc-one-file-check``, not part of ``make signoff``),
which the sign-off does not judge. The hand-off views are the six SDC files
per mode and corner that ``make views`` writes, with the rest of the views.
