Erinite-MRC integration
=======================

Erinite-MRC is a flat hard block in ASAP7, 317.52 x 158.76 um. It takes the
pixel bus of one 61-beamlet detector group on its west edge and sends coded
tiles east on a valid/ready stream. The image computer holds eight of them,
one per group. Port functions, formats and registers are given in
*Erinite-MRC interface*, and the design in *Erinite-MRC specification*. The
block passed its full sign-off from a clean checkout in run signoff_06
(commit d2c2e28), and the figures below come from that run and its layout.

Connections
-----------

.. list-table::
   :header-rows: 1
   :widths: 8 56 36

   * - Edge
     - Ports
     - Connect to
   * - West
     - ``clk_in``, ``rst_in_n``, ``pix_valid``, ``pix_header[15:0]``,
       ``pix_data[63:0]``
     - detector aggregator, which abuts the west edge
   * - East
     - ``code_valid``, ``code_ready``, ``code_data[127:0]``,
       ``code_tag[6:0]``, ``code_header``, ``code_last``, ``code_bits[6:0]``
     - detection engine, one block away
   * - South
     - ``clk_core``, ``rst_core_n``
     - chip PLL and core reset
   * - South
     - ``clk_scan``, ``test_mode``, ``scan_en``, ``test_capture_sel``,
       ``scan_in[15:0]``, ``scan_out[15:0]``
     - test controller

Every signal pin is placed at a fixed track, and ``pin_order.txt`` in the
hand-off views lists each one (name, edge, layer, offset along the edge in
um, and order index from the south or west end). The table below gives the
same order by bus. The west and east pins stand on every sixth M4 track, so
their pitch is 0.288 um, and each bus runs in index order from south to
north. ``clk_in`` stands at the middle of the pixel bus, so the aggregator's
forwarded clock and its data bits run side by side across the edge. Each
chain's ``scan_in`` and ``scan_out`` pins lie in its strip of the south edge.

..
   Written by scripts/write_pin_order.py from the final DEF. Do not edit.

=====  =====================  =====  ==========  =========  ==========
Edge   Pins                   Layer  First (um)  Last (um)  Pitch (um)
=====  =====================  =====  ==========  =========  ==========
west   ``pix_data[0:31]``     M4     67.596      76.524     0.288
west   ``pix_header[0:7]``    M4     76.812      78.828     0.288
west   ``pix_valid``          M4     79.116      79.116
west   ``clk_in``             M4     79.404      79.404
west   ``rst_in_n``           M4     79.692      79.692
west   ``pix_header[8:15]``   M4     79.980      81.996     0.288
west   ``pix_data[32:63]``    M4     82.284      91.212     0.288
south  ``scan_in[0]``         M5     6.060       6.060
south  ``scan_out[0]``        M5     17.820      17.820
south  ``scan_in[1]``         M5     25.644      25.644
south  ``scan_out[1]``        M5     37.404      37.404
south  ``scan_in[2]``         M5     45.228      45.228
south  ``scan_out[2]``        M5     56.988      56.988
south  ``scan_in[3]``         M5     64.812      64.812
south  ``scan_out[3]``        M5     76.524      76.524
south  ``scan_in[4]``         M5     84.396      84.396
south  ``scan_out[4]``        M5     96.108      96.108
south  ``scan_in[5]``         M5     103.932     103.932
south  ``scan_out[5]``        M5     115.692     115.692
south  ``scan_in[6]``         M5     123.516     123.516
south  ``scan_out[6]``        M5     135.276     135.276
south  ``scan_in[7]``         M5     143.100     143.100
south  ``scan_out[7]``        M5     154.860     154.860
south  ``rst_core_n``         M5     155.772     155.772
south  ``clk_core``           M5     158.748     158.748
south  ``clk_scan``           M5     161.772     161.772
south  ``scan_in[8]``         M5     162.684     162.684
south  ``test_mode``          M5     164.748     164.748
south  ``scan_en``            M5     167.772     167.772
south  ``test_capture_sel``   M5     170.748     170.748
south  ``scan_out[8]``        M5     174.444     174.444
south  ``scan_in[9]``         M5     182.268     182.268
south  ``scan_out[9]``        M5     193.980     193.980
south  ``scan_in[10]``        M5     201.804     201.804
south  ``scan_out[10]``       M5     213.564     213.564
south  ``scan_in[11]``        M5     221.388     221.388
south  ``scan_out[11]``       M5     233.148     233.148
south  ``scan_in[12]``        M5     240.972     240.972
south  ``scan_out[12]``       M5     252.732     252.732
south  ``scan_in[13]``        M5     260.556     260.556
south  ``scan_out[13]``       M5     272.316     272.316
south  ``scan_in[14]``        M5     280.140     280.140
south  ``scan_out[14]``       M5     291.852     291.852
south  ``scan_in[15]``        M5     299.724     299.724
south  ``scan_out[15]``       M5     311.436     311.436
east   ``code_data[0:63]``    M4     58.524      76.668     0.288
east   ``code_tag[0:6]``      M4     76.956      78.684     0.288
east   ``code_valid``         M4     78.972      78.972
east   ``code_ready``         M4     79.260      79.260
east   ``code_header``        M4     79.548      79.548
east   ``code_last``          M4     79.836      79.836
east   ``code_bits[0:6]``     M4     80.124      81.852     0.288
east   ``code_data[64:127]``  M4     82.140      100.284    0.288
=====  =====================  =====  ==========  =========  ==========

Offsets are pin centres, from the south end for the west and east edges and
from the west end for the south edge. The DEF of the final layout gives
every pin shape.

Clocks
------

=============  =========  ===========================================
Clock          Frequency  Source
=============  =========  ===========================================
``clk_in``     1.0 GHz    forwarded by the aggregator with the bus
``clk_core``   1.41 GHz   chip PLL
``clk_scan``   100 MHz    test controller
=============  =========  ===========================================

The three clocks are asynchronous to each other, and you need not relate
their phases, because the block makes the crossing between ``clk_in`` and
``clk_core`` inside. ``clk_in`` and ``clk_core`` must run in all modes,
shift and capture included, because each clock controller works from its
fast clock. They must also run while a reset is low, since the logic behind
the reset synchronizers resets on the clock.

The code stream is timed against the mean arrival of ``clk_core`` at the
block's registers. Balance your ``clk_core`` tree to the receiver against
the block's insertion delay, whose limit is the specification's 380 ps. On
the routed layout at SS with the late derate, clk_core reaches the flops in
193.7 to 244.0 ps and the RAMs in 190.6 to 223.9 ps, and clk_in reaches its
flops in 136.6 to 139.2 ps (run signoff_06, ``make check-clock-tree``). The
registers at the code ports see clk_core at 296 ps on average at SS and
181 ps at FF in the flow's timer. The block's Liberty views carry these
latencies.

Timing at the ports
-------------------

Setup budgets hold at the slow corner (SS, 0.63 V, 100 C), and hold is also
checked at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Reference
     - Budget
   * - ``pix_valid``, ``pix_header``, ``pix_data``
     - ``clk_in`` at its pin
     - valid from at most 400 ps after the launching edge until at least
       40 ps after the next edge, a window of 640 ps
   * - ``code_*`` outputs
     - mean ``clk_core`` arrival
     - 280 ps is left to the receiver for wires and setup, so the block
       drives its outputs within 709 - 280 - 21 = 408 ps. They change no
       earlier than the mean arrival.
   * - ``code_ready``
     - mean ``clk_core`` arrival
     - may arrive up to 320 ps after the edge, which leaves the block
       709 - 320 - 21 = 368 ps to its register enables
   * - ``scan_in``, ``scan_out``, ``test_mode``, ``scan_en``
     - mean ``clk_scan`` arrival
     - 5 ns in each direction, half the shift period. Drive the inputs
       and strobe ``scan_out`` as *Erinite-MRC interface*, section *Test
       modes*, gives.
   * - ``test_capture_sel``
     - none
     - synchronized inside, bounded to one core period
   * - ``rst_in_n``, ``rst_core_n``
     - none
     - asynchronous, bounded to one core period inside

Every input is characterized with a ``BUFx4_ASAP7_75t_R`` driver. The code
stream outputs are characterized into 10 fF and the other outputs into 4 fF.
If your driver is weaker or your load larger, time the port again with the
block's Liberty view.

The pixel bus is captured in registers fixed in the row level with each west
pin, and the code outputs are launched from registers level with each east
pin. Because the bus is timed against ``clk_in`` at the pin, the block's hold
repair covers its clock insertion to those registers, and you need not add
delay on the bus. On the routed layout every port meets its budget in every
mode and corner. ``code_ready`` has +24.5 ps of setup margin at SS in the
flow's timer (run signoff_06).

Resets
------

Each reset pin is active low and may be asserted at any time, without a
clock. A domain is released on its own clock. If R1 is the first rising
edge at which the pin is seen high, the domain runs from edge R1 + 2.

* Hold each reset low for at least four cycles of both clocks, with both
  clocks running.
* At power-up, assert both resets and release them in either order.
* The first pixel beat that the block takes is the one at edge R1 + 2 of
  ``clk_in``, and ``code_valid`` stays 0 up to edge R1 + 2 of ``clk_core``.
* After either reset the block discards pixel beats until a frame-start
  beat (header bit 14). Send configuration beats first if the frame needs
  new values, then start the frame.
* Keep both resets high throughout shift and capture. A controller in reset
  opens its fast clock gate, which would mix the fast clock into the shift
  clock.

What a reset of one domain alone keeps and loses is given in *Erinite-MRC
interface*, section *Resets*.

Test
----

The block has 16 scan chains. Chain 0 holds the ``clk_in`` flops and chains
1 to 15 the ``clk_core`` flops. Each flop inverts the shifted data.
``scan_out`` is 0 unless ``scan_en`` is 1. The final layout (run signoff_06)
has 675 flops in chain 0 and 1,952 or 1,953 in each of the others. The chains
are stitched by location after placement and again by clock leaf after the
clock trees, so the order of the hand-off layout is the one in
``scan_chains.txt`` among the views, which the clock-tree stage writes.

=========  ===============  ============  ====================================================
Mode       ``test_mode``    ``scan_en``   ``test_capture_sel``
=========  ===============  ============  ====================================================
func       0                0             0
shift      1                1             any, clk_scan shifts both domains
capture    1                0             0 pulses ``clk_in``, 1 pulses ``clk_core``
=========  ===============  ============  ====================================================

Your test controller must keep to these rules for each capture:

1. Set ``test_capture_sel`` before ``scan_en`` falls.
2. Lower ``scan_en``. Each controller waits 16 of its own cycles after it
   sees the fall, then gives two pulses in the selected domain only.
3. Keep ``scan_en`` low and ``test_capture_sel`` stable until the pulses
   have ended, within the time that *Erinite-MRC interface*, section *Test
   modes*, gives. That is less than three ``clk_scan`` periods, so wait at
   least 30 ns before ``scan_en`` rises again.

In shift ``scan_en`` is timed on ``clk_scan`` to every scan flop, to the
test enable of every functional clock gate and to the enables of both
``clk_scan`` gates. In run signoff_06 its latest arrival at a scan flop is
1,015 ps after the pin at SS, with +3,572 ps of setup slack, +50.0 ps of hold
slack at FF and at most 196 ps of slew. A falling ``scan_en`` reaches every
scan flop at least 10.7 ns before the first capture pulse can start. The
figures of both corners are in *Erinite-MRC specification*, section *Scan
enable timing*. Func and capture hold ``scan_en`` at 0, and every mode holds
``test_mode``, which must stay static through a test.

Hand-off views
--------------

The Makefile builds the layout from a clean checkout under ``build/``, and
``make views`` writes every view into ``build/erinite/views/``.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - View
     - Contents
     - File
   * - GDS
     - the final layout streamed with the kit's cell layouts, the RAMs left
       as empty cells for you to merge
     - ``erinite.gds``
   * - Netlist
     - the final netlist, with scan chains and hold repair, and the chain
       order
     - ``erinite.v``, ``scan_chains.txt``
   * - DEF
     - the final placement and routing, with every pin shape
     - ``build/erinite/final/erinite.def``
   * - Pin order
     - every signal pin with its edge, layer, offset and order index, equal
       to the committed ``doc/pin_order.txt``
     - ``pin_order.txt``
   * - SDC
     - one self-contained file per mode for both corners, described below,
       and as an extra view one file per mode and corner
     - ``sdc/MODE.sdc``, ``sdc_per_corner/MODE_CORNER.sdc``
   * - LEF
     - outline, signal pins on M4 and M5, supply pins on M9 and
       obstructions over every layer in use
     - ``erinite.lef``
   * - Liberty
     - a timing view of func mode only, written from the func constraints
       with ``test_mode``, ``scan_en`` and ``test_capture_sel`` held at 0,
       for the slow (SS) and the fast (FF) corner. Each is written in a
       session with only that corner loaded, and without the SDC's input
       drivers, so that your own drivers count once. The RAM's typical view
       serves both corners. Time shift and capture on the netlist and SPEF
       with the mode's SDC.
     - ``erinite_slow.lib``, ``erinite_fast.lib``
   * - SPEF
     - parasitics of the routed block, extracted once with the kit's
       extraction rules, which hold a single nominal interconnect model, so
       the same file serves SS and FF. Coupling capacitance is lumped to
       ground.
     - ``erinite.spef``
   * - Timing summaries
     - worst slack, total negative slack and endpoint count per mode,
       corner and path group
     - *Erinite-MRC timing summary*

The SS and FF views differ only in the cell libraries. Wire resistance and
capacitance are the same in both, because the ASAP7 kit gives one
interconnect model and no worst or best RC corner, so the block's figures
carry no margin for interconnect variation beyond the 5% net derate of the
constraints. If your flow times RC corners, use the same SPEF in each of
them. Sign-off extracts its own parasitics from the same rules with another
extractor. On route_20 the SPEF of the views had about 10% more capacitance
on the median net than sign-off's (2% at the 10th percentile and 19% at the
90th), so timing on it reads slightly slower than sign-off's.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The hand-off views hold one SDC file per mode, and you read the same file at
the slow and at the fast corner. Each file is self-contained. It holds the
clocks and their uncertainty, the propagated clocks, the derates, the case
analysis of the mode, the input drivers and output loads, the port budgets
and the exceptions, and every exception keeps the comment that gives its
reason. The files are plain SDC in ps and fF and read no other file, so you
can read them in your own timing tool on the final netlist (``erinite.v``)
and its SPEF. The working constraints in ``constraints/`` need the flow's
own helpers and are not for you.

=========  ====================
Mode       File
=========  ====================
func       ``sdc/func.sdc``
shift      ``sdc/shift.sdc``
capture    ``sdc/capture.sdc``
=========  ====================

Read each file with the kit's cell libraries of the corner that you time and
the RAM's typical view, as the Liberty views of the block were made. The
working constraints set no slew, capacitance or fanout limits, so neither do
these files, and the limits of the libraries apply.

The views also hold the constraints as one file per mode and corner in
``sdc_per_corner/`` (``func_slow.sdc``, ``func_fast.sdc`` and so on). Each
takes the reference register that the working constraints chose at that
corner and times the block at that corner as the working constraints do,
with no guard band. Use them only where your flow reads a file per corner.

Port reference
^^^^^^^^^^^^^^

The code stream is timed against the mean ``clk_core`` arrival at the
block's registers, and in shift mode every synchronous port is timed against
the mean ``clk_scan`` arrival (see *Timing at the ports*). The hand-off files
give this reference as ``-reference_pin``, the clock pin of one standard-cell
flop of the clock's domain, the one whose arrival lies nearest the mean at
both corners. RAM clock pins, clock gates and the clock controllers' own
flops are never chosen, and ``make views`` stops when no flop of the domain
has an arrival at both corners.

=========  ============  =========  =========  ===================================================================  ================
Mode       Clock         Mean, SS   Mean, FF   Reference pin                                                        Offset, SS / FF
=========  ============  =========  =========  ===================================================================  ================
func       ``clk_core``  296.2 ps   180.6 ps   ``u_tile_tracker.gen_slot[84].gen_used.record[19]$_DFF_P_/CLK``      +0.031 / -0.006
shift      ``clk_scan``  296.3 ps   181.0 ps   ``u_tile_tracker.gen_slot[84].gen_used.record[17]$_DFF_P_/CLK``      -0.001 / -0.049
capture    ``clk_core``  296.2 ps   180.6 ps   as in func                                                           as in func
=========  ============  =========  =========  ===================================================================  ================

The mean is taken midway between the early and the late arrival, over the
registers that the working constraints average in the flow's session at that
corner, on the final layout with wires extracted by the kit's rules (the
layout of release 1.0.1, run handoff_sdc_01). These means are the flow's own
and need not match the sign-off figures under *Clocks*. In func and capture
mode ``clk_scan`` reaches no register, so the budgets of the test ports count
from the ``clk_scan`` edge at its pin and name no reference pin. The pin
names are those of the flat netlist, in which each instance name is one
escaped identifier.

Guard bands
^^^^^^^^^^^

The working constraints take the flop nearest the mean in a session of each
corner, so they name another reference register at SS than at FF. Your tool
counts each budget from the early or the late arrival at the reference pin,
with credit for the clock path that the pin shares with the port's register,
and both differ from one flop to another even where the midpoints agree.
With one reference pin for both corners, some port paths would therefore
read more slack than the block was signed off with. Each budget that counts
from the reference pin carries a guard band that takes this back, written as
a comment above the budget with its reason. ``make views`` derives the bands
on the final layout as follows.

1. It writes each mode's file without bands and times it and the working
   constraints at SS and at FF, each in a session of its own.
2. For every port group and check it takes the largest excess slack of any
   endpoint over the working constraints at either corner.
3. A positive excess, rounded up to 0.1 ps, is added to the group's ``-max``
   budget (setup) or taken off its ``-min`` budget (hold). A group whose
   endpoints all read less slack than with the working constraints keeps the
   specification's budget.

The port groups are those of the check below: the pixel bus, the code
outputs, ``code_ready``, the test inputs, ``scan_en``, ``scan_out`` and the
resets. On the layout of release 1.2 (run signoff_07) three groups need a
band. Every other group read the same or less slack than with the working
constraints.

=============  ================  =====  ========================================  ======
Mode           Port group        Check  Largest excess without a band             Band
=============  ================  =====  ========================================  ======
func, capture  code outputs      setup  +0.40 ps at ``code_data[98]``, SS         0.5 ps
func, capture  code outputs      hold   +0.66 ps at ``code_tag[6]``, SS           0.7 ps
func, capture  ``code_ready``    setup  +0.66 ps at ``spare_valid``, SS           0.7 ps
func, capture  ``code_ready``    hold   +0.40 ps at ``spare_valid``, SS           0.5 ps
shift          ``scan_out``      setup  +10.40 ps at ``scan_out[8]``, SS          10.4 ps
shift          ``scan_out``      hold   +10.33 ps at ``scan_out[8]``, SS          10.4 ps
=============  ================  =====  ========================================  ======

In release 1.0.2 only ``scan_out`` in shift had a band (7.9 ps for setup
and 8.0 ps for hold), and in release 1.1 it was 11.1 ps. ``spare_valid`` is
the merger's output buffer register (``u_merger.u_output_buffer``), not a
spare cell.

A band covers the worst port of its group, so the other ports of the group
read less slack than at sign-off. On the layout of release 1.0.1, at
``scan_out[5]`` in shift at SS the file gave 22.95 ps less setup slack
than the working constraints, still over 4 ns. The bands depend on the layout and are derived again whenever the
final layout changes.

Check of the files
^^^^^^^^^^^^^^^^^^

``make views`` writes the files, and ``make handoff-sdc-check`` checks the
file of each mode at both corners. For each mode and corner the check runs
two sessions of the place-and-route shell (see ``tools/README.rst``) with
the same set-up: the kit's cell libraries of that corner alone with the
RAM's typical view, the final database, and parasitics extracted with the
kit's rules. One session reads the working constraints and the other the
hand-off file. The check groups the endpoints of register paths by launching
and capturing clock (``clk_core``, ``clk_in`` and ``clk_scan`` registers,
and the bounded ``clk_in`` to ``clk_core`` paths of the FIFO crossing), the
clock gate enables apart, and the port paths by port group. In shift
``scan_en`` forms a group of its own, and so do its paths to ``scan_out``.
The check fails when any endpoint reads more than 1 ps more slack with the
hand-off file than with the working constraints, when any endpoint misses,
when a group's endpoints differ, when the working constraints leave a group
that the mode times without endpoints, when a line of the file is not an
SDC command with SDC queries, or when reading the file gives a warning or a
query that finds nothing. ``make handoff-sdc-test`` shows the check failing
on three copies of the shift file, one without the setup band of
``scan_out``, one without its hold band, and one whose hold band is raised
10 ps past the group's worst slack. ``make handoff-sdc-reference-test``
shows the writer stopping on arrival tables in which every ``clk_core`` flop
is relabelled as a RAM clock pin or a clock gate.

The files per corner in ``sdc_per_corner/`` are held to the working
constraints within 1 ps at every endpoint of their own corner by ``make
handoff-sdc-per-corner-check``, and ``make handoff-sdc-per-corner-test``
shows that check failing on seven damaged copies of the func files.

On the layout of release 1.0.1 (run handoff_sdc_01) every file was read
without a warning, and all 112 items of the check passed: the six readings
and 106 rows of groups and checks, with the same endpoints and no endpoint
above its working slack. The table gives the worst slack in ps with the
working constraints and with the hand-off file. Its slacks come from the
flow's extraction and timer, which read lower than sign-off's in places (see
*Erinite-MRC timing summary*, section *Summary and sign-off*).

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - func SS
     - func FF
     - shift SS
     - shift FF
     - capture SS
     - capture FF
   * - clk_core registers
     - setup
     - +11.7 / +11.7
     - +203.4 / +203.4
     - +101.2 / +101.2
     - +406.1 / +406.1
     - +11.7 / +11.7
     - +203.4 / +203.4
   * - clk_core registers
     - hold
     - +30.8 / +30.8
     - +12.5 / +12.5
     - +53.2 / +53.2
     - +19.5 / +19.5
     - +30.8 / +30.8
     - +12.5 / +12.5
   * - clk_in registers
     - setup
     - +258.3 / +258.3
     - +596.2 / +596.2
     - +274.0 / +274.0
     - +634.8 / +634.8
     - +261.5 / +261.5
     - +630.1 / +630.1
   * - clk_in registers
     - hold
     - +54.4 / +54.4
     - +18.1 / +18.1
     - +54.4 / +54.4
     - +19.9 / +19.9
     - +54.4 / +54.4
     - +18.1 / +18.1
   * - clk_scan registers
     - setup
     - not timed
     - not timed
     - +9023.7 / +9023.7
     - +9215.4 / +9215.4
     - not timed
     - not timed
   * - clk_scan registers
     - hold
     - not timed
     - not timed
     - +30.8 / +30.8
     - +12.5 / +12.5
     - not timed
     - not timed
   * - clk_in to clk_core
     - setup
     - +275.5 / +275.5
     - +498.6 / +498.6
     - not timed
     - not timed
     - +275.5 / +275.5
     - +498.6 / +498.6
   * - clock gating
     - setup
     - +111.0 / +111.0
     - +399.2 / +399.2
     - +9123.0 / +9123.0
     - +9411.2 / +9411.2
     - +111.0 / +111.0
     - +399.2 / +399.2
   * - clock gating
     - hold
     - +107.7 / +107.7
     - +46.1 / +46.1
     - +210.5 / +210.5
     - +99.8 / +99.8
     - +107.7 / +107.7
     - +46.1 / +46.1
   * - pixel bus
     - setup
     - +326.4 / +326.4
     - +484.0 / +484.0
     - +4278.4 / +4276.8
     - +4512.1 / +4510.8
     - +326.4 / +326.4
     - +484.0 / +484.0
   * - pixel bus
     - hold
     - +101.4 / +101.4
     - +41.4 / +41.4
     - +175.1 / +173.5
     - +66.2 / +64.8
     - +101.4 / +101.4
     - +41.4 / +41.4
   * - code outputs
     - setup
     - +165.2 / +161.7
     - +287.2 / +285.8
     - +4455.5 / +4453.9
     - +4579.5 / +4578.1
     - +165.2 / +161.7
     - +287.2 / +285.8
   * - code outputs
     - hold
     - +97.5 / +93.9
     - +42.4 / +41.1
     - +95.2 / +93.6
     - +42.1 / +40.8
     - +97.5 / +93.9
     - +42.4 / +41.1
   * - code_ready
     - setup
     - +24.5 / +20.9
     - +179.8 / +178.5
     - +4357.5 / +4355.8
     - +4513.0 / +4511.7
     - +24.5 / +20.9
     - +179.8 / +178.5
   * - code_ready
     - hold
     - +70.3 / +66.8
     - +33.9 / +32.6
     - +71.8 / +70.2
     - +35.7 / +34.3
     - +70.3 / +66.8
     - +33.9 / +32.6
   * - test inputs
     - setup
     - +420.5 / +420.5
     - +573.6 / +573.6
     - +532.8 / +532.8
     - +589.1 / +589.1
     - +420.5 / +420.5
     - +573.6 / +573.6
   * - test inputs
     - hold
     - not timed
     - not timed
     - +83.6 / +82.0
     - +30.4 / +29.0
     - not timed
     - not timed
   * - scan_en
     - setup
     - not timed
     - not timed
     - +3560.0 / +3558.4
     - +4088.3 / +4087.0
     - not timed
     - not timed
   * - scan_en
     - hold
     - not timed
     - not timed
     - +108.9 / +107.2
     - +50.0 / +44.2
     - not timed
     - not timed
   * - scan_en to scan_out
     - setup
     - not timed
     - not timed
     - +8644.2 / +8633.0
     - +9154.0 / +9143.4
     - not timed
     - not timed
   * - scan_en to scan_out
     - hold
     - not timed
     - not timed
     - +126.7 / +115.4
     - +54.9 / +44.2
     - not timed
     - not timed
   * - scan_out
     - setup
     - not timed
     - not timed
     - +4234.7 / +4225.1
     - +4488.3 / +4476.0
     - not timed
     - not timed
   * - scan_out
     - hold
     - not timed
     - not timed
     - +126.7 / +115.4
     - +54.9 / +44.2
     - not timed
     - not timed
   * - resets
     - setup
     - +280.5 / +280.5
     - +497.8 / +497.8
     - +280.5 / +280.5
     - +497.8 / +497.8
     - +280.5 / +280.5
     - +497.8 / +497.8

The rows that are not timed follow from the constraints. ``clk_scan`` clocks
the registers only in shift mode. In func and capture mode ``scan_en`` is
held at 0, and with it ``scan_out``. The hold checks of the FIFO crossing,
the resets, ``test_capture_sel``, ``scan_en`` into the controllers'
synchronizers and, outside shift, ``scan_in`` are cut because those paths
are bounded by a maximum delay alone.

Release 1.1
-----------

Release 1.1 is a functional ECO on the routed layout of release 1.0.x. It
brought in the rule by which a ``CODER_LIMITS`` field below its range is
stored as the lower bound (*Erinite-MRC interface*, section *Configuration
registers*). The ports, their budgets, the pin shapes and order, the outline,
the clock trees and the scan chains are those of release 1.0.x, and no
existing cell moved.

Four registers take new next-state logic: ``u_config_registers.coder_limit``
bits 4 and 5 and ``u_config_registers.coder_reset`` bits 2 and 5. The other
bits store the same value under the old and the new rule. The ECO adds 25
gates and 20 buffers and removes 5 gates that were left without loads. The
routed timing equals that of release 1.0.x in the flow's timer.

The views of release 1.1 are built from its release commit, d923289, and
not from the current sources (*Erinite-MRC release notes*, section *Release
1.1*). Compared with those of release 1.0.x:

============================  ==============================================================
View                          Release 1.1
============================  ==============================================================
GDS, netlist, DEF, SPEF       differ by the ECO's cells and wires
Liberty, SS and FF            rewritten from the ECO layout; no table value moved by more
                              than 0.5 ps or fF, and the area grew by 3.66 um2
SDC per mode                  the same commands, except the ``scan_out`` budgets in shift,
                              whose guard band is 11.1 ps for setup and for hold (7.9 and
                              8.0 ps in release 1.0.2)
SDC per mode and corner       other reference registers in func and capture, and in shift at
                              SS, because each file takes the flop nearest the mean arrival,
                              which moved by a few hundredths of a ps
LEF, pin order, scan chains   unchanged
============================  ==============================================================

The guard band grew because the working constraints of the ECO layout took
other reference registers, and the one reference of the hand-off file then
reads up to 11.06 ps more slack at ``scan_out[6]``. The check of the files
(``make handoff-sdc-check``) passed on those of release 1.1, as on those of
release 1.0.2 (run release_11).

Release 1.3
-----------

Release 1.3 is a metal-only ECO on the routed layout of release 1.2. It
brings in the rule by which a ``SCAN_PITCH`` write goes into a pending
register and comes into force at the next frame-start beat (*Erinite-MRC
interface*, section *Scan pitch*). No port, budget, pin, cell, fill or
clock net changes. Every cell stands where release 1.2 put it, and only
wires and vias differ.

The change takes 41 spare cells in eight clusters. Eight ``SDFHx1`` spare
flops on the ``clk_core`` tree become the pending pitch
(``u_config_registers.scan_pitch_pending[7:0]``), and 33 spare gates build
the pending bits' next state, the frame-start decode and the new next state
of the eight bits of the pitch in force, which stay in their own flops. The
old next-state gates of those eight bits are left in place without loads.
``spare_cells.txt`` of the release 1.3 views has a last column ``used``
that gives the role of each used spare (``-`` for the others), and
``register_names.txt`` of the ECO layout names the register that each used
spare flop stands for. The specification (section *Spare cells*) gives the
logic and the choice of clusters.

The pending flops are not scanned, since the spare flops lie on no chain.
Scan reaches 29,957 of the 30,001 functional flops of release 1.3 (99.85%),
against 29,957 of 29,993 in release 1.2 (99.88%). The chains, their order
and ``scan_chains.txt`` are those of release 1.2. In a capture whose last
beat is a frame start the pitch in force takes the unscanned pending value,
so a test pattern that reaches the pitch bits must allow for an unknown
there.

Compared with the views of release 1.2:

============================  ==============================================================
View                          Release 1.3
============================  ==============================================================
GDS, netlist, DEF, SPEF       differ by the ECO's connections and the wires of its 95 nets
Liberty, SS and FF            rewritten from the ECO layout; 35 and 26 table lines moved, by
                              0.07 ps at most, and the area is unchanged
SDC per mode                  the same commands, with guard bands derived again on the ECO
                              layout: 2.3 to 2.5 ps on the code outputs and ``code_ready`` in
                              func and capture (0.5 to 0.7 ps in release 1.2), and 7.8 ps on
                              ``scan_out`` in shift (10.4 ps)
SDC per mode and corner       other reference registers, each the flop nearest the mean
                              arrival, which moved by hundredths of a ps
Spare list                    the ``used`` column
LEF, pin order, scan chains   unchanged
============================  ==============================================================

The guard bands moved because the working constraints of the ECO layout took
other reference registers at each corner, as the per-corner files show. The
hand-off check (``make handoff-sdc-check``) passes on the files of release
1.3.

Release 1.4
-----------

Release 1.4 is a new layout from the sources, which hold the release 1.3
rule for ``SCAN_PITCH`` and two mends. A frame start keeps each group's
ping/pong alternation, so that frames sent back to back at the full rate
lose no tile (*Erinite-MRC interface*, section *Pixel order and tiles*),
and a reset of one domain reaches the ingress FIFO's pointers only through
flops of their own clock (*Erinite-MRC specification*, section *Resets*).
The ports, their budgets, the outline, the pin order and the supply pins are
those of the earlier releases, and the rules of *Resets* above stand as
they are. Every other view is written again from the new layout, and the
spare list has no ``used`` column. The eight pending ``SCAN_PITCH`` flops
are ordinary scanned flops now, so a capture pattern no longer meets an
unscanned value there.

Power
-----

The supply pins are the block's M9 straps, 1.0 um wide at a pitch of 7.2 um
with VDD and VSS in turn, which run to its boundary. Connect your VDD and
VSS to them. Inside, the grid uses thin M8 straps and via stacks down to the
M1 and M2 rails and to the RAMs' M4 power pins. No signal is routed above
M7.

The block's static IR drop must stay within the specification's limit of 3%
of the supply on each rail, measured from its M9 pins, with each RAM taken
at 2 mW. Drops in a hierarchy add, so this 3% is the block's share. The drop
of your grid down to the block's M9 pins must fit in what the chip keeps for
itself. The block's static drop is 1.83% on VDD and 1.84% on VSS, and its
power on the workload is 439.7 mW at TT, of which 379.2 mW is the RAMs' (run
signoff_06).

Spare cells
-----------

The layout carries 132 clusters of spare cells, so that a later fix can be
made by a metal-only ECO. The clusters stand on a grid of 15 um
pitch over the core, each in a box 6.48 um wide and three rows high around
its grid point. Of the grid's 20 by 10 points, the 68 that fall on a RAM
with its halo, a placement blockage or a gap in the rows hold no cluster.
Every cluster holds the same 26 cells, all of the regular threshold flavour:

=============  =====  ==============================================
Cell           Count  Use
=============  =====  ==============================================
``INVx1``      4
``BUFx2``      6
``BUFx4f``     1      a stronger driver
``NAND2x1``    3
``NOR2x1``     2
``AOI21x1``    1
``OAI21x1``    1
``AOI22x1``    1
``OAI22x1``    1
``XNOR2x1``    1
``AO22x1``     1      a two-input multiplexer
``SDFHx1``     1      a new register bit
``TIEHIx1``    1      ties inputs of the cluster high
``TIELOx1``    2      tie inputs of the cluster low
=============  =====  ==============================================

Each master name ends in ``_ASAP7_75t_R``. A spare is named after its
cluster, its cell and its index among the cells of that type in the
cluster, as in ``spare_c012_NAND2x1_0`` or ``spare_c012_TIELOx1_1``. The kit
has no multiplexer, so ``AO22x1`` stands in for one. It takes the two data
inputs on A1 and B1, the select on B2 and the select's complement, from a
spare inverter, on A2. The spare cells cover 329.1 um2, 2.49 um2 per
cluster, which is 1.7% of the area of the block's other standard cells. How
the mix and the pitch were chosen is given in *Erinite-MRC specification*,
section *Spare cells*.

Every input of a spare gate is tied to one of its cluster's tie cells, each
of which drives at most 16 pins, and every output is left open. The spare
gates and their tie nets are dont_touch, so the flow's repair neither
resizes nor removes them. The D, SI and SE pins of the spare flop are tied
low, so the flop lies on no scan chain and ``scan_chains.txt`` does not list
it. Its CLK pin is a sink of its domain's clock tree, like those of the
block's own flops. The clusters inside the box of the ``clk_in`` registers
have their flops clocked by ``clk_in``, and the others by ``clk_core``. In
the release 1.4 layout that box runs from the west edge to x = 101.7 um,
because the synchronizer of ``rst_core_n`` into ``clk_in`` stands near the
south pins, so 25 clusters are on ``clk_in`` and 107 on ``clk_core``
(6 and 126 in releases 1.2 and 1.3).

The spare list
~~~~~~~~~~~~~~

``make views`` writes ``spare_cells.txt`` among the views from the DEF of the
final layout. It has a header line and then one line per spare cell in
cluster order, for 3,432 cells in the release 1.2 layout.

=========  ===================================================================
Column     Contents
=========  ===================================================================
instance   instance name
cell       cell master
x_um       x of the cell's lower-left corner in um
y_um       y of the cell's lower-left corner in um
orient     placed orientation, as the DEF gives it
cluster    cluster name, ``spare_cNNN``
clock      ``clk_in`` or ``clk_core`` for the flop, ``-`` for the other cells
used       on the release 1.3 layout only: the role that the ECO gave the spare,
           or ``-`` for a spare that it left unused
=========  ===================================================================

The clock of a spare flop is found in the netlist, not from its place. The
writer walks back from the flop's CLK pin through the clock tree to the
block's input ports. It passes buffers, inverters and the merge with the
scan clock, and it enters a clock gate by its clock pin alone. The flop's
clock is the one of ``clk_in`` and ``clk_core`` that the walk reaches.
``clk_scan``, which every domain reaches through its merge, does not count.
``make views`` stops when a spare flop's clock reaches neither port or both,
or when the layout holds no spare cell. ``make spare-list-test`` shows the
writer failing on a copy of the final DEF in which the CLK pin of the first
``clk_in`` spare flop is taken off its net, and on a copy without spares.
It also shows that the same flop is listed on ``clk_core`` once its pin is
moved onto a ``clk_core`` clock net.

A metal-only ECO with the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only ECO changes only wires and vias, so the new logic is built from
cells that are already placed. To make one with the spares:

1. Choose spares from the spare list in the clusters nearest the logic that
   you change. The specification bounds the distance from any point of the
   standard-cell area to a full cluster at 20 um.
2. Take each spare input that you use off its tie net, and connect the
   spare's inputs and outputs with new wires and vias on the metal layers.
3. For a new register bit, take a spare flop whose clock column names the
   bit's domain. Connect its D pin and leave SI and SE tied low. The flop has
   only the inverted output ``QN``, so add a spare inverter where you need
   the true value. The new bit is not scanned, and the ECO must state that
   loss of coverage.
4. Tie every input that the change leaves unused to its cluster's tie-high
   or tie-low cell, whichever gives the gate the function you need, and keep
   each tie cell at 16 pins or fewer.
5. Leave every base layer and every clock net as it is. A spare flop keeps
   its CLK pin on its tree, so the ECO never touches a clock.
6. Verify the changed layout again with the full sign-off before you hand it
   over.

Estimates
---------

The RAM macro (``fakeregfile_128x64``) has only a typical timing view, and
no power view. Every figure that rests on it is an estimate: timing of paths
into and out of the RAMs, the Liberty arcs that pass through them, hold
repair at the RAM inputs, the 2 mW per RAM and the IR drop that follows.
Timing takes a 10% derate on the macro to cover part of this.

These results exist, with the run that gave them:

==========================================  ======================================  ===========================
Result                                      Figure                                  Run
==========================================  ======================================  ===========================
Synthesized cells                           95,111                                  signoff_06
Placed cells, standard cell area            114,873 cells, 19,447 um2               signoff_06
Utilization of the core                     63.1%                                   signoff_06
Clock insertion, clk_core flops             193.7 to 244.0 ps at SS, extracted      signoff_06
Skew, clk_core and clk_in                   53.4 ps and 2.6 ps                      signoff_06
Worst setup, func SS                        +19.4 ps                                signoff_06
Worst hold, func FF                         +12.1 ps                                signoff_06
Power on the workload, TT                   439.7 mW                                signoff_06
Static IR drop                              1.83% on VDD and 1.84% on VSS           signoff_06
SLVT share of the final netlist             9.7%                                    signoff_06, ``make check-vt``
Coded rate                                  9.87 Gpixel/s                           workload run of the
                                                                                    testbench
==========================================  ======================================  ===========================
