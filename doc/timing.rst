Erinite-MRC timing summary
==========================

The figures below are sign-off's own, from run signoff_03 on the layout of
run route_20 (commit d3d86da): extracted parasitics, propagated clocks, 5%
derates on cells and nets, 10% on the RAMs, and the specification's
uncertainty. Every path that starts or ends at a RAM rests on the RAM's
typical-only timing view, so every figure here is an estimate.

======== ======== ================= =================
Mode     Corner   Worst setup (ns)  Worst hold (ns)
======== ======== ================= =================
func     SS       +0.0223           +0.0234
func     TT       +0.1296           +0.0154
func     FF       +0.1801           +0.0082
shift    SS       +0.1464           +0.0234
shift    TT       +0.3307           +0.0154
shift    FF       +0.4338           +0.0082
capture  SS       +0.0223           +0.0234
capture  TT       +0.1296           +0.0154
capture  FF       +0.1801           +0.0082
======== ======== ================= =================

Setup is met at 0.709 ns on clk_core and 1.0 ns on clk_in in func and
capture, and at 10 ns on clk_scan in shift. The worst setup path at SS runs
in lane 5 from the statistics RAM to the error register of the statistics
update (``update_error[6]``), so it rests on the RAM's view. The worst hold
path at FF runs in lane 0 from ``update_error[0]`` to ``update_stats[16]`` of
the same stage.

At the ports, the code outputs meet their budget with 111 ps to spare at SS
(``code_tag[6]``) and hold with 53 ps at FF (``code_data[41]``). The
``code_ready`` input meets setup into the output buffer with 25.6 ps at SS
and hold with 41 ps at FF. The registers at the code ports see clk_core
within 11.5 ps of their mean arrival of 289 ps at SS, against the 35.5 ps
that sign-off allows, and the pixel bus registers see clk_in within 3.0 ps
of 160 ps.

The clock check of the project (``make check-clock-tree``) gives, on the same
layout and on extracted wires at SS with the late derate, 57.4 ps of skew and
242.3 ps of insertion for clk_core (29,364 sinks, RAM clock pins included)
and 1.5 ps and 137.0 ps for clk_in in func, and 240.0 ps and 194.9 ps of
insertion through clk_scan in shift. The limits are 60 ps and 380 ps.
