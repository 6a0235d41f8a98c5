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

These figures are sign-off's own, from run signoff_05 on the final layout
(commit 93d83bc, a clean checkout).

======== ======== ================= =================
Mode     Corner   Worst setup (ns)  Worst hold (ns)
======== ======== ================= =================
func     SS       +0.0171           +0.0245
func     TT       +0.1453           +0.0145
func     FF       +0.1935           +0.0088
shift    SS       +0.1536           +0.0245
shift    TT       +0.3238           +0.0145
shift    FF       +0.4201           +0.0088
capture  SS       +0.0171           +0.0245
capture  TT       +0.1453           +0.0145
capture  FF       +0.1935           +0.0088
======== ======== ================= =================

Setup is met at 0.709 ns on clk_core and 1.0 ns on clk_in in func and
capture, and at 10 ns on clk_scan in shift. The worst setup path at SS runs
in lane 0 from ``loop_context[3]`` into the statistics RAM, and the next out
of lane 3's statistics RAM to ``update_error[3]`` (+19.4 ps), so both rest
on the RAM's view. The worst hold path at FF runs in lane 0 from
``update_halve`` to the scan input of ``coder_a[8]``. Clock slew at the
registers is at most 52.2 ps at TT, against 60 ps.

Clock trees
-----------

The clock check of the project (``make check-clock-tree``) gives, on the
final layout and on extracted wires at SS with the late derate, 54.6 ps of
skew and 240.2 ps of insertion for clk_core in func and capture (29,364
sinks, RAM clock pins included; flops 185.6 to 240.2 ps, RAMs 186.3 to
218.0 ps), 2.4 ps and 139.0 ps for clk_in, and 54.6 ps and 238.0 ps for the
clk_core domain through clk_scan in shift. The limits are 60 ps and 380 ps.

Figures by path group
---------------------

``make timing-summary`` times the final layout once per corner, each corner
in a session of its own with the three modes' working constraints, on wires
extracted with the kit's rules, and writes the tables below into
``build/erinite/timing/``. A record names its run::

    make timing-summary TIMING_RUN=signoff_05

Each ``.tsv`` file there holds one line per mode, group and check, and each
``.rpt`` file the worst path of every group in full.
``scripts/write_timing_summary.py`` writes the tables from them. It fails if
a line is missing or cannot be read, if an empty group carries a slack, or
if the groups do not add up to the design's endpoints, worst slack and TNS,
and ``make timing-summary-test`` shows it failing on damaged copies.

The tables below come from the final layout of run signoff_05 (commit
93d83bc). They are the flow's timer's figures, which read lower than
sign-off's in places (see *Summary and sign-off*). Slacks are in ps, and
"none" marks an empty group.

.. Written by scripts/write_timing_summary.py from the timing tables of run signoff_05; do not edit.
.. Tables: build/erinite/final/erinite.odb, SS corner, parasitics extracted with the kit's rcx_patterns.rules; build/erinite/final/erinite.odb, FF corner, parasitics extracted with the kit's rcx_patterns.rules

.. table:: func mode, slack in ps

   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Group                             | Corner | Setup WNS | TNS  | Endpoints | Hold WNS | TNS  | Endpoints | Estimate |
   +===================================+========+===========+======+===========+==========+======+===========+==========+
   | clk_core registers                | SS     | +9.0      | 0.0  | 64123     | +25.0    | 0.0  | 64029     | yes      |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +202.4    | 0.0  | 64028     | +9.1     | 0.0  | 64040     | yes      |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | clk_in registers                  | SS     | +296.1    | 0.0  | 1287      | +54.1    | 0.0  | 1287      | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +585.8    | 0.0  | 1287      | +18.2    | 0.0  | 1287      | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | clk_scan registers                | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | FIFO crossing, clk_in to clk_core | SS     | +488.6    | 0.0  | 4         | none     | none | 0         | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +606.0    | 0.0  | 4         | none     | none | 0         | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Clock gate enables                | SS     | +110.0    | 0.0  | 185       | +110.5   | 0.0  | 185       | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +409.8    | 0.0  | 185       | +47.7    | 0.0  | 185       | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Pixel bus inputs (pix_*)          | SS     | +323.8    | 0.0  | 75        | +74.6    | 0.0  | 75        | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +482.0    | 0.0  | 75        | +29.9    | 0.0  | 75        | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Code outputs (code_*)             | SS     | +159.8    | 0.0  | 145       | +104.5   | 0.0  | 145       | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +284.9    | 0.0  | 145       | +56.9    | 0.0  | 145       | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | code_ready input                  | SS     | +35.5     | 0.0  | 51        | +53.2    | 0.0  | 145       | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +191.9    | 0.0  | 146       | +23.5    | 0.0  | 134       | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | scan_in                           | SS     | +481.7    | 0.0  | 16        | none     | none | 0         | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +602.0    | 0.0  | 16        | none     | none | 0         | no       |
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
   | Resets (rst_in_n, rst_core_n)     | SS     | +251.9    | 0.0  | 24        | none     | none | 0         | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +485.6    | 0.0  | 24        | none     | none | 0         | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | In no group                       | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | All endpoints                     | SS     | +9.0      | 0.0  | 65910     | +25.0    | 0.0  | 65866     | yes      |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +191.9    | 0.0  | 65910     | +9.1     | 0.0  | 65866     | yes      |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+

Paths of these groups also end at endpoints that are counted elsewhere, because a worse path of another group ends there too:

- FIFO crossing, clk_in to clk_core: setup at SS 78 endpoints, worst +310.3 ps; setup at FF 78 endpoints, worst +517.8 ps
- code_ready input: setup at SS 146 endpoints, worst +35.5 ps; hold at SS 146 endpoints, worst +53.2 ps; hold at FF 146 endpoints, worst +23.5 ps

.. table:: shift mode, slack in ps

   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Group                             | Corner | Setup WNS | TNS  | Endpoints | Hold WNS | TNS  | Endpoints | Estimate |
   +===================================+========+===========+======+===========+==========+======+===========+==========+
   | clk_core registers                | SS     | +142.1    | 0.0  | 11        | +52.1    | 0.0  | 11        | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +414.8    | 0.0  | 11        | +19.0    | 0.0  | 11        | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | clk_in registers                  | SS     | +312.5    | 0.0  | 11        | +54.1    | 0.0  | 11        | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +602.3    | 0.0  | 11        | +19.5    | 0.0  | 11        | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | clk_scan registers                | SS     | +9021.0   | 0.0  | 65297     | +25.0    | 0.0  | 65304     | yes      |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +9214.4   | 0.0  | 65297     | +9.1     | 0.0  | 65321     | yes      |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | FIFO crossing, clk_in to clk_core | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Clock gate enables                | SS     | +9122.0   | 0.0  | 183       | +213.1   | 0.0  | 183       | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +9421.8   | 0.0  | 183       | +99.7    | 0.0  | 183       | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Pixel bus inputs (pix_*)          | SS     | +4275.0   | 0.0  | 75        | +152.2   | 0.0  | 74        | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +4503.7   | 0.0  | 75        | +63.7    | 0.0  | 74        | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Code outputs (code_*)             | SS     | +4446.7   | 0.0  | 145       | +99.0    | 0.0  | 145       | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +4572.3   | 0.0  | 145       | +52.0    | 0.0  | 145       | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | code_ready input                  | SS     | +4369.6   | 0.0  | 146       | +55.7    | 0.0  | 140       | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +4525.6   | 0.0  | 146       | +25.5    | 0.0  | 123       | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | scan_in                           | SS     | +4421.7   | 0.0  | 16        | +63.1    | 0.0  | 16        | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +4567.0   | 0.0  | 16        | +19.4    | 0.0  | 16        | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | scan_out                          | SS     | +4223.3   | 0.0  | 16        | +104.8   | 0.0  | 16        | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +4469.5   | 0.0  | 16        | +52.9    | 0.0  | 16        | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | scan_en                           | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | test_mode                         | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | test_capture_sel                  | SS     | +540.1    | 0.0  | 2         | none     | none | 0         | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +594.3    | 0.0  | 2         | none     | none | 0         | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Resets (rst_in_n, rst_core_n)     | SS     | +251.9    | 0.0  | 24        | none     | none | 0         | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +485.6    | 0.0  | 24        | none     | none | 0         | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | In no group                       | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | All endpoints                     | SS     | +142.1    | 0.0  | 65926     | +25.0    | 0.0  | 65900     | yes      |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +414.8    | 0.0  | 65926     | +9.1     | 0.0  | 65900     | yes      |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+

Paths of these groups also end at endpoints that are counted elsewhere, because a worse path of another group ends there too:

- Pixel bus inputs (pix_*): hold at SS 75 endpoints, worst +152.2 ps; hold at FF 75 endpoints, worst +63.7 ps
- code_ready input: hold at SS 146 endpoints, worst +55.7 ps; hold at FF 146 endpoints, worst +25.5 ps

.. table:: capture mode, slack in ps

   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Group                             | Corner | Setup WNS | TNS  | Endpoints | Hold WNS | TNS  | Endpoints | Estimate |
   +===================================+========+===========+======+===========+==========+======+===========+==========+
   | clk_core registers                | SS     | +9.0      | 0.0  | 64123     | +25.0    | 0.0  | 64029     | yes      |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +202.4    | 0.0  | 64028     | +9.1     | 0.0  | 64040     | yes      |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | clk_in registers                  | SS     | +301.3    | 0.0  | 1287      | +54.1    | 0.0  | 1287      | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +617.6    | 0.0  | 1287      | +18.2    | 0.0  | 1287      | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | clk_scan registers                | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | FIFO crossing, clk_in to clk_core | SS     | +488.6    | 0.0  | 4         | none     | none | 0         | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +606.0    | 0.0  | 4         | none     | none | 0         | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Clock gate enables                | SS     | +110.0    | 0.0  | 185       | +110.5   | 0.0  | 185       | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +409.8    | 0.0  | 185       | +47.7    | 0.0  | 185       | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Pixel bus inputs (pix_*)          | SS     | +323.8    | 0.0  | 75        | +74.6    | 0.0  | 75        | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +482.0    | 0.0  | 75        | +29.9    | 0.0  | 75        | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Code outputs (code_*)             | SS     | +159.8    | 0.0  | 145       | +104.5   | 0.0  | 145       | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +284.9    | 0.0  | 145       | +56.9    | 0.0  | 145       | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | code_ready input                  | SS     | +35.5     | 0.0  | 51        | +53.2    | 0.0  | 145       | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +191.9    | 0.0  | 146       | +23.5    | 0.0  | 134       | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | scan_in                           | SS     | +481.7    | 0.0  | 16        | none     | none | 0         | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +602.0    | 0.0  | 16        | none     | none | 0         | no       |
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
   | test_capture_sel                  | SS     | +540.1    | 0.0  | 2         | none     | none | 0         | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +594.3    | 0.0  | 2         | none     | none | 0         | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | Resets (rst_in_n, rst_core_n)     | SS     | +251.9    | 0.0  | 24        | none     | none | 0         | no       |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +485.6    | 0.0  | 24        | none     | none | 0         | no       |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | In no group                       | SS     | none      | none | 0         | none     | none | 0         |          |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | none      | none | 0         | none     | none | 0         |          |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+
   | All endpoints                     | SS     | +9.0      | 0.0  | 65912     | +25.0    | 0.0  | 65866     | yes      |
   |                                   +--------+-----------+------+-----------+----------+------+-----------+----------+
   |                                   | FF     | +191.9    | 0.0  | 65912     | +9.1     | 0.0  | 65866     | yes      |
   +-----------------------------------+--------+-----------+------+-----------+----------+------+-----------+----------+

Paths of these groups also end at endpoints that are counted elsewhere, because a worse path of another group ends there too:

- FIFO crossing, clk_in to clk_core: setup at SS 78 endpoints, worst +310.3 ps; setup at FF 78 endpoints, worst +517.8 ps
- code_ready input: setup at SS 146 endpoints, worst +35.5 ps; hold at SS 146 endpoints, worst +53.2 ps; hold at FF 146 endpoints, worst +23.5 ps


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

Some groups are empty by design. Every mode holds ``scan_en`` and
``test_mode`` by case analysis, so no path of theirs is timed in any mode.
``scan_out`` is timed in shift only, since its output gate is closed in func
and capture, and ``test_capture_sel`` is held at 0 in func. Hold is cut on
the FIFO crossing, on ``scan_in`` outside shift, on ``test_capture_sel`` and
on the resets.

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
at SS in func is +9.0 ps against sign-off's +17.1 ps. The differences were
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

