Release run of 1.4
==================

Run release_14 is ``make signoff SIGNOFF_ARGS=--release`` on a clone of
commit 519f375 with ``build/`` linked to an empty folder and the
environment emptied but for the path and the kit's variables. The clone was
made at commit 12941e8 at 19:34 UTC, where ``make eco`` built synthesis and
the layout from nothing in 25 minutes. The clone was then brought to
519f375, whose later commits change no input of the layout stages (the
content stamps kept every stage), and ``make signoff`` ran from 20:47 to
22:00 UTC beside a CI rehearsal and a run of sign-off's function checks.
The final DEF equals that of signoff_09 byte for byte (MD5
3cebd1ec78f4ebd2db01393125d85aeb).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3982 s
   PASS  mutants      2 of 2 items passed, 4189 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS erinite: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

All 41 project checks passed, two of them with the misses that
``signoff/pending`` lists:

.. code-block:: text

   PASS check-reset-reach            71 s  Reset reach: PASS
   PASS ingress-fifo-bench            0 s  Ingress FIFO unit bench: PASS
   PASS equivalence-test           1084 s  equivalence_bad: PASS with listed misses in and2_before_register
   PASS handoff-sdc-test            407 s  handoff_sdc_band_removed: PASS with listed misses in scan_en_setup_removed, scan_en_hold_removed
   PASS signoff                    4196 s  SIGNOFF PASS

The record check compared the figures with those of signoff_09 and found
all 19 within their bounds. The lock check reads N/A in a clone without the
locked copy beside it, as in the earlier release runs; it passed in
signoff_09 in the project's tree. The mutant draw left the same three
survivors as signoff_09, among them survivor 15, which the bench case of
commit be5e64b, after the release commit, catches.
