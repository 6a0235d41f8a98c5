Hand-off SDC 01: one file per mode with guard bands
===================================================

This run decided the form of the hand-off constraints of release 1.0.2. It
was made on the final layout of release 1.0.1 (final DEF as in runs
signoff_06 and release_101), with the flow's extraction and timer at SS and
FF, each corner in a session of its own::

    make handoff-sdc-residuals handoff-sdc handoff-sdc-check handoff-sdc-test

Cause
-----

Release 1.0.1 handed over six files, one per mode and corner, because one
file per mode, with the flop nearest the mean clock arrival at both corners
as its reference pin, read different slack from the working constraints by
up to 15.1 ps (``scan_out[5]``, shift, SS). The working constraints take the
flop nearest the mean in the session of each corner. A timer counts a port
budget from the early or the late arrival at the reference pin and credits
the clock path that the pin shares with the port's register. Both depend on
where the flop sits in the tree, even where the midpoints of two flops
agree, so a search for a better single register cannot remove the
difference.

Most of the difference is on the safe side. With the single reference, the
code stream reads 3.5 ps less slack at SS and 1.3 ps less at FF than with
the working constraints, and every shift group but ``scan_out`` reads 1.3 to
3.3 ps less. Only ``scan_out`` reads more, by up to 7.9 ps at FF, because
the 16 chain ends sit in different branches of the tree and share more of it
with the single reference than with the working ones.

Fix
---

Each port budget that counts from the reference pin now carries a guard
band, the largest excess slack of its port group over the working
constraints at either corner, rounded up to 0.1 ps, and none where the group
reads less slack. The writer (``flow/handoff_sdc_guard.py``) splits each
budget by port group (``flow/port_groups.tsv``, which the check reads too)
and writes the band and its reason above the budget. The check now holds
each file to "no endpoint more than 1 ps above its working slack, the same
endpoints, every endpoint met" at SS and at FF.

.. code-block:: text

   Hand-off SDC: shift scan_out      setup guard band  7.9 ps, largest excess +7.83 ps at scan_out[6], FF
   Hand-off SDC: shift scan_out      hold  guard band  8.0 ps, largest excess +7.93 ps at scan_out[6], FF
   Hand-off SDC: wrote build/erinite/views/sdc/func.sdc, 0 guard bands
   Hand-off SDC: wrote build/erinite/views/sdc/shift.sdc, 2 guard bands
   Hand-off SDC: wrote build/erinite/views/sdc/capture.sdc, 0 guard bands

Results
-------

The table gives the port groups whose budgets count from a reference pin.
"Before" is the file without bands, "after" the hand-off file, and the
excess is the largest of hand-off less working slack over the group's
endpoints, in ps. Capture equals func in every row. The pixel bus, the test
inputs and the resets of func and capture count from a clock pin or from a
bound that ignores clock latency, and read the same slack in every file.
Every register group read the same slack at every endpoint in all three
files.

.. list-table::
   :header-rows: 1

   * - Mode
     - Port group
     - Check
     - Worst slack SS: working / before / after
     - Largest excess SS: before / after
     - Worst slack FF: working / before / after
     - Largest excess FF: before / after
   * - func
     - code outputs
     - hold
     - +97.5 / +93.9 / +93.9
     - -3.56 / -3.56
     - +42.4 / +41.1 / +41.1
     - -1.31 / -1.31
   * - func
     - code outputs
     - setup
     - +165.2 / +161.7 / +161.7
     - -3.49 / -3.49
     - +287.2 / +285.8 / +285.8
     - -1.32 / -1.32
   * - func
     - code_ready
     - hold
     - +70.3 / +66.8 / +66.8
     - -3.49 / -3.49
     - +33.9 / +32.6 / +32.6
     - -1.32 / -1.32
   * - func
     - code_ready
     - setup
     - +24.5 / +20.9 / +20.9
     - -3.56 / -3.56
     - +179.8 / +178.5 / +178.5
     - -1.31 / -1.31
   * - shift
     - pixel bus
     - hold
     - +175.1 / +173.5 / +173.5
     - -1.63 / -1.63
     - +66.2 / +64.8 / +64.8
     - -1.42 / -1.42
   * - shift
     - pixel bus
     - setup
     - +4278.4 / +4276.8 / +4276.8
     - -1.63 / -1.63
     - +4512.1 / +4510.8 / +4510.8
     - -1.32 / -1.32
   * - shift
     - code outputs
     - hold
     - +95.2 / +93.6 / +93.6
     - -1.63 / -1.63
     - +42.1 / +40.8 / +40.8
     - -1.32 / -1.32
   * - shift
     - code outputs
     - setup
     - +4455.5 / +4453.9 / +4453.9
     - -1.63 / -1.63
     - +4579.5 / +4578.1 / +4578.1
     - -1.42 / -1.42
   * - shift
     - code_ready
     - hold
     - +71.8 / +70.2 / +70.2
     - -1.63 / -1.63
     - +35.7 / +34.3 / +34.3
     - -1.42 / -1.42
   * - shift
     - code_ready
     - setup
     - +4357.5 / +4355.8 / +4355.8
     - -1.63 / -1.63
     - +4513.0 / +4511.7 / +4511.7
     - -1.32 / -1.32
   * - shift
     - test inputs
     - hold
     - +83.6 / +82.0 / +82.0
     - -1.63 / -1.63
     - +30.4 / +29.0 / +29.0
     - -1.42 / -1.42
   * - shift
     - test inputs
     - setup
     - +532.8 / +532.8 / +532.8
     - +0.00 / +0.00
     - +589.1 / +589.1 / +589.1
     - +0.00 / +0.00
   * - shift
     - scan_en
     - hold
     - +108.9 / +107.2 / +107.2
     - -1.63 / -1.63
     - +50.0 / +48.6 / +44.2
     - -1.42 / -1.42
   * - shift
     - scan_en
     - setup
     - +3560.0 / +3558.4 / +3558.4
     - -1.63 / -1.63
     - +4088.3 / +4087.0 / +4087.0
     - -1.32 / -1.32
   * - shift
     - scan_en to scan_out
     - hold
     - +126.7 / +123.4 / +115.4
     - -3.26 / -11.26
     - +54.9 / +52.2 / +44.2
     - -2.75 / -10.75
   * - shift
     - scan_en to scan_out
     - setup
     - +8644.2 / +8640.9 / +8633.0
     - -3.27 / -11.17
     - +9154.0 / +9151.3 / +9143.4
     - -2.75 / -10.65
   * - shift
     - scan_out
     - hold
     - +126.7 / +123.4 / +115.4
     - +5.96 / -2.04
     - +54.9 / +52.2 / +44.2
     - +7.93 / -0.07
   * - shift
     - scan_out
     - setup
     - +4234.7 / +4233.0 / +4225.1
     - +5.95 / -1.95
     - +4488.3 / +4483.9 / +4476.0
     - +7.83 / -0.07

.. code-block:: text

   handoff_sdc: shift    slow  scan_out             setup working     16 ends  +4234.654 ps  hand-off     16 ends  +4225.121 ps  excess -22.949 to -1.947 ps  pass
   handoff_sdc: shift    fast  scan_out             hold  working     16 ends    +54.898 ps  hand-off     16 ends    +44.151 ps  excess -15.325 to -0.069 ps  pass
   112 passed, 0 failed
   handoff_sdc: PASS, no endpoint reads more than 1 ps more slack than with the working constraints, and every endpoint is met

   handoff_sdc_band_removed: scan_out_setup_removed: the check failed where expected, as it must
   handoff_sdc_band_removed: scan_out_hold_removed: the check failed where expected, as it must
   handoff_sdc_band_removed: scan_out_hold_raised: the check failed where expected, as it must
   handoff_sdc_band_removed: PASS, the check failed every copy with a band removed or raised too far

The files per mode and corner, now an extra view in ``sdc_per_corner/``,
still equal the working constraints within 1 ps at every endpoint of their
corner (``make handoff-sdc-per-corner-check``, 112 of 112), and their check
still fails on the seven damaged copies (``make handoff-sdc-per-corner-test``).

The bands make the files conservative. The largest cost is at
``scan_out[5]`` in shift at SS, 22.95 ps less setup slack than with the
working constraints, with more than 4 ns left. The bands hold for this
layout only and are derived again whenever the final layout changes.
Sign-off still judges the working constraints, which did not change.
