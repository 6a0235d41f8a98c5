Layout of release 1.4
=====================

Release 1.4 mends two faults of release 1.3 in the RTL and is laid out anew
from the sources, which now hold the release 1.3 change as well (commit
25fe427). Runs route_38 to route_41 built it with `make eco` from the
floorplan stage onward, with four placement threads and eight router
threads. Sign-off run s14_01 judged route_38 in part.

The faults
----------

* A frame-start beat set every group's ping/pong bit to 1, so the first tile
  of each group went to slot 2b + 0. Back to back at the usual rate that
  slot still held the last tile of the frame before, and the new tile was
  dropped. The address generator now keeps each group's alternation at a
  frame start, and a group in mid-tile reuses the slot of the tile that it
  abandons (commit b88785c).
* The ingress FIFO's write enable took the asynchronously asserted resets
  straight to the D pins of the pointer flops and the FIFO words, which a
  reset of one domain does not clear, so a reset inside the spread of the
  enable's arrival could step some pointer bits and not others. The resets
  now reach the pointers and words only through flops of their clock
  (commit 3d48695). The address generator's tile coordinates, which the core
  reset does not clear either, lost their reset term.

Runs
----

Route_38 (commit 3d48695) closed in one pass: +21.8 ps of setup and +12.6
ps of hold in the flow's timer after the repair ECO, no router violation.
Sign-off run s14_01 on it passed crossings, placement, grid, LVS, equiv,
rtl, power, IR, parasitics, electrical, slack (63 of 63), corners and
routing. Its bench, gate simulations and coverage failed only because the
model and testbench still held the old frame-start rule, and it was stopped
before the deck, clock and mutant checks once the RTL had to change again.

Two RTL changes followed. Under the new rule the address generator's
``completing`` term can never be 1, which the work on the testbench
showed, and the
FIFO unit bench, which no make target had run, failed on the first FIFO
change: the read side's beat flag took the resets only through the
registered copy, popped one more beat at a reset's first edge and
delivered beats from before a reset up to two core cycles after it (7
errors). Commit e53f7de removes the term and lets the flag take the resets
unregistered as well. Route_39 was stopped in synthesis for that change.

Route_40 (commit db6c22d) failed in detailed routing with one open pin on
M1 at (184.06, 138.49) um:

.. code-block:: text

   Violations left: 1 Open.
     1 at ( 184.06 138.49 ) - ( 184.06 138.49 ): more nets than tracks
   Route: 1 router violations after round 2
   Error: route.tcl, 78 Route: 1 router violations left

The marker rounds routed net7189 alone again twice and left the same open.
From the second round they now also take up the signal nets of every cell
within 2 um of a marker, for at most three rounds (commit 12941e8).
Route_41 rebuilt from global routing:

.. code-block:: text

   Route: 6 router violations
   Route: round 1, routing 1 nets again: net7189
   Route: 1 router violations after round 1
   Route: round 2, routing 99 nets again: net7189, _031797_, ...
   Route: 0 router violations after round 2

The synthesized netlist of route_40 has 95,045 cells (97,182 in release
1.2, 95,032 in the synthesis of the release 1.3 copy).

==========================================  ===============  ===============
Flow's figures                              route_38         route_41
==========================================  ===============  ===============
Setup at SS after the tree (func)           +19.7 ps         +8.2 ps
Setup at SS after routing (func)            +41.3 ps         +2.8 ps
Setup at SS after the repair ECO            +21.8 ps         +20.1 ps
Hold at FF after the repair ECO             +12.6 ps         +12.5 ps
Cells added by the repair ECO               825              704
Standard cells in the flow's report         120,280          121,762
Router violations                           0                0 (round 2)
==========================================  ===============  ===============

The ingress region of the spare stage grew from (2.3, 8.1)-(22.3, 91.3) um
in route_38 to (2.3, 12.4)-(101.7, 91.3) um in route_41, because placement
put the two flops of ``u_reset_core_at_in`` at x = 100 um, near the
``rst_core_n`` pin, once their only loads were two flops. 25 spare flops
are therefore on ``clk_in`` and 107 on ``clk_core`` (6 and 126 in release
1.2), and the ``clk_in`` tree reaches them: its skew in func is 17.5 ps
(5.6 ps in release 1.2) and its insertion 141.8 ps, as before. The clk_core
skew is 54.0 ps against 46.4 ps (``make check-clock-tree``, limit 60).

The sign-off figures of the release 1.4 layout are in the record of its
``--record`` run, ``runs/signoff_09.rst``.
