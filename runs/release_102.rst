Release 1.0.2
=============

The release run was made once, from a fresh clone of commit 120cf17 with
``build/`` linked to an empty folder outside the checkout::

    make signoff SIGNOFF_ARGS=--release TIMING_RUN=release_102

It rebuilt the layout of release 1.0.1 byte for byte (final DEF as in runs
signoff_06 and release_101), ran the 33 project checks beside the sign-off,
and ended in SIGNOFF PASS under the release bars. Its record check compared
19 figures with ``runs/signoff.csv`` (written by signoff_06) and found all
within the limit. Each of the 17 figures of that table came out equal to its
recorded value, so no figure moved. The whole command took 63 minutes, the
sign-off 52 of them at four cores.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 1649 s
   PASS  exceptions   3 of 3 items passed, 2947 s
   PASS  clocks       21 of 21 items passed, 2948 s
   PASS  sdc          31 of 31 items passed, 2948 s
   PASS  drc          3 of 3 items passed, 3005 s
   PASS  mutants      2 of 2 items passed, 3115 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS erinite: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check does not apply in the clone, which has no locked copy beside
it. The sign-off judges the working constraints, which are those of release
1.0.1.

Hand-off SDC
------------

``make views`` wrote one SDC per mode for both corners, with the same guard
bands as run handoff_sdc_01 and files equal byte for byte to that run's
(7.9 ps on the ``scan_out`` setup budget and 8.0 ps on its hold budget in
shift, none elsewhere). The check and its tests, as ``make signoff``
printed them:

.. code-block:: text

   PASS views                       240 s  Views: one SDC per mode in build/erinite/views/sdc and one per mode and corner in build/erinite/view
   PASS handoff-sdc-check           100 s  handoff_sdc: PASS, no endpoint reads more than 1 ps more slack than with the working constraints, an
   PASS handoff-sdc-test            135 s  handoff_sdc_band_removed: PASS, the check failed every copy with a band removed or raised too far
   PASS handoff-sdc-reference-test    4 s  handoff_sdc_no_flop: PASS, the writer stops when no standard-cell flop of the domain qualifies
   PASS handoff-sdc-per-corner-check  103 s  handoff_sdc: PASS, the hand-off SDC times every group as the working constraints do
   PASS handoff-sdc-per-corner-test  176 s  handoff_sdc_budget_removed: PASS, the check failed every damaged copy

The ``scan_out`` rows of the check at the corner of each band:

.. code-block:: text

   handoff_sdc: shift    slow  scan_out             setup working     16 ends  +4234.654 ps  hand-off     16 ends  +4225.121 ps  excess -22.949 to -1.947 ps  pass
   handoff_sdc: shift    fast  scan_out             hold  working     16 ends    +54.898 ps  hand-off     16 ends    +44.151 ps  excess -15.325 to -0.069 ps  pass
   112 passed, 0 failed

Rebuild by content
------------------

Every layout stage, view and check is now redone when the content of its
inputs changes, and only then. This was shown once by hand on commit facd5fc
in a fresh clone, with a copy of a complete build folder beside it. No
script of the project tests it.

=====================================================  ==============================================================  ==================
Change                                                 What ran                                                        Final layout
=====================================================  ==============================================================  ==================
every committed file touched, then ``make eco views``  nothing (5 s); ``check-vt``, ``check-clock-tree``,              unchanged
                                                       ``handoff-sdc-check``, ``equivalence`` and ``timing-summary``
                                                       reported their inputs unchanged since their last pass
a comment added to ``constraints/shift.sdc``, then     synthesis (netlist unchanged), floorplan, place, cts, global,   DEF unchanged,
``make eco views``                                     route, fill and the ECO, the timing views and the hand-off      ``final/`` and the
                                                       SDC steps, in 13 minutes                                        GDS not rewritten
the change reverted, then ``make eco views`` and the   the same stages again, then the checks on their last passes     unchanged
four checks                                            but ``equivalence``, which reads the synthesis run folder
=====================================================  ==============================================================  ==================

The power grid and scan stages did not rerun after the change, because the
floorplan database that they read came out the same. The final DEF kept its
md5 (a0ca2bc035d7e13aff3d90ad32208366) throughout. A CI run (``.ci/run``) on
a clean clone of facd5fc passed in 25 minutes and built the same final DEF
from an empty folder.

Not covered
-----------

The stamps hash the command lines of the tools but not their binaries, so a
tool update does not by itself rebuild a stage. The equivalence check hashes
the whole synthesis run folder, whose logs change at every synthesis, so it
runs again whenever synthesis does even when the netlist is the same.
