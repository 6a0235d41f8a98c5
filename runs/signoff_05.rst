Sign-off from a clean checkout
==============================

The project was cloned afresh at commit 93d83bc, ``build/`` was linked to an
empty folder outside the checkout, and the whole flow, every project check
and the sign-off ran with one command::

    make signoff SIGNOFF_ARGS=--record TIMING_RUN=signoff_05

The layout it built is byte for byte that of run route_28 (same final DEF).
The sign-off ran at four cores in the background while the 26 project
checks ran one after another, and ``runs/signoff.csv`` holds the figures
that it recorded.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 620 s
   PASS  electrical   19 of 19 items passed, 1460 s
   PASS  slack        63 of 63 items passed, 1465 s
   PASS  routing      6 of 6 items passed, 1992 s
   PASS  clocks       21 of 21 items passed, 2816 s
   PASS  sdc          31 of 31 items passed, 2816 s
   PASS  drc          3 of 3 items passed, 2988 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
           note: the deck ran on 103 of the die's 512 windows; --seed draws others
           note: 77045 markers lie in 16 rules that stock blocks break too, and are not judged
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS erinite: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project checks, one line each, as ``make signoff`` printed them:

.. code-block:: text

   PASS model-check                   2 s  672 passed, 0 failed
   PASS controller-sim                0 s  controller_tb: PASS
   PASS four-state                    1 s  four_state: PASS, no control output unknown after reset in any mode
   PASS lane-bench                    1 s  155 tiles compared with the model, 0 differ
   PASS lane-mutant-test              1 s  lane_mutant_held: PASS, the bench passes the RTL and catches the mutant
   PASS latency-test                  1 s  latency_slow: PASS, the bench passes the RTL at 12 cycles and fails the slow copy at 20 cycles
   PASS latency-fifo                  1 s  latency_fifo: PASS, worst uncontended header latency 9 cycles from the FIFO pop, at most 10
   PASS latency-fifo-test             1 s  latency_fifo_slow: PASS, the run fails the slow copy on the bound
   PASS lane-error-proof              5 s  lane_error_proof: PASS, mutant 'survivor' differs from the module alone and equals it in the lane
   PASS lane-error-proof-test         5 s  lane_error proof found the neighbouring change not equivalent, as it must
   PASS check-floorplan               1 s  13 passed, 0 failed
   PASS check-floorplan-test          0 s  Floorplan check failed the bad floorplan as expected
   PASS check-pin-order-test          4 s  pin_order_swapped: the floorplan check failed the swapped pins, as it must
   PASS check-slack                   0 s  20 passed, 0 failed
   PASS check-slack-test              0 s  slack check failed the bad input, as it must
   PASS scan-shift                   11 s  scan_shift: PASS, 16 chains of 29957 flops flushed
   PASS check-clock-tree             31 s  clock_tree: PASS, skew and insertion within limits in every mode
   PASS check-vt                      2 s  vt_share: PASS, SLVT 7.9% of 114464 cells, limit 32%
   PASS checks-bad-cases             24 s  8 passed, 0 failed
   PASS equivalence                  31 s  equivalence: PASS, the netlist equals the RTL in functional mode
   PASS equivalence-test            142 s  equivalence check failed the bad input, as it must
   PASS views                       104 s  Views: the pin order equals doc/pin_order.txt
   PASS handoff-sdc-check           103 s  handoff_sdc: PASS, the hand-off SDC times every group as the working constraints do
   PASS handoff-sdc-test             92 s  handoff_sdc_budget_removed: PASS, the check failed every damaged copy
   PASS timing-summary               81 s  write_timing_summary: wrote build/erinite/timing/timing_tables.rst
   PASS timing-summary-test           0 s  timing_summary_damaged: the writer refused all 4 damaged tables
   PASS signoff                    3129 s  SIGNOFF PASS

Figures
-------

================================  ========================  ==========================
Figure                            signoff_03 (route_20)     signoff_05 (route_28)
================================  ========================  ==========================
Verdict                           SIGNOFF PASS              SIGNOFF PASS
Placed cells                      112,552                   114,425
Standard cell area                19,292 um2                19,438 um2
Utilization of the core           62.8%                     63.1%
Worst setup, func SS              +22.3 ps                  +17.1 ps
Worst hold, FF                    +8.2 ps                   +8.8 ps
Clock slew at registers, TT       31.6 ps                   52.2 ps
clk_core skew (project check)     57.4 ps                   54.6 ps
Power on the workload (TT)        439.3 mW                  440.9 mW
Static IR drop                    1.84%                     1.84%
Wire length                       981,951 um                1,018,792 um
Deck markers of stock rules       74,601                    77,045
================================  ========================  ==========================

Every check passed. Seven do not apply: lock (the clone has no locked
copy beside it to compare with), frozen (no ECO baseline), antenna (no
antenna rules in the kit), rebuilt (no committed view), levels (one flat
level), faults (no project fault listed) and record (this run wrote
``runs/signoff.csv``). The run took 52 minutes at four cores, and the whole
command about an hour.

The worst setup path at SS runs in lane 0 into its statistics RAM, and the
next from lane 3's statistics RAM (+19.4 ps). The worst hold path at FF lies
in lane 0's statistics update. Figures on paths that touch the RAM, and the
power and IR drop, rest on the RAM's typical-only view and are estimates.
Setup lost 5.2 ps against signoff_03 in the lanes' statistics loop, whose
clock tree the change of clock levels did not touch; the placement with the
new pins and port registers is the difference.
