Release run of 1.3
==================

Run release_13 is ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone
of commit 145800b, with ``build/`` linked to an empty folder. It rebuilt
synthesis and the release 1.2 layout from the committed files, then the
patched copy, its synthesis, the changed registers and the release 1.3 ECO
layout, and signed off both configurations one after the other. The final
DEF of release 1.2 equals that of signoff_07 and release_12 byte for byte
(MD5 6e7f1d7b5f9d0f1e30c6e1e79e11cbf9), and the ECO layout's equals that of
eco_13_05 and signoff_08 (MD5 9df01f11b2b63c52cb49ad88b6f24f27). It took
146 minutes from 05:27 UTC, beside two CI rehearsals.

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS erinite: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS erinite_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   Sign-off: release 1.2 passed, release 1.3 passed

All 37 project checks of release 1.2 and all 25 of release 1.3 passed,
among them on the ECO layout:

.. code-block:: text

   PASS ingress-bench                 2 s  Ingress unit bench: PASS
   PASS check-floorplan-eco          15 s  22 passed, 0 failed
   PASS check-spares-eco-test        53 s  spares_eco_damaged: PASS, the check failed both damaged copies and passed the undamaged ECO layout
   PASS equivalence                  38 s  equivalence: PASS, the netlist equals the RTL in functional mode
   PASS equivalence-test           1282 s  equivalence_bad: PASS, the check failed all 3 changed netlists
   PASS signoff                    3623 s  SIGNOFF PASS

The sign-off figures equal those of signoff_07 for release 1.2 and of
signoff_08 for release 1.3, whose records they were compared with.
``runs/signoff_08.rst`` compares release 1.3 with release 1.2.

The lock check reads N/A in a clone that has no locked copy beside it, as
in the earlier release runs. It passed in signoff_07 and signoff_08, which
ran in the project's own tree. ``make check-eco-wiring`` and its test came
after the release commit, so this run did not include them. They pass on
the same ECO layout in the project's tree and in CI.
