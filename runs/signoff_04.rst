Sign-off from a clean checkout, clock slew failed
=================================================

The project was cloned afresh at commit 568c7ce, ``build/`` was linked to an
empty folder outside the checkout, and the whole flow and sign-off ran with
one command::

    make signoff SIGNOFF_ARGS=--record TIMING_RUN=signoff_04

The layout it built is byte for byte that of run route_27 (same final DEF).
Every one of the 26 project checks passed beside the sign-off, which took
67 minutes at four cores. The sign-off failed on clock slew:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 2421 s
   PASS  drc          3 of 3 items passed, 3873 s
           note: the deck ran on 103 of the die's 512 windows; --seed draws others
           note: 76796 markers lie in 16 rules that stock blocks break too, and are not judged
   FAIL  clocks       18 of 21 items passed, 3672 s
           fail slew/func/TT: 173.55 ps (at most 60), u_tile_tracker.gen_slot[39].gen_used.record[29]$_DFF_P_/CLK; 1981 of 29993 pins over
           fail slew/shift/TT: 173.55 ps (at most 60), ...
           fail slew/capture/TT: 173.55 ps (at most 60), ...
   SIGNOFF FAIL erinite (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Cause and fix
-------------

The clock tree stage of commit 3de01f7 took a buffer level out under every
functional clock gate whose first buffer would then drive at most 80 pins.
Under 30 of the tracker's gates that put all 68 flops of a slot record on one
``BUFx16f``. The padding of the gated flops spreads a record over a wide
area, and the wire to its far flops gave up to 174 ps of slew at TT. The
project's own clock check measures skew and insertion but not slew, so the
fault showed first in sign-off. From commit 93d83bc the level is taken out
only where the first buffer then drives at most 40 pins (the 32 flops of a
configuration origin, or the 9 to 17 leaf buffers of a three-level tracker
branch), and the 68-flop branches keep their tree.

Figures
-------

================================  ========================  ==========================
Figure                            signoff_03 (route_20)     signoff_04 (route_27)
================================  ========================  ==========================
Verdict                           SIGNOFF PASS              SIGNOFF FAIL (clock slew)
Placed cells                      112,552                   114,026
Standard cell area                19,292 um2                19,404 um2
Utilization of the core           62.8%                     63.0%
Worst setup, func SS              +22.3 ps                  +11.8 ps
Worst hold, FF                    +8.2 ps                   +8.8 ps
Clock slew at registers, TT       31.6 ps                   173.6 ps (limit 60)
Power on the workload (TT)        439.3 mW                  440.9 mW
Static IR drop                    1.84%                     1.84%
Wire length                       981,951 um                1,017,647 um
================================  ========================  ==========================

The worst setup path at SS runs in lane 2 from the statistics RAM to
``update_magnitude[3]`` (+11.8 ps), and ``code_ready`` into the output
buffer has +16.1 ps. The lanes have no functional clock gate, so the level
taken out under the gates did not change their clocks. The new placement
did: lane 2's path from the RAM's data output took about 410 ps of logic in
the flow's timer, against about 380 ps in lane 3 of route_25. The flow's own
check with one scene at SS had given +32.8 ps on that path and did not show
the loss.
