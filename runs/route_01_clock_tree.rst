Clock trees, RAM clock pins and clock gates
===========================================

The clock tree stage (flow/cts.tcl) moves the clk_core controller to the die
centre and the clk_in controller into the west strip, builds the trees, and
repairs setup and hold in all three modes at once, with a slow scene for setup
and a fast one for hold in each mode. Seven runs on three successive placements
settled how the RAM clock pins and the functional clock gates are treated. All
latencies below are at SS with the 5% late derate, on placement estimates.

RAM clock pins
--------------

The first runs detached the 88 RAM clock pins before the tree was built, since
the stock tree builder is known to put RAMs on a tree of their own clocked well
ahead of the flops, and hung each RAM on a buffer of its own beside its pin
channel, fed from the input net of the nearest leaf buffer. Those RAMs came 20
to 80 ps after the flops, because the clock pins lie up to 32 um into the
blocked channels and load 25 fF each. Feeding the late ones a tree level higher
pulled long branches onto the upper tree nets: over three rounds the mean flop
latency rose from 338 to 359 ps, and some RAMs got later instead of earlier. A
RAM hung directly on its nearest leaf net was still late (352 to 411 ps against
flops at 323 to 364 ps).

A trial that left the pins on the tree showed that this tree builder balances
them with the flops, channel wire included:

.. code-block:: text

   TEST flops 335.58 367.87 mean 350.45
   TEST rams 341.53 369.8 mean 351.59

So the pins now stay on the tree, and the 78 leaf buffers that drive RAM pins
are made BUFx16f to keep the RAM clock slew down.

Clock gates
-----------

The LANES = 7 netlist has 183 functional clock gates in clk_core. Building the
domain trees with only the domain roots listed left the nets behind the gates
without a tree:

.. code-block:: text

   [INFO CTS-0901]  Latency 719.6 - 909.8 ps, skew 190.2 ps, largest slew at a register 1726.3 ps

The trees are now built from the clock pins, which balances the gated branches.
The builder then clocks each controller's flops as late as the domain behind the
controller's fast gate. Building the two port trees again without the time
behind the gates clocked those flops with their gate (45 and 75 ps), but made
the path to the gate slower and added about 30 ps to every domain flop. The
flops are now moved onto the net that clocks their gate, and the 21 port-tree
buffers left without a load are removed.

Results
-------

==================================  ===================  ===================  =====================
Run                                 clk_core flops (ps)  RAM clock pins (ps)  Note
==================================  ===================  ===================  =====================
1, LANES = 12, own RAM buffers      342 to 371           296 to 346           spread 75 ps
3, LANES = 12, RAMs on leaf nets    323 to 364           352 to 411           RAMs late
5, LANES = 7, domain roots only     about 860            823 to 909           gated nets unbuffered
7, LANES = 7, from the pins         327 to 363           316 to 356           spread 47 ps
9, as 7, controller flops moved     332 to 347           313 to 337           spread 34 ps
==================================  ===================  ===================  =====================

Run 8, the same as run 7 with the trunk rule changed to double spacing, came
out at 337 to 373 ps, 7 ps under the insertion limit of 380 ps, which led to
run 9. In run 9 the insertion is 347 ps for clk_core in every mode, 165 ps for
clk_in in func and 339 ps for clk_in in shift. After the repairs every mode
meets setup and hold on placement estimates (func clk_core setup +6.5 ps, hold
+6.0 ps). Run 7 needed 1,509 buffers for setup and 2,676 for hold, most of the
latter delay cells.

Open points
-----------

The layout has 119,038 cells after the clock trees, above the 110,000 at which
sign-off fits this machine; 113,016 of them were already there after placement,
21,532 of them inverters. The north RAM row keeps its clock pins at the far end
of the channels; mirroring that row about x would bring them next to the core
rows. The skew limit was checked only on placement estimates and on a sample of
about 200 flops per domain.
