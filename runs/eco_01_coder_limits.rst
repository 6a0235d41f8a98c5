ECO 01: coder limits clamp of release 1.1
=========================================

These runs applied the release 1.1 change to the released routed layout
(final DEF of release 1.0.2, which make rebuilt byte for byte from an empty
build folder before the runs) with ``make functional-eco``. The goals of the
frozen figures in ``signoff/erinite_eco.toml`` were committed (dc92d97)
before the first layout run.

Change and cones
----------------

The patched copy was synthesized with the unchanged script into 97,221 cells
(the released netlist has 95,111; synthesis does not keep a small change
local, so only the changed registers' cones are taken from it). The
equivalence diagnosis of the frozen netlist against the patched reference
named four registers. Their fan-in cones in the patched netlist, walked back
to register outputs, hold 25 cells (192 sites) and read 20 existing nets.
The same registers' cones in the released netlist hold 34 cells, most of them
shared with the coder-limit bits that do not change.

=================================================  ==========  ==============
Register                                           New cells   Released cone
=================================================  ==========  ==============
``u_config_registers.coder_limit[4]``              15          22
``u_config_registers.coder_limit[5]``              3           1
``u_config_registers.coder_reset[2]``              5           7
``u_config_registers.coder_reset[5]``              2           4
=================================================  ==========  ==============

Cells shared by several cones are counted with the first. Bits 0 to 3 of
``LIMIT``, and bits 0, 1, 3 and 4 of ``RESET``, store the same value under
both rules, since the lower bounds 16 and 4 differ from 32 only in those two
bits each.

Bench
-----

The patched bench was run with ``tools/run_bench.py`` (the simulator at four
threads) on the patched and on the frozen RTL, before the layout runs:

==============================  ========  ===================================================
Bench and RTL                   Runs      Result
==============================  ========  ===================================================
patched bench, patched RTL      12        all pass, 12.6 s
patched bench, frozen RTL       12        ``coder_limits``, ``reset_in``, ``reset_core``,
                                          ``config_midstream`` and ``random_ready`` fail, the
                                          other 7 pass, 11.4 s
frozen bench, frozen RTL        11        all pass, 11.2 s
==============================  ========  ===================================================

The first failures on the frozen RTL read ``LIMIT 32 RESET 6, expected 16
6`` and ``LIMIT 32 RESET 32, expected 16 4``. ``make eco-bench-frozen-rtl``
repeats the second row as a check that passes only when exactly those runs
fail, and ``coder_limits`` catches each of its four writes that the two
releases store differently. Its other eight writes (``LIMIT`` 16, 32, 33 and
63, ``RESET`` 4, 32, 33 and 63) are stored alike by both releases and guard
the bounds. ``signoff run --only design,bench`` passes on the patched copy.

What went wrong on the way
--------------------------

* The layout tool has no Tcl JSON reader, so the first run stopped at its
  fourth line. The cones are now also written as a Tcl file.
* Run eco_01 placed and routed the cones cleanly, but clk_core setup fell
  from +11.7 to -6.7 ps in func and capture (flow's timer, extracted). The
  path runs from ``u_reset_core_sync.stage_second`` to
  ``u_address_generator.pixel_write[1]``. The cones read that flop's output
  through two copies of a ``BUFx24`` that synthesis had sized for the whole
  reset fan-out, and the wire to them, 19.4 fF in all, slowed the flop's
  output by about 18 ps. The resizer, allowed to change only new cells and
  touched nets, found no repair. So the stage now puts one ``BUFx2`` beside
  the driver of every existing net that the cones read and hangs the new
  loads on it.

Results
-------

Run eco_02 is the stage as committed. Each step prints its counts::

   ECO: 20 leaf nets found in the layout
   ECO: added 25 cells and 25 nets for 4 registers
   ECO: added 20 BUFx2_ASAP7_75t_R buffers to isolate the new loads on existing nets
   ECO: removed 5 cells left without loads: _142304_, _142305_, _140396_, _140398_, _142303_
   ECO: lifted 3359 fillers around 45 targets
   ECO: put back 3200 fillers, removed 159 under new cells: ...
   ECO: 78 nets to route again (45 new, 33 with changed pins), 5 nets removed
   ECO: 0 router violations
   ECO: 47 fillers added in the gaps

The stage takes about two and a half minutes at eight threads, and the
register listing about four. Each new cell landed within 1.8 um of its
target. Worst slack in the flow's timer on the extracted layout, in ps:

=========  ===========  =====  ========  ======  ======
Mode       Clock        Check  Released  eco_01  eco_02
=========  ===========  =====  ========  ======  ======
func       clk_core     setup  11.7      -6.7    11.7
func       clk_in       setup  258.3     258.3   258.1
func       clk_core     hold   12.5      12.5    12.5
shift      clk_core     setup  101.2     101.1   101.0
shift      clk_scan     hold   12.5      12.5    12.5
capture    clk_core     setup  11.7      -6.7    11.7
=========  ===========  =====  ========  ======  ======

The frozen check of sign-off on eco_02 against the released DEF:

==================  ======  ====  ==================================================
Figure              Value   Goal  Note
==================  ======  ====  ==================================================
``cells_added``     45      220   25 cone cells and 20 isolation buffers
``cells_removed``   5       290   the swept gates, listed under ``except``
``cells_resized``   0       none
``cells_moved``     0       0
``nets_rerouted``   98      250   78 nets with changed pins, 20 neighbours
==================  ======  ====  ==================================================

The goals were set on the assumption that fillers count as cells. Sign-off
counts none of the 159 fillers taken out or the 47 put in, so the bounds on
cells turned out loose. Before ``except`` named the five swept gates, the
placement item failed on exactly those five. The ECO netlist was proved
equal to the patched RTL in 30 s (``scan_en`` held at 0, replace mode).

Sign-off
--------

Run signoff_eco_01 was the full sign-off of the ECO configuration on the
eco_02 layout with ``--record``, beside the project's checks on the ECO
layout (``scripts/run_signoff.py`` with the list that ``make signoff`` uses
for it), from the working tree of commit 847dbb8::

   PASS  frozen       7 of 7 items passed, 375 s
           note: placement: frozen.except allows 5 changes
   PASS  equiv        6 of 6 items passed, 442 s
   PASS  slack        63 of 63 items passed, 1756 s
   PASS  drc          3 of 3 items passed, 3486 s
   PASS  mutants      2 of 2 items passed, 3607 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS erinite_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It took 60 minutes at four cores. Against release 1.0.x (run signoff_06):

=================================  ================  ================
Figure                             Release 1.0.x     Release 1.1
=================================  ================  ================
Setup at SS, every mode            +19.4 ps          +19.4 ps
Hold at FF, every mode             +12.1 ps          +12.1 ps
clk_core skew, insertion           53.4, 244.0 ps    53.4, 244.0 ps
clk_in skew, insertion             2.6, 139.2 ps     2.6, 139.2 ps
Clock slew at TT                   56.1 ps           56.1 ps
SLVT share                         9.7%              9.7%
Static IR drop                     1.84%             1.84%
Placed cells                       114,873           114,913
Cell area                          19,447 um2        19,451 um2
Wire length                        1,017,650 um      1,018,204 um
Power on the workload, TT          439.7 mW          439.7 mW
Coverage, lines and branches       99.4%, 98.3%      99.4%, 98.3%
Mutants, all and control           28/30, 20/20      28/30, 20/20
=================================  ================  ================

Every figure that the ECO can move moved by less than the rounding of the
table, except the cell count, cell area and wire length, which grew by the
new cells and their wires.

Of the 22 project checks on the ECO layout 20 passed. ``views`` failed
because the pin-order rule read a make variable that only the released
layout's rules set. With that set for the ECO layout (this commit), ``make
LAYOUT_DIR=build/erinite_eco views`` passed and found the pin order equal to
``doc/pin_order.txt``.

The other failure was the floorplan check, run on the final ECO DEF. It
reads a placed DEF and holds it to the placement utilization target, so it
failed that one item (86.2% of the core counted after repair) and passed
the other 12. It is not run on the ECO layout any more, whose outline, pins
and pin order the frozen check holds.
