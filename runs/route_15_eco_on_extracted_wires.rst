ECO on extracted wires
======================

Run signoff_01 failed electrical on the layout of route_13 in two ways: the
scan_en tree reached 0.607 ns of slew at 81 SE pins at SS against 0.32 ns,
and the 16 scan_out ports met their AND gates at the pin. The ECO had
repaired nothing on scan_en, although it claimed to repair on the extracted
wires.

Two causes showed in the ECO's log and in a timing session on the routed
database. First, the extraction was never handed to the timer, so every
repair of the ECO went by placement estimates, which priced the longest
scan_en nets at about half their routed slew:

.. code-block:: text

   [INFO LPN-0014] Timing and power see no wires until write_spef and read_spef bring them this extraction; -for_timing brings it at once.
   [WARNING EST-0328] no estimated parasitics. They are estimated from the placement now.

Second, every mode holds scan_en constant, and the timer gives a constant net
no slew to repair. On the extracted wires the worst SE pin read 0.124 ns with
the case analysis and 0.679 ns without it. The weakest branch was a hold
buffer (HB1xp67) driving two dispatcher flops 60 and 100 um away over 121 um
of wire.

The ECO (commit f2ee28a) now extracts with ``-for_timing``, lifts the case
analysis of scan_en in every mode for the design-rule repair, which resized
14 cells and added 7 buffers on that tree, and then puts a BUFx2 at each
scan_out pin with every other cell locked. The clock trees stay as routed,
so clk_core skew stays at 57.4 ps, where the same buffers added at placement
(route_14) had raised it to 69.7 ps.

On the extracted wires the hold repair also padded 2,289 endpoints that met
hold by a few picoseconds, with 1,863 buffers (RSZ-9495). That raised the
worst hold slack in the ECO's report from 5.6 to 8.5 ps and the cell count to
125,460.

The run was made from the routed database of route_13 (the same netlist,
floorplan and route, 8 threads). A clean checkout of commit 834998b gave the
same ECO in CI, cell for cell.

.. code-block:: text

   ECO: 1886 cells added, 3796 nets to route again
   ECO: 0 router violations
   Report: eco    func     clk_core      setup WNS     12.7 ps  TNS        0.0 ps       0 failing
   Report: eco    func     clk_core      hold  WNS      8.5 ps  TNS        0.0 ps       0 failing

   PASS  slack        63 of 63 items passed
   FAIL  electrical   19 of 21 items passed
           fail pending/slew/*: nothing fails under the pending row erinite:electrical:slew/*: remove the row
           fail pending/port_buffers: nothing fails under the pending row erinite:electrical:port_buffers: remove the row

The two pending rows were then taken out.

==================================  ============  ============
Figure                              route_13      route_15
==================================  ============  ============
SE pins over 0.32 ns at SS          81            0
Worst SE pin slew at SS             0.607 ns      within limit
scan_out ports without a buffer     16            0
clk_core skew (project check)       57.4 ps       57.4 ps
Cells after the ECO                 123,579       125,460
Standard cell area                  19,895 um2    20,005 um2
==================================  ============  ============

The same layout netlist is proved equal to the RTL by the equivalence job in
31 s (``make equivalence``), which CI now runs.
