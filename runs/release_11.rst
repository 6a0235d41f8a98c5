Release 1.1
===========

The release run was made once, from a fresh clone of commit d923289 with
``build/`` linked to an empty folder outside the checkout::

    make signoff SIGNOFF_ARGS=--release TIMING_RUN=release_11

It rebuilt the released layout byte for byte (final DEF as in releases 1.0.1
and 1.0.2), applied the release 1.1 ECO, whose final DEF equals that of run
eco_02 byte for byte, and then signed off each layout in turn beside its
project checks. Both configurations ended in SIGNOFF PASS under the release
bars, each record check finding all 19 figures within the limit of
``runs/signoff.csv``. The whole command took 122 minutes, the two sign-offs
55 and 52 minutes of it at four cores.

Release 1.0.x, ``signoff/erinite.toml`` on ``build/erinite``, with all 33
project checks passed beside it:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS erinite: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Release 1.1, ``signoff/erinite_eco.toml`` on ``build/erinite_eco``, with all
21 project checks of the ECO layout passed beside it:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 438 s
           note: placement: frozen.except allows 5 changes
   PASS  slack        63 of 63 items passed, 1410 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS erinite_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

=====================  ======================  =====
Figure                 Release 1.1             Goal
=====================  ======================  =====
``cells_added``        45                      220
``cells_removed``      5                       290
``cells_moved``        0                       0
``cells_resized``      0                       none
``nets_rerouted``      98                      250
Setup at SS            +19.4 ps                met
Hold at FF             +12.1 ps                met
Placed cells           114,913                 none
Static IR drop         1.84%                   3%
Clock slew at TT       56.1 ps                 60 ps
=====================  ======================  =====

Among the checks of the ECO layout, the scan shift simulation flushed all 16
chains of 29,957 flops through the ECO netlist, the equivalence check proved
the ECO netlist equal to the patched RTL, and the patched bench failed on the
frozen RTL in exactly the runs of the change. The sign-off's gatesim check
ran the patched bench's 12 runs on the patched synthesis netlist and on the
ECO layout's netlist and passed all 24. The checks of the released
layout proved its netlist equal to the frozen RTL.

The lock check does not apply in the clone, which has no locked copy beside
it. The ECO goals stand as committed in dc92d97, before the first ECO run.
