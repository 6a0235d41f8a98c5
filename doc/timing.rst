Erinite-MRC timing summary
==========================

The figures below are sign-off's own, from run signoff_02 on the layout of
run route_15 (commit f2ee28a): extracted parasitics, propagated clocks, 5%
derates on cells and nets, 10% on the RAMs, and the specification's
uncertainty. Every path that starts or ends at a RAM rests on the RAM's
typical-only timing view, so every figure here is an estimate.

======== ======== ================= =================
Mode     Corner   Worst setup (ns)  Worst hold (ns)
======== ======== ================= =================
func     SS       +0.0210           +0.0244
func     TT       +0.1285           +0.0164
func     FF       +0.1786           +0.0082
shift    SS       +0.1592           +0.0244
shift    TT       +0.3383           +0.0164
shift    FF       +0.4375           +0.0082
capture  SS       +0.0210           +0.0244
capture  TT       +0.1285           +0.0164
capture  FF       +0.1786           +0.0082
======== ======== ================= =================

Setup is met at 0.709 ns on clk_core and 1.0 ns on clk_in in func and
capture, and at 10 ns on clk_scan in shift. The worst setup path at SS runs
in lane 4 from the statistics register (coder_a) to the Golomb parameter
register (split_k) of the coder. The worst hold path at FF runs between two
prediction registers of lane 0's context stage.

At the ports, the code outputs meet their budget with 107 ps to spare at SS
(``code_tag[0]``) and hold with 53 ps at FF. The registers at the code ports
see clk_core within 10.7 ps of their mean arrival of 291 ps at SS, against
the 35.5 ps that sign-off allows, and the pixel bus registers see clk_in
within 3.0 ps of 159 ps.

The clock check of the project (``make check-clock-tree``) gives, on the same
layout and on extracted wires at SS with the late derate, 57.4 ps of skew and
242.3 ps of insertion for clk_core (29,364 sinks, RAM clock pins included)
and 1.5 ps and 137.0 ps for clk_in in func, and 240.0 ps and 194.9 ps of
insertion through clk_scan in shift. The limits are 60 ps and 380 ps.
