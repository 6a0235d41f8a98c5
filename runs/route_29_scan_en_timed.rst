scan_en timed in shift, layout closed again
===========================================

Release 1.0 held ``scan_en`` by case analysis in every mode, so nothing
timed it: not to the scan-enable inputs, not to the enables of the two
clk_scan gates and not into the controllers' synchronizers. The shift
constraints now time it as data on clk_scan at the test pin budget (commit
33d7768). Runs route_29 and route_30 rebuilt the layout from the frozen
netlist with them, each at eight router threads.

Constraints
-----------

Shift drops ``set_case_analysis 1`` on ``scan_en`` and keeps the input delay
of the other test pins (5,000 ps max, 0 min against the mean clk_scan
arrival). ``test_mode`` stays held in every mode, and each mode file now
gives the reason. The new endpoints in shift, on route_29:

=====================================================  ======  ======================================
Endpoints reached from ``scan_en``                     Count   Timed as
=====================================================  ======  ======================================
SE pins of the scan flops                              29,957  data on clk_scan, setup and hold
Test enables of the functional clock gates             183     clock gating checks
Enables of the two clk_scan gates (through an AND)     2       clock gating checks
Synchronizer inputs of the two controllers             2       bound of 10,000 ps, hold cut
``scan_out`` through its AND gate                      16      multicycle 2 for setup, hold at 0
=====================================================  ======  ======================================

Two new exceptions cover what the budgets cannot meet:

* ``scan_out`` follows ``scan_en`` combinationally, and input and output
  delays of half a period each leave no time. The tester strobes
  ``scan_out`` before it drives its inputs (*Erinite-MRC interface*,
  section *Test modes*), so the path takes ``set_multicycle_path -setup 2``
  with ``-hold 1``. The scan shift simulation asserts the order and fails
  when a strobe comes 0 or 5 ns after ``scan_en`` rises
  (``make scan-shift-test``).
* The first trial bounded the synchronizer inputs by one core period, as
  for ``test_capture_sel``. On the layout of release 1.0 it failed by
  5,325 ps, because the bound counts
  the 5,000 ps input delay and the reference pin's 318 ps of latency. The
  bound is one shift period instead, the time by which every scan flop sees
  ``scan_en`` too.

Un-holding ``scan_en`` also times the functional paths in shift on clk_scan,
among them the FIFO words from the clk_in tree into the clk_core tree. They
meet without an exception: +9,226.6 ps setup at SS and +32.4 ps hold at FF
on route_29. While ``scan_en`` is low no clk_scan edge reaches a flop, and
the controller simulation now fails if one does (``make
controller-sim-test`` on a controller whose scan gate ignores ``scan_en``).

Worst ``scan_en`` path at SS on route_29 (``make scan-en-timing``):

.. code-block:: text

   6345.4 ps from the clk_scan edge, 1015.1 ps from the pin, setup slack +3572.8 ps

      5330.4 ps  ^  scan_en (in)
      5404.5 ps  ^  hold27745/Y (HB1xp67_ASAP7_75t_R)
      5445.9 ps  v  rebuffer471/Y (INVx8_ASAP7_75t_R)
      5486.1 ps  ^  rebuffer1268/Y (INVx6_ASAP7_75t_R)
      ...
      6235.1 ps  ^  rebuffer1507/Y (BUFx2_ASAP7_75t_R)
      6339.1 ps  ^  fanout15879/Y (BUFx4_ASAP7_75t_R)
      6345.6 ps  ^  u_tile_tracker.gen_slot[95].gen_used.coding$_SDFF_PP0_/SE (SDFHx1_ASAP7_75t_R)

On the layout of release 1.0 the same constraints give 1,569.8 ps from the
pin and 298.8 ps of slew on the tree. On route_29 the stages after the clock
tree repair the tree with shift timing it, and its inverters came out
larger: 1,015.1 ps and 196.1 ps. The check fails on an input delay of
11 ns, on ``scan_en`` held again and on the tree's first driver sized down
to INVxp33 (``make scan-en-timing-test``). Its first version sized the hold
buffer at the port, which drives one inverter, and that case passed. The
check now follows a single-load chain to the cell where the tree fans out.

Layout
------

The floorplan and placement read only the func constraints and came out
byte for byte as in release 1.0. The clock tree stage reads every mode, and
with shift timed its tree builder built another tree: 898 trunk nets on the
spaced rule against 830, and the level under the first buffer came out of
168 of the 183 gates against 153. Which paths moved the builder was not
traced. clk_core skew fell to 53.4 ps, and the clock slew at TT rose to
56.1 ps, at a configuration origin flop behind a gate whose first buffer
now drives its flops alone. With the ECO's hold repair at 2 ps (route_29),
sign-off read +7.3 ps of hold at FF, below release 1.0's +8.8 ps. Run
route_30 repairs hold to 10 ps in the ECO.

Sign-off figures are from ``signoff run --only slack,electrical,clocks`` on
route_29 and ``--only slack,electrical`` on route_30. The clock tree figures
are from ``make check-clock-tree``. The ECO does not touch the clock tree,
so route_30 keeps route_29's clocks.

==========================================  ===============  ===============  ===============
Figure                                      Release 1.0      route_29         route_30
==========================================  ===============  ===============  ===============
Setup, func SS (sign-off)                   +17.1 ps         +19.4 ps         +19.4 ps
Hold, func FF (sign-off)                    +8.8 ps          +7.3 ps          +12.1 ps
Setup, shift SS (sign-off)                  +153.7 ps        +106.1 ps        +106.1 ps
Hold, shift FF (sign-off)                   +8.8 ps          +7.3 ps          +12.1 ps
Output setup, shift SS (sign-off)           +4,267.1 ps      +4,270.0 ps      +4,270.9 ps
clk_core skew, every mode                   54.6 ps          53.4 ps          as route_29
clk_core insertion, func                    240.2 ps         244.0 ps         as route_29
Clock slew at TT (sign-off, limit 60)       52.2 ps          56.1 ps          as route_29
Gates with a level taken out                153 of 183       168 of 183       as route_29
Cells added by the ECO                      89               106              696
Standard cells after the ECO                118,111          117,969          118,559
Router violations after the ECO             0                0                0
==========================================  ===============  ===============  ===============

The worst shift setup path is the same in all three, from the clk_core
controller's synchronized ``scan_en`` to its wait counter on the raw core
clock. The worst hold at FF on route_29 was a scan hop in lane 4's packer
(``pack_shift[4]`` to ``pack_shift[5]``), and on route_30 a scan hop in lane
0's statistics.

What failed or went unchecked
-----------------------------

* One hand-off SDC per mode misses the working constraints at single
  endpoints by up to 7.5 ps on route_29 and 15.1 ps on route_30, both at a
  ``scan_out`` port in shift (see *Erinite-MRC integration notes*, section
  *Port reference*). The six files per mode and corner stay, and the miss
  is in ``signoff/pending``.
* Clock slew at TT moved from 52.2 to 56.1 ps and was not brought back.
* A check run while the constraint files had newer dates rebuilt the stages
  from the clock tree to the final stage, which left the final database
  without the ECO for a while. The figures above were measured again after
  the ECO was run once more, which gave the same final DEF.
