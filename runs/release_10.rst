Release 1.0
===========

The release run was made once, from a fresh clone of commit 449cac9 with
``build/`` linked to an empty folder outside the checkout::

    make signoff SIGNOFF_ARGS=--release TIMING_RUN=release_10

It rebuilt the layout byte for byte as in run signoff_05 (same final DEF),
ran the 26 project checks beside the sign-off, and ended in SIGNOFF PASS
under the release bars. Its record check compared 18 figures with
``runs/signoff.csv`` (written by signoff_05) and found all within the limit.
The sign-off took 57 minutes at four cores, and the whole command about 67.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1547 s
   PASS  slack        63 of 63 items passed, 1557 s
   PASS  clocks       21 of 21 items passed, 2948 s
   PASS  drc          3 of 3 items passed, 3285 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
           note: the deck ran on 103 of the die's 512 windows; --seed draws others
           note: 77045 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS erinite: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check does not apply in the clone, which has no locked copy beside
it. The other five that do not apply are those of signoff_05.

The project checks, as ``make signoff`` printed them:

.. code-block:: text

   PASS model-check                   2 s  672 passed, 0 failed
   PASS controller-sim                0 s  controller_tb: PASS
   PASS four-state                    1 s  four_state: PASS, no control output unknown after reset in any mode
   PASS lane-bench                    1 s  155 tiles compared with the model, 0 differ
   PASS lane-mutant-test              1 s  lane_mutant_held: PASS, the bench passes the RTL and catches the mutant
   PASS latency-test                  1 s  latency_slow: PASS, the bench passes the RTL at 12 cycles and fails the slow copy at 20 cycles
   PASS latency-fifo                  1 s  latency_fifo: PASS, worst uncontended header latency 9 cycles from the FIFO pop, at most 10
   PASS latency-fifo-test             1 s  latency_fifo_slow: PASS, the run fails the slow copy on the bound
   PASS lane-error-proof              6 s  lane_error_proof: PASS, mutant 'survivor' differs from the module alone and equals it in the lane
   PASS lane-error-proof-test         6 s  lane_error proof found the neighbouring change not equivalent, as it must
   PASS check-floorplan               2 s  13 passed, 0 failed
   PASS check-floorplan-test          0 s  Floorplan check failed the bad floorplan as expected
   PASS check-pin-order-test          3 s  pin_order_swapped: the floorplan check failed the swapped pins, as it must
   PASS check-slack                   0 s  20 passed, 0 failed
   PASS check-slack-test              0 s  slack check failed the bad input, as it must
   PASS scan-shift                   10 s  scan_shift: PASS, 16 chains of 29957 flops flushed
   PASS check-clock-tree             32 s  clock_tree: PASS, skew and insertion within limits in every mode
   PASS check-vt                      3 s  vt_share: PASS, SLVT 7.9% of 114464 cells, limit 32%
   PASS checks-bad-cases             29 s  8 passed, 0 failed
   PASS equivalence                  34 s  equivalence: PASS, the netlist equals the RTL in functional mode
   PASS equivalence-test            174 s  equivalence check failed the bad input, as it must
   PASS views                       114 s  Views: the pin order equals doc/pin_order.txt
   PASS handoff-sdc-check           109 s  handoff_sdc: PASS, the hand-off SDC times every group as the working constraints do
   PASS handoff-sdc-test            132 s  handoff_sdc_budget_removed: PASS, the check failed every damaged copy
   PASS timing-summary              115 s  write_timing_summary: wrote build/erinite/timing/timing_tables.rst
   PASS timing-summary-test           0 s  timing_summary_damaged: the writer refused all 4 damaged tables
   PASS signoff                    3427 s  SIGNOFF PASS

The hand-off views of the release are those that ``make views`` writes from
this layout into ``build/erinite/views/``: GDS, netlist and scan chains, LEF,
Liberty at SS and FF, SPEF, the six SDC files and the pin order.
