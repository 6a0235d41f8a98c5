Erinite-MRC timing summary
==========================

The figures below are sign-off's own, from run signoff_01 on the layout of
run route_13 (commit 5208eef): extracted parasitics, propagated clocks, 5%
derates on cells and nets, 10% on the RAMs, and the specification's
uncertainty. Every path that starts or ends at a RAM rests on the RAM's
typical-only timing view, so every figure here is an estimate.

======== ======== ================= =================
Mode     Corner   Worst setup (ns)  Worst hold (ns)
======== ======== ================= =================
func     SS       +0.0210           +0.0199
func     TT       +0.1280           +0.0128
func     FF       +0.1796           +0.0058
shift    SS       +0.1592           +0.0199
shift    TT       +0.3383           +0.0128
shift    FF       +0.4375           +0.0058
capture  SS       +0.0210           +0.0199
capture  TT       +0.1280           +0.0128
capture  FF       +0.1796           +0.0058
======== ======== ================= =================

Setup is met at 0.709 ns on clk_core and 1.0 ns on clk_in in func and
capture, and at 10 ns on clk_scan in shift. The worst setup path at SS runs
in lane 4 from the statistics register (coder_a) to the Golomb parameter
register (split_k) of the coder. The worst hold path at FF is a scan hop
between two record flops of the tracker.

The clock check of the project (``make check-clock-tree``) gives, on the same
layout and on extracted wires at SS with the late derate, 57.4 ps of skew and
242.3 ps of insertion for clk_core (29,364 sinks, RAM clock pins included)
and 1.5 ps and 137.0 ps for clk_in in func, and 240.0 ps and 194.9 ps of
insertion through clk_scan in shift. The limits are 60 ps and 380 ps.
