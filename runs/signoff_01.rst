First full sign-off
===================

The full sign-off (``signoff run signoff/erinite.toml -j 4``) ran on the
layout of run route_13 (commit 5208eef): the RTL at its freeze, routed clean,
with the hold ECO applied. It ran for over an hour at four cores and about
22 GB of memory. This record was written while the deck check (drc) was still
running, so drc, clocks, sdc, constrained, exceptions, mutants, goals and
record have no result here. The CI run of the same commit passed sdc,
constrained and exceptions in all three modes with ``--early``, and mutants.

.. code-block:: text

   PASS  size         2 of 2 items passed, 51 s
   PASS  placement    4 of 4 items passed, 97 s
   PASS  structure    7 of 7 items passed, 105 s
   PASS  grid         7 of 7 items passed, 391 s
   PASS  coverage     3 of 3 items passed, 448 s
   PASS  bench        16 of 16 items passed, 545 s
   PASS  crossings    9 of 9 items passed, 646 s
   PASS  lvs          7 of 7 items passed, 837 s
   PASS  equiv        6 of 6 items passed, 1058 s
   PASS  power        5 of 5 items passed, 1425 s
   PASS  rtl          6 of 6 items passed, 1428 s
   FAIL  electrical   12 of 19 items passed, 2112 s
           fail slew/func/SS: 81 pins over; worst u_dispatcher.dispatch_y[13]$_DFF_P_/SE 0.6066 ns (at most 0.32)
           fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], ...
   PASS  parasitics   3 of 3 items passed, 2119 s
   PASS  slack        63 of 63 items passed, 2133 s
   PASS  corners      14 of 14 items passed, 2133 s
   PASS  ir           2 of 2 items passed, 2258 s
   PASS  gatesim      22 of 22 items passed, 3386 s
   PASS  routing      6 of 6 items passed, 3721 s

An earlier run on route_12 (before the port buffers and the scan_en repair of
commit 5208eef) had 18 ports without a buffer and 82 clock gate SE pins at
0.65 ns. That commit cut the ports to the 16 scan_out outputs, whose gate
output is constant outside shift so that buffer_ports leaves it out, and
moved the slew misses from the clock gates to scan flops of the dispatcher.

=======================  ==========================  ==========================
Item                     signoff run on route_12     signoff_01 (route_13)
=======================  ==========================  ==========================
Ports without a buffer   18                          16 (scan_out)
Slew misses at SS        82, clock gate SE pins      81, scan flop SE pins
Worst slew at SS         0.653 ns                    0.607 ns
Slack, all corners       pass                        pass
=======================  ==========================  ==========================

Both misses are in signoff/pending. The timing figures per mode and corner are
in *Erinite-MRC timing summary*. Figures on paths that touch the RAM rest on
its typical-only view and are estimates.
