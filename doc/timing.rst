Erinite-MRC timing summary
==========================

The block is timed in three modes (func, shift and capture) at the slow
corner (SS, 0.63 V, 100 C) for setup and at the fast corner (FF) for hold,
on extracted parasitics with propagated clocks. The constraints add 5%
derates on cells and nets and the specification's clock uncertainty. The
RAM (``fakeregfile_128x64``) has a typical view only, so its own derate of
10% replaces the 5% on its arcs. Its clock-to-output of 218 ps is timed as
239.8 ps late and 196.2 ps early at both corners, while its 50 ps of setup
and hold at the inputs are not derated. Every figure that rests on a RAM path
is an estimate.

Sign-off figures
----------------

These figures are sign-off's own, from run signoff_07 on the final layout
of release 1.2 (commit 4296aad).

======== ======== ================= =================
Mode     Corner   Worst setup (ns)  Worst hold (ns)
======== ======== ================= =================
func     SS       +0.0266           +0.0298
func     TT       +0.1307           +0.0191
func     FF       +0.1833           +0.0117
shift    SS       +0.1738           +0.0298
shift    TT       +0.3437           +0.0191
shift    FF       +0.4402           +0.0117
capture  SS       +0.0266           +0.0298
capture  TT       +0.1307           +0.0191
capture  FF       +0.1833           +0.0117
======== ======== ================= =================

Setup is met at 0.709 ns on clk_core and 1.0 ns on clk_in in func and
capture, and at 10 ns on clk_scan in shift. The worst setup path at SS runs
in lane 2 from the statistics RAM's read data into ``update_magnitude[1]``,
so it rests on the RAM's view. The worst setup path in shift is the clk_core
controller's synchronized ``scan_en`` into its wait counter, on the raw core
clock. The worst hold path at FF runs in the read crossbar from
``read_second[2]`` to the scan input of ``bank_half[92]``. Clock slew at the
registers is at most 33.2 ps at TT, against 60 ps (58 ps asked for release
1.2).

Clock trees
-----------

The clock check of the project (``make check-clock-tree``) gives, on the
final layout and on extracted wires at SS with the late derate, 46.4 ps of
skew and 235.7 ps of insertion for clk_core in func and capture (29,490
sinks, RAM clock pins and the 126 clk_core spare flops included; flops
189.4 to 235.7 ps, RAMs 192.7 to 219.6 ps), 5.6 ps and 141.8 ps for clk_in
(685 sinks with its 6 spare flops), and 46.3 ps and 233.3 ps for the
clk_core domain through clk_scan in shift (run signoff_07). The limits are
60 ps and 380 ps.

Figures by path group
---------------------

``make timing-summary`` times the final layout once per corner, each corner
in a session of its own with the three modes' working constraints, on wires
extracted with the kit's rules, and writes the tables below into
``build/erinite/timing/``. A record names its run::

    make timing-summary TIMING_RUN=signoff_07

Each ``.tsv`` file there holds one line per mode, group and check, and each
``.rpt`` file the worst path of every group in full.
``scripts/write_timing_summary.py`` writes the tables from them. It fails if
a line is missing or cannot be read, if an empty group carries a slack, or
if the groups do not add up to the design's endpoints, worst slack and TNS,
and ``make timing-summary-test`` shows it failing on damaged copies.

The tables below come from the final layout of run signoff_07 (commit
4296aad). They are the flow's timer's figures, which read lower than
sign-off's in places (see *Summary and sign-off*). Slacks are in ps, and
"none" marks an empty group.

.. Written by scripts/write_timing_summary.py from the timing tables of run signoff_07; do not edit.
.. Tables: build/erinite/final/erinite.odb, SS corner, parasitics extracted with the kit's rcx_patterns.rules; build/erinite/final/erinite.odb, FF corner, parasitics extracted with the kit's rcx_patterns.rules

.. table:: func mode, slack in ps

   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Group                             | Corner | Setup WNS | TNS  | Endpoints | Hold WNS | TNS  | Endpoints | Estimate |
   +===================================+========+===========+======+===========+==========+======+===========+==========+
   | clk_core registers                | SS     | +20.1     | 0.0  | 64049     | +30.4    | 0.0  | 64110     | yes      |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +196.9    | 0.0  | 64028     | +12.3    | 0.0  | 64119     | yes      |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | clk_in registers                  | SS     | +215.9    | 0.0  | 1287      | +52.8    | 0.0  | 1287      | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +592.0    | 0.0  | 1287      | +19.4    | 0.0  | 1287      | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | clk_scan registers                | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | FIFO crossing, clk_in to clk_core | SS     | +504.5    | 0.0  | 4         | none     | none | 0         | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +611.7    | 0.0  | 4         | none     | none | 0         | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Clock gate enables                | SS     | +107.4    | 0.0  | 185       | +106.2   | 0.0  | 185       | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +400.7    | 0.0  | 185       | +45.0    | 0.0  | 185       | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Pixel bus inputs (pix_*)          | SS     | +305.0    | 0.0  | 75        | +120.4   | 0.0  | 75        | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +475.4    | 0.0  | 75        | +50.3    | 0.0  | 75        | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Code outputs (code_*)             | SS     | +154.1    | 0.0  | 145       | +91.0    | 0.0  | 145       | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +280.9    | 0.0  | 145       | +50.6    | 0.0  | 145       | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | code_ready input                  | SS     | +17.0     | 0.0  | 125       | +78.0    | 0.0  | 64        | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +179.9    | 0.0  | 146       | +35.1    | 0.0  | 55        | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | scan_in                           | SS     | +453.6    | 0.0  | 16        | none     | none | 0         | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +588.4    | 0.0  | 16        | none     | none | 0         | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | scan_out                          | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | scan_en                           | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | test_mode                         | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | test_capture_sel                  | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Resets (rst_in_n, rst_core_n)     | SS     | +288.3    | 0.0  | 24        | none     | none | 0         | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +504.8    | 0.0  | 24        | none     | none | 0         | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | In no group                       | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | All endpoints                     | SS     | +17.0     | 0.0  | 65910     | +30.4    | 0.0  | 65866     | yes      |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +179.9    | 0.0  | 65910     | +12.3    | 0.0  | 65866     | yes      |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+

Paths of these groups also end at endpoints that are counted elsewhere, because a worse path of another group ends there too:

- FIFO crossing, clk_in to clk_core: setup at SS 78 endpoints, worst +345.6 ps; setup at FF 78 endpoints, worst +533.5 ps
- code_ready input: setup at SS 146 endpoints, worst +17.0 ps; hold at SS 146 endpoints, worst +78.0 ps; hold at FF 146 endpoints, worst +35.1 ps

.. table:: shift mode, slack in ps

   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Group                             | Corner | Setup WNS | TNS  | Endpoints | Hold WNS | TNS  | Endpoints | Estimate |
   +===================================+========+===========+======+===========+==========+======+===========+==========+
   | clk_core registers                | SS     | +164.4    | 0.0  | 11        | +56.5    | 0.0  | 11        | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +435.7    | 0.0  | 11        | +20.4    | 0.0  | 11        | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | clk_in registers                  | SS     | +229.7    | 0.0  | 11        | +52.8    | 0.0  | 11        | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +598.9    | 0.0  | 11        | +19.4    | 0.0  | 11        | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | clk_scan registers                | SS     | +9032.1   | 0.0  | 65297     | +30.4    | 0.0  | 65398     | yes      |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +9208.9   | 0.0  | 65297     | +12.3    | 0.0  | 65394     | yes      |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | FIFO crossing, clk_in to clk_core | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Clock gate enables                | SS     | +9119.4   | 0.0  | 183       | +231.6   | 0.0  | 183       | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +9412.7   | 0.0  | 183       | +111.0   | 0.0  | 183       | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Pixel bus inputs (pix_*)          | SS     | +4248.9   | 0.0  | 75        | +210.6   | 0.0  | 75        | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +4495.7   | 0.0  | 75        | +83.9    | 0.0  | 75        | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Code outputs (code_*)             | SS     | +4452.2   | 0.0  | 145       | +97.2    | 0.0  | 145       | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +4571.5   | 0.0  | 145       | +48.9    | 0.0  | 145       | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | code_ready input                  | SS     | +4354.9   | 0.0  | 146       | +86.1    | 0.0  | 45        | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +4512.0   | 0.0  | 146       | +35.5    | 0.0  | 49        | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | scan_in                           | SS     | +4396.1   | 0.0  | 16        | +80.0    | 0.0  | 16        | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +4557.4   | 0.0  | 16        | +25.9    | 0.0  | 16        | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | scan_out                          | SS     | +4246.6   | 0.0  | 16        | +122.4   | 0.0  | 15        | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +4484.2   | 0.0  | 16        | +54.3    | 0.0  | 15        | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | scan_en                           | SS     | +3546.7   | 0.0  | 30144     | +88.7    | 0.0  | 30143     | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +4051.9   | 0.0  | 30144     | +36.9    | 0.0  | 30143     | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | test_mode                         | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | test_capture_sel                  | SS     | +376.6    | 0.0  | 2         | none     | none | 0         | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +541.6    | 0.0  | 2         | none     | none | 0         | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Resets (rst_in_n, rst_core_n)     | SS     | +288.3    | 0.0  | 24        | none     | none | 0         | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +504.8    | 0.0  | 24        | none     | none | 0         | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | In no group                       | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | All endpoints                     | SS     | +164.4    | 0.0  | 96070     | +30.4    | 0.0  | 96042     | yes      |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +435.7    | 0.0  | 96070     | +12.3    | 0.0  | 96042     | yes      |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+

Paths of these groups also end at endpoints that are counted elsewhere, because a worse path of another group ends there too:

- code_ready input: hold at SS 146 endpoints, worst +83.9 ps; hold at FF 146 endpoints, worst +35.5 ps
- scan_en: setup at SS 30160 endpoints, worst +3546.7 ps; setup at FF 30160 endpoints, worst +4051.9 ps; hold at SS 30158 endpoints, worst +88.7 ps; hold at FF 30158 endpoints, worst +36.9 ps

.. table:: capture mode, slack in ps

   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Group                             | Corner | Setup WNS | TNS  | Endpoints | Hold WNS | TNS  | Endpoints | Estimate |
   +===================================+========+===========+======+===========+==========+======+===========+==========+
   | clk_core registers                | SS     | +20.1     | 0.0  | 64049     | +30.4    | 0.0  | 64110     | yes      |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +196.9    | 0.0  | 64028     | +12.3    | 0.0  | 64119     | yes      |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | clk_in registers                  | SS     | +224.6    | 0.0  | 1287      | +52.8    | 0.0  | 1287      | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +596.6    | 0.0  | 1287      | +19.4    | 0.0  | 1287      | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | clk_scan registers                | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | FIFO crossing, clk_in to clk_core | SS     | +504.5    | 0.0  | 4         | none     | none | 0         | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +611.7    | 0.0  | 4         | none     | none | 0         | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Clock gate enables                | SS     | +107.4    | 0.0  | 185       | +106.2   | 0.0  | 185       | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +400.7    | 0.0  | 185       | +45.0    | 0.0  | 185       | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Pixel bus inputs (pix_*)          | SS     | +305.0    | 0.0  | 75        | +120.4   | 0.0  | 75        | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +475.4    | 0.0  | 75        | +50.3    | 0.0  | 75        | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Code outputs (code_*)             | SS     | +154.1    | 0.0  | 145       | +91.0    | 0.0  | 145       | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +280.9    | 0.0  | 145       | +50.6    | 0.0  | 145       | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | code_ready input                  | SS     | +17.0     | 0.0  | 125       | +78.0    | 0.0  | 64        | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +179.9    | 0.0  | 146       | +35.1    | 0.0  | 55        | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | scan_in                           | SS     | +453.6    | 0.0  | 16        | none     | none | 0         | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +588.4    | 0.0  | 16        | none     | none | 0         | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | scan_out                          | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | scan_en                           | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | test_mode                         | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | test_capture_sel                  | SS     | +376.6    | 0.0  | 2         | none     | none | 0         | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +541.6    | 0.0  | 2         | none     | none | 0         | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Resets (rst_in_n, rst_core_n)     | SS     | +288.3    | 0.0  | 24        | none     | none | 0         | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +504.8    | 0.0  | 24        | none     | none | 0         | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | In no group                       | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | All endpoints                     | SS     | +17.0     | 0.0  | 65912     | +30.4    | 0.0  | 65866     | yes      |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +179.9    | 0.0  | 65912     | +12.3    | 0.0  | 65866     | yes      |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+

Paths of these groups also end at endpoints that are counted elsewhere, because a worse path of another group ends there too:

- FIFO crossing, clk_in to clk_core: setup at SS 78 endpoints, worst +345.6 ps; setup at FF 78 endpoints, worst +533.5 ps
- code_ready input: setup at SS 146 endpoints, worst +17.0 ps; hold at SS 146 endpoints, worst +78.0 ps; hold at FF 146 endpoints, worst +35.1 ps

Paths of these groups also end at endpoints that are counted elsewhere, because a worse path of another group ends there too:

- FIFO crossing, clk_in to clk_core: setup at SS 78 endpoints, worst +275.6 ps; setup at FF 78 endpoints, worst +498.6 ps
- code_ready input: setup at SS 146 endpoints, worst +24.5 ps; hold at SS 146 endpoints, worst +70.3 ps; hold at FF 146 endpoints, worst +33.9 ps

.. table:: shift mode, slack in ps

   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Group                             | Corner | Setup WNS | TNS  | Endpoints | Hold WNS | TNS  | Endpoints | Estimate |
   +===================================+========+===========+======+===========+==========+======+===========+==========+
   | clk_core registers                | SS     | +101.2    | 0.0  | 11        | +53.2    | 0.0  | 11        | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +406.1    | 0.0  | 11        | +19.5    | 0.0  | 11        | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | clk_in registers                  | SS     | +274.0    | 0.0  | 11        | +54.4    | 0.0  | 11        | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +634.8    | 0.0  | 11        | +19.9    | 0.0  | 11        | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | clk_scan registers                | SS     | +9023.7   | 0.0  | 65297     | +30.8    | 0.0  | 65351     | yes      |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +9215.4   | 0.0  | 65297     | +12.5    | 0.0  | 65436     | yes      |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | FIFO crossing, clk_in to clk_core | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Clock gate enables                | SS     | +9123.0   | 0.0  | 183       | +210.5   | 0.0  | 183       | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +9411.2   | 0.0  | 183       | +99.8    | 0.0  | 183       | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Pixel bus inputs (pix_*)          | SS     | +4278.4   | 0.0  | 75        | +175.1   | 0.0  | 74        | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +4512.1   | 0.0  | 75        | +66.2    | 0.0  | 75        | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Code outputs (code_*)             | SS     | +4455.5   | 0.0  | 145       | +95.2    | 0.0  | 145       | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +4579.5   | 0.0  | 145       | +42.1    | 0.0  | 145       | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | code_ready input                  | SS     | +4357.5   | 0.0  | 146       | +71.8    | 0.0  | 93        | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +4513.0   | 0.0  | 146       | +35.7    | 0.0  | 7         | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | scan_in                           | SS     | +4373.8   | 0.0  | 16        | +83.6    | 0.0  | 16        | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +4548.9   | 0.0  | 16        | +30.4    | 0.0  | 16        | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | scan_out                          | SS     | +4234.6   | 0.0  | 16        | +153.3   | 0.0  | 13        | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +4488.3   | 0.0  | 16        | +62.4    | 0.0  | 13        | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | scan_en                           | SS     | +3560.0   | 0.0  | 30144     | +108.9   | 0.0  | 30145     | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +4088.3   | 0.0  | 30144     | +50.0    | 0.0  | 30145     | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | test_mode                         | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | test_capture_sel                  | SS     | +532.8    | 0.0  | 2         | none     | none | 0         | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +589.1    | 0.0  | 2         | none     | none | 0         | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Resets (rst_in_n, rst_core_n)     | SS     | +280.5    | 0.0  | 24        | none     | none | 0         | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +497.8    | 0.0  | 24        | none     | none | 0         | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | In no group                       | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | All endpoints                     | SS     | +101.2    | 0.0  | 96070     | +30.8    | 0.0  | 96042     | yes      |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +406.1    | 0.0  | 96070     | +12.5    | 0.0  | 96042     | yes      |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+

Paths of these groups also end at endpoints that are counted elsewhere, because a worse path of another group ends there too:

- Pixel bus inputs (pix_*): hold at SS 75 endpoints, worst +175.1 ps
- code_ready input: hold at SS 146 endpoints, worst +71.8 ps; hold at FF 146 endpoints, worst +35.7 ps
- scan_en: setup at SS 30160 endpoints, worst +3560.0 ps; setup at FF 30160 endpoints, worst +4088.3 ps; hold at SS 30158 endpoints, worst +108.9 ps; hold at FF 30158 endpoints, worst +50.0 ps

.. table:: capture mode, slack in ps

   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Group                             | Corner | Setup WNS | TNS  | Endpoints | Hold WNS | TNS  | Endpoints | Estimate |
   +===================================+========+===========+======+===========+==========+======+===========+==========+
   | clk_core registers                | SS     | +11.7     | 0.0  | 64054     | +30.8    | 0.0  | 64077     | yes      |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +203.4    | 0.0  | 64028     | +12.5    | 0.0  | 64162     | yes      |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | clk_in registers                  | SS     | +261.6    | 0.0  | 1287      | +54.4    | 0.0  | 1287      | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +630.1    | 0.0  | 1287      | +18.1    | 0.0  | 1287      | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | clk_scan registers                | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | FIFO crossing, clk_in to clk_core | SS     | +465.4    | 0.0  | 4         | none     | none | 0         | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +594.0    | 0.0  | 4         | none     | none | 0         | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Clock gate enables                | SS     | +111.0    | 0.0  | 185       | +107.7   | 0.0  | 185       | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +399.2    | 0.0  | 185       | +46.1    | 0.0  | 185       | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Pixel bus inputs (pix_*)          | SS     | +326.4    | 0.0  | 75        | +101.4   | 0.0  | 75        | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +484.0    | 0.0  | 75        | +41.4    | 0.0  | 75        | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Code outputs (code_*)             | SS     | +165.2    | 0.0  | 145       | +97.5    | 0.0  | 145       | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +287.2    | 0.0  | 145       | +42.4    | 0.0  | 145       | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | code_ready input                  | SS     | +24.5     | 0.0  | 120       | +70.3    | 0.0  | 97        | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +179.8    | 0.0  | 146       | +33.9    | 0.0  | 12        | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | scan_in                           | SS     | +420.5    | 0.0  | 16        | none     | none | 0         | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +573.6    | 0.0  | 16        | none     | none | 0         | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | scan_out                          | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | scan_en                           | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | test_mode                         | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | test_capture_sel                  | SS     | +532.8    | 0.0  | 2         | none     | none | 0         | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +589.1    | 0.0  | 2         | none     | none | 0         | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Resets (rst_in_n, rst_core_n)     | SS     | +280.5    | 0.0  | 24        | none     | none | 0         | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +497.8    | 0.0  | 24        | none     | none | 0         | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | In no group                       | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | All endpoints                     | SS     | +11.7     | 0.0  | 65912     | +30.8    | 0.0  | 65866     | yes      |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +179.8    | 0.0  | 65912     | +12.5    | 0.0  | 65866     | yes      |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+

Paths of these groups also end at endpoints that are counted elsewhere, because a worse path of another group ends there too:

- FIFO crossing, clk_in to clk_core: setup at SS 78 endpoints, worst +275.6 ps; setup at FF 78 endpoints, worst +498.6 ps
- code_ready input: setup at SS 146 endpoints, worst +24.5 ps; hold at SS 146 endpoints, worst +70.3 ps; hold at FF 146 endpoints, worst +33.9 ps

Groups
~~~~~~

Every timed endpoint falls in exactly one group per check, the group of its
worst path. A path belongs to the first of these that fits it:

==============================  =============================================
Group                           Paths
==============================  =============================================
Port groups                     from an input port or to an output port:
                                ``pix_*``, ``code_*`` outputs, ``code_ready``,
                                ``scan_in``, ``scan_out``, ``scan_en``,
                                ``test_mode``, ``test_capture_sel`` and the
                                two reset pins
Clock gate enables              to the enable of an integrated clock gate
FIFO crossing                   from clk_in to clk_core, bounded by the
                                ``set_max_delay`` of the mode's SDC
Registers of one clock          from a register (RAMs included) to a
                                register of the same clock: clk_core, clk_in
                                or clk_scan
In no group                     any other path
==============================  =============================================

WNS is the worst endpoint slack of the group and TNS the sum of its negative
endpoint slacks. A group without a timed endpoint shows 0 endpoints and
"none" for its slacks. Where paths of a group also end at endpoints that
belong to another group, because a worse path ends there, the note under the
table gives how many endpoints the group's paths reach and their worst slack.
This is how the FIFO crossing's data words show: they end at registers that
a clk_core path also reaches.

Some groups are empty by design. Every mode holds ``test_mode`` by case
analysis, and func and capture hold ``scan_en`` at 0, so ``scan_en`` is
timed in shift only, where it is data on clk_scan. ``scan_out`` is timed in
shift only, since its output gate is closed in func and capture, and
``test_capture_sel`` is held at 0 in func. Hold is cut on the FIFO crossing,
on ``scan_in`` outside shift, on ``test_capture_sel``, on ``scan_en`` into
the controllers' synchronizers and on the resets.

Estimates
~~~~~~~~~

A row is an estimate if any of its endpoints is a RAM pin or is reached by a
timed path from a RAM, or if its worst path touches a RAM pin. The summary
searches the paths from every RAM instance, so a RAM path that is not an
endpoint's worst path still counts. Only the register groups of clk_core
(func and capture) and clk_scan (shift) are estimates.

Summary and sign-off
~~~~~~~~~~~~~~~~~~~~

The summary reads lower than sign-off. On the final layout its worst setup
at SS in func is +17.0 ps against sign-off's +26.6 ps (run signoff_07). The differences were
studied on the layout of route_20 (run signoff_03), where the summary read
2.6 ps lower on the worst setup at SS in func and capture, 28.6 ps in shift
and about 40 ps on the code outputs, while the worst hold agreed within
0.3 ps. Three differences account for it, as runs of the summary on
sign-off's own SPEF of signoff_03 showed:

- The router extracts the wires itself. From the same rules it finds about
  10% more capacitance on the median net than sign-off's extraction. On the
  lane 4 path from ``update_error[1]`` to ``update_stats[19]`` that costs
  about 7 ps (19.7 ps, against 26.4 ps on sign-off's SPEF and 26.7 ps in
  sign-off).
- The router's timer adds delay where several inputs of one gate switch
  together, which sign-off's timer does not. That costs 10 ps on one
  ``OR4x1`` of the clk_core controller's wait counter, the worst path in
  shift.
- For the code outputs, which are timed against a reference register near
  the mean clk_core arrival, the router's timer takes that register's clock
  at its early arrival with credit for the shared tree, while sign-off's
  timer takes it at the same arrival as the launching clock, with no credit.
  On ``code_tag[6]`` that alone is 31 ps. OpenROAD's timer, on sign-off's
  SPEF and the same constraints, gives 111.4 ps there, as sign-off does.

The table is of route_20.

=============================  ===========  =========  ==============  ================
Figure (ps)                    Sign-off     Summary    Summary on      and with gate
                               signoff_03              sign-off SPEF   inputs one by one
=============================  ===========  =========  ==============  ================
Setup, func and capture, SS    +22.3        +19.7      +20.3           +22.3
Setup, shift, SS               +146.4       +117.8     +128.7          +146.4
Setup, func and capture, FF    +180.1       +178.1     +179.5          +179.6
Setup, shift, FF               +433.8       +421.3     +425.4          +433.9
Hold, every mode, SS           +23.4        +23.2      +23.4           +23.4
Hold, every mode, FF           +8.2         +8.3       +8.2            +8.2
Code outputs setup, SS         +111.4       +70.7      +80.0           +80.0
Code outputs hold, FF          +53.0        +33.3      +33.9           +33.9
code_ready setup, SS           +25.6        +22.1      +23.4           +24.8
code_ready hold, FF            +41.0        +43.0      +40.4           +40.4
=============================  ===========  =========  ==============  ================

The last column comes from a run with the router's timer set to time the
inputs of a gate one at a time, as sign-off's timer does. That setting is
not part of ``make timing-summary``, which keeps the more cautious timing.
Note that the summary is not more pessimistic everywhere: its worst hold at
FF and the ``code_ready`` hold read 0.1 ps and 2 ps better than sign-off's.
Sign-off's figures above stay the ones of record.

Parasitics and corners
~~~~~~~~~~~~~~~~~~~~~~

The kit's extraction rules hold one interconnect model and no RC corner, so
SS and FF are timed on the same parasitics, and the hand-off SPEF
(``erinite.spef``) serves both corners. The Liberty views model func mode
only (see *Erinite-MRC integration notes*, section *Hand-off views*).

