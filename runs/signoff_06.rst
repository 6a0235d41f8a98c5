Sign-off with scan_en timed in shift
====================================

The project was cloned afresh at commit d2c2e28, ``build/`` was linked to an
empty folder outside the checkout, and the whole flow, every project check
and the sign-off ran with one command::

    make signoff SIGNOFF_ARGS=--record TIMING_RUN=signoff_06

The layout it built is byte for byte that of run route_30 (same final DEF).
The sign-off ran at four cores in the background, beside the 30 project
checks and, for most of its time, a CI run of the same commit, and took 54
minutes. ``runs/signoff.csv`` holds the figures that it recorded.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1354 s
   PASS  slack        63 of 63 items passed, 1368 s
   PASS  exceptions   3 of 3 items passed, 2724 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/shift.sdc:46, constraints/shift.sdc:47
   PASS  constrained  26 of 26 items passed, 2724 s
   PASS  clocks       21 of 21 items passed, 2725 s
   PASS  sdc          31 of 31 items passed, 2725 s
   PASS  drc          3 of 3 items passed, 3092 s
           note: the deck ran on 103 of the die's 512 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3220 s
   SIGNOFF PASS erinite: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The two lines of ``constraints/shift.sdc`` in the note are the multicycle
pair from ``scan_en`` to ``scan_out``. Its reason, the tester's strobe
order, is asserted by the scan shift simulation, which ``make
scan-shift-test`` sees fail on a strobe 0 ns and 5 ns after ``scan_en``
rises. Every project check passed:

.. code-block:: text

   PASS controller-sim-test           0 s  controller_scan_en_ignored: PASS, the bench failed the copy on the scan gate, 98 clk_scan edges pass
   PASS scan-shift                   10 s  scan_shift: PASS, 16 chains of 29957 flops flushed
   PASS scan-shift-test              17 s  scan_strobe_early: PASS, 2 runs failed by the strobe order alone
   PASS scan-en-timing               14 s  scan_en: PASS, scan_en is timed to every scan-enable input and clock gate enable in shift at both co
   PASS scan-en-timing-test          32 s  scan_en_damaged: PASS, the check failed every damaged case
   PASS check-clock-tree             24 s  clock_tree: PASS, skew and insertion within limits in every mode
   PASS check-vt                      2 s  vt_share: PASS, SLVT 9.7% of 114912 cells, limit 32%
   PASS handoff-sdc-check            93 s  handoff_sdc: PASS, the hand-off SDC times every group as the working constraints do
   PASS handoff-sdc-test            165 s  handoff_sdc_budget_removed: PASS, the check failed every damaged copy
   PASS signoff                    3229 s  SIGNOFF PASS

The other 21 lines are as in run signoff_05.

=================================  ================  ================
Figure                             signoff_05 (1.0)  signoff_06
=================================  ================  ================
Setup, worst, SS                   +17.1 ps          +19.4 ps
Hold, worst, FF                    +8.8 ps           +12.1 ps
Setup, shift, SS                   +153.7 ps         +106.1 ps
Clock slew at TT (limit 60)        52.2 ps           56.1 ps
clk_core skew, insertion           54.6, 240.2 ps    53.4, 244.0 ps
Timed endpoints                    197,748           227,892
Exceptions                         22                25
Multicycle paths                   not recorded      3
Endpoints under an exception       528               564
Sum of the maximum delays          0.709 ns          10.709 ns
Placed cells                       114,425           114,873
Standard cell area                 19,437.6 um2      19,447.4 um2
SLVT share                         7.9%              9.7%
Power on the workload, TT          440.9 mW          439.7 mW
Static IR drop, VDD and VSS        1.83%, 1.84%      1.83%, 1.84%
Mutants caught                     28 of 30          28 of 30
=================================  ================  ================

The 30,144 endpoints added are exactly the 29,957 scan-enable inputs, the
183 gate test enables, the 2 clk_scan gate enables and the 2 synchronizer
inputs that ``scan_en`` reaches in shift. The three
new exceptions are the multicycle pair and the bound of ``scan_en`` into the
synchronizers. ``scan_en`` is timed in shift to all 29,957 scan-enable
inputs, the 183 functional gate test enables and both clk_scan gate enables
(``make scan-en-timing``: latest arrival 1,015.3 ps after the pin at SS,
+3,571.9 ps setup and +50.0 ps hold, 196.2 ps of slew on the tree).

The SLVT share rose with the new clock tree, which has 715 more
``BUFx4_ASAP7_75t_SL`` buffers than release 1.0's. The clock slew moved
from 52.2 to 56.1 ps for the reason given in run route_29.
