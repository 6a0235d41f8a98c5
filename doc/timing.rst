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

These figures are sign-off's own, from run signoff_09 on the final layout
of release 1.4 (commit 12941e8).

======== ======== ================= =================
Mode     Corner   Worst setup (ns)  Worst hold (ns)
======== ======== ================= =================
func     SS       +0.0180           +0.0309
func     TT       +0.1189           +0.0188
func     FF       +0.1757           +0.0123
shift    SS       +0.1581           +0.0309
shift    TT       +0.3324           +0.0188
shift    FF       +0.4323           +0.0123
capture  SS       +0.0180           +0.0309
capture  TT       +0.1189           +0.0188
capture  FF       +0.1757           +0.0123
======== ======== ================= =================

Setup is met at 0.709 ns on clk_core and 1.0 ns on clk_in in func and
capture, and at 10 ns on clk_scan in shift. The worst setup path at SS is
the ``code_ready`` input budget into ``u_merger.u_output_buffer.out_valid``.
The worst setup path in shift is the clk_core controller's wait counter,
on the raw core clock. The worst hold path at FF runs in lane 4 from
``update_error[0]`` to ``update_error[4]``. Clock slew at the registers is
at most 27.4 ps at TT, against 60 ps (58 ps asked for release 1.2).

Clock trees
-----------

The clock check of the project (``make check-clock-tree``) gives, on the
final layout and on extracted wires at SS with the late derate, 54.0 ps of
skew and 241.1 ps of insertion for clk_core in func and capture (29,480
sinks, RAM clock pins and the 107 clk_core spare flops included; flops
187.1 to 241.1 ps, RAMs 187.2 to 221.4 ps), 17.5 ps and 141.8 ps for clk_in
(706 sinks with its 25 spare flops, the earliest a spare flop far from the
ingress), and 54.0 ps and 238.8 ps for the clk_core domain through
clk_scan in shift (run signoff_09). The limits are 60 ps and 380 ps.

Figures by path group
---------------------

``make timing-summary`` times the final layout once per corner, each corner
in a session of its own with the three modes' working constraints, on wires
extracted with the kit's rules, and writes the tables below into
``build/erinite/timing/``. A record names its run::

    make timing-summary TIMING_RUN=signoff_09

Each ``.tsv`` file there holds one line per mode, group and check, and each
``.rpt`` file the worst path of every group in full.
``scripts/write_timing_summary.py`` writes the tables from them. It fails if
a line is missing or cannot be read, if an empty group carries a slack, or
if the groups do not add up to the design's endpoints, worst slack and TNS,
and ``make timing-summary-test`` shows it failing on damaged copies.

The tables below come from the final layout of run signoff_09 (commit
12941e8). They are the flow's timer's figures, which read lower than
sign-off's in places (see *Summary and sign-off*). Slacks are in ps, and
"none" marks an empty group.

.. Written by scripts/write_timing_summary.py from the timing tables of run signoff_09; do not edit.
.. Tables: build/erinite/final/erinite.odb, SS corner, parasitics extracted with the kit's rcx_patterns.rules; build/erinite/final/erinite.odb, FF corner, parasitics extracted with the kit's rcx_patterns.rules

.. table:: func mode, slack in ps

   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Group                             | Corner | Setup WNS | TNS  | Endpoints | Hold WNS | TNS  | Endpoints | Estimate |
   +===================================+========+===========+======+===========+==========+======+===========+==========+
   | clk_core registers                | SS     | +20.1     | 0.0  | 64096     | +30.9    | 0.0  | 64144     | yes      |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +201.2    | 0.0  | 64046     | +12.5    | 0.0  | 64140     | yes      |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | clk_in registers                  | SS     | +243.5    | 0.0  | 1292      | +53.5    | 0.0  | 1291      | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +603.4    | 0.0  | 1291      | +17.5    | 0.0  | 1291      | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | clk_scan registers                | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | FIFO crossing, clk_in to clk_core | SS     | +485.5    | 0.0  | 4         | none     | none | 0         | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +604.9    | 0.0  | 4         | none     | none | 0         | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Clock gate enables                | SS     | +109.8    | 0.0  | 185       | +108.8   | 0.0  | 185       | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +405.5    | 0.0  | 185       | +46.3    | 0.0  | 185       | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Pixel bus inputs (pix_*)          | SS     | +299.9    | 0.0  | 74        | +121.6   | 0.0  | 75        | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +472.9    | 0.0  | 75        | +50.0    | 0.0  | 75        | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Code outputs (code_*)             | SS     | +154.3    | 0.0  | 145       | +102.4   | 0.0  | 145       | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +279.0    | 0.0  | 145       | +54.4    | 0.0  | 145       | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | code_ready input                  | SS     | +10.0     | 0.0  | 96        | +85.4    | 0.0  | 48        | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +172.4    | 0.0  | 146       | +37.5    | 0.0  | 52        | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | scan_in                           | SS     | +396.6    | 0.0  | 16        | none     | none | 0         | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +564.7    | 0.0  | 16        | none     | none | 0         | no       |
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
   | Resets (rst_in_n, rst_core_n)     | SS     | +522.9    | 0.0  | 24        | none     | none | 0         | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +624.2    | 0.0  | 24        | none     | none | 0         | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | In no group                       | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | All endpoints                     | SS     | +10.0     | 0.0  | 65932     | +30.9    | 0.0  | 65888     | yes      |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +172.4    | 0.0  | 65932     | +12.5    | 0.0  | 65888     | yes      |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+

Paths of these groups also end at endpoints that are counted elsewhere, because a worse path of another group ends there too:

- FIFO crossing, clk_in to clk_core: setup at SS 78 endpoints, worst +308.0 ps; setup at FF 78 endpoints, worst +518.8 ps
- Pixel bus inputs (pix_*): setup at SS 75 endpoints, worst +299.9 ps
- code_ready input: setup at SS 146 endpoints, worst +10.0 ps; hold at SS 146 endpoints, worst +85.4 ps; hold at FF 146 endpoints, worst +37.5 ps

.. table:: shift mode, slack in ps

   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Group                             | Corner | Setup WNS | TNS  | Endpoints | Hold WNS | TNS  | Endpoints | Estimate |
   +===================================+========+===========+======+===========+==========+======+===========+==========+
   | clk_core registers                | SS     | +141.9    | 0.0  | 11        | +52.5    | 0.0  | 11        | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +425.2    | 0.0  | 11        | +19.2    | 0.0  | 11        | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | clk_in registers                  | SS     | +259.2    | 0.0  | 11        | +53.5    | 0.0  | 11        | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +621.7    | 0.0  | 11        | +19.5    | 0.0  | 11        | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | clk_scan registers                | SS     | +8974.9   | 0.0  | 65319     | +30.9    | 0.0  | 65427     | yes      |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +9213.2   | 0.0  | 65319     | +12.5    | 0.0  | 65419     | yes      |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | FIFO crossing, clk_in to clk_core | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Clock gate enables                | SS     | +9121.8   | 0.0  | 183       | +214.3   | 0.0  | 183       | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +9417.5   | 0.0  | 183       | +103.0   | 0.0  | 183       | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Pixel bus inputs (pix_*)          | SS     | +4239.8   | 0.0  | 75        | +216.8   | 0.0  | 75        | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +4491.3   | 0.0  | 75        | +87.2    | 0.0  | 75        | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Code outputs (code_*)             | SS     | +4441.6   | 0.0  | 145       | +97.5    | 0.0  | 145       | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +4564.0   | 0.0  | 145       | +47.0    | 0.0  | 145       | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | code_ready input                  | SS     | +4346.4   | 0.0  | 146       | +95.7    | 0.0  | 38        | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +4505.3   | 0.0  | 146       | +38.8    | 0.0  | 46        | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | scan_in                           | SS     | +4334.2   | 0.0  | 16        | +108.9   | 0.0  | 16        | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +4528.4   | 0.0  | 16        | +39.1    | 0.0  | 16        | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | scan_out                          | SS     | +4263.2   | 0.0  | 16        | +140.6   | 0.0  | 15        | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +4483.8   | 0.0  | 16        | +58.6    | 0.0  | 15        | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | scan_en                           | SS     | +3533.4   | 0.0  | 30155     | +76.4    | 0.0  | 30154     | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +4097.9   | 0.0  | 30155     | +28.9    | 0.0  | 30154     | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | test_mode                         | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | test_capture_sel                  | SS     | +406.1    | 0.0  | 2         | none     | none | 0         | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +553.4    | 0.0  | 2         | none     | none | 0         | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Resets (rst_in_n, rst_core_n)     | SS     | +522.9    | 0.0  | 24        | none     | none | 0         | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +624.2    | 0.0  | 24        | none     | none | 0         | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | In no group                       | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | All endpoints                     | SS     | +141.9    | 0.0  | 96103     | +30.9    | 0.0  | 96075     | yes      |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +425.2    | 0.0  | 96103     | +12.5    | 0.0  | 96075     | yes      |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+

Paths of these groups also end at endpoints that are counted elsewhere, because a worse path of another group ends there too:

- code_ready input: hold at SS 146 endpoints, worst +90.1 ps; hold at FF 146 endpoints, worst +38.8 ps
- scan_en: setup at SS 30171 endpoints, worst +3533.4 ps; setup at FF 30171 endpoints, worst +4097.9 ps; hold at SS 30169 endpoints, worst +76.4 ps; hold at FF 30169 endpoints, worst +28.9 ps

.. table:: capture mode, slack in ps

   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Group                             | Corner | Setup WNS | TNS  | Endpoints | Hold WNS | TNS  | Endpoints | Estimate |
   +===================================+========+===========+======+===========+==========+======+===========+==========+
   | clk_core registers                | SS     | +20.1     | 0.0  | 64096     | +30.9    | 0.0  | 64144     | yes      |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +201.2    | 0.0  | 64046     | +12.5    | 0.0  | 64140     | yes      |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | clk_in registers                  | SS     | +244.9    | 0.0  | 1292      | +53.5    | 0.0  | 1291      | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +603.4    | 0.0  | 1291      | +17.5    | 0.0  | 1291      | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | clk_scan registers                | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | FIFO crossing, clk_in to clk_core | SS     | +485.5    | 0.0  | 4         | none     | none | 0         | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +604.9    | 0.0  | 4         | none     | none | 0         | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Clock gate enables                | SS     | +109.8    | 0.0  | 185       | +108.8   | 0.0  | 185       | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +405.5    | 0.0  | 185       | +46.3    | 0.0  | 185       | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Pixel bus inputs (pix_*)          | SS     | +299.9    | 0.0  | 74        | +121.6   | 0.0  | 75        | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +472.9    | 0.0  | 75        | +50.0    | 0.0  | 75        | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Code outputs (code_*)             | SS     | +154.3    | 0.0  | 145       | +102.4   | 0.0  | 145       | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +279.0    | 0.0  | 145       | +54.4    | 0.0  | 145       | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | code_ready input                  | SS     | +10.0     | 0.0  | 96        | +85.4    | 0.0  | 48        | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +172.4    | 0.0  | 146       | +37.5    | 0.0  | 52        | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | scan_in                           | SS     | +396.6    | 0.0  | 16        | none     | none | 0         | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +564.7    | 0.0  | 16        | none     | none | 0         | no       |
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
   | test_capture_sel                  | SS     | +406.1    | 0.0  | 2         | none     | none | 0         | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +553.4    | 0.0  | 2         | none     | none | 0         | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Resets (rst_in_n, rst_core_n)     | SS     | +522.9    | 0.0  | 24        | none     | none | 0         | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +624.2    | 0.0  | 24        | none     | none | 0         | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | In no group                       | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | All endpoints                     | SS     | +10.0     | 0.0  | 65934     | +30.9    | 0.0  | 65888     | yes      |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +172.4    | 0.0  | 65934     | +12.5    | 0.0  | 65888     | yes      |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+

Paths of these groups also end at endpoints that are counted elsewhere, because a worse path of another group ends there too:

- FIFO crossing, clk_in to clk_core: setup at SS 78 endpoints, worst +308.0 ps; setup at FF 78 endpoints, worst +518.8 ps
- Pixel bus inputs (pix_*): setup at SS 75 endpoints, worst +299.9 ps
- code_ready input: setup at SS 146 endpoints, worst +10.0 ps; hold at SS 146 endpoints, worst +85.4 ps; hold at FF 146 endpoints, worst +37.5 ps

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
at SS in func is +10.0 ps against sign-off's +18.0 ps (run signoff_09). The differences were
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

