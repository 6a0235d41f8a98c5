Erinite-MRC specification
=========================

Erinite-MRC is the mosaic reorderer and tile compressor of one 61-beamlet
detector group. It takes the interleaved pixel stream on its west edge,
sorts each beamlet's pixels into 16x16 tiles, codes each full tile without
loss (median-edge prediction, 256 contexts with bias correction and
length-limited Golomb-Rice codes) and sends it east as a header beat
followed by 128-bit code chunks. The block is one flat level named
``erinite`` in ASAP7, with a 1.41 GHz core clock. What you see at the ports,
the beat and header formats, the registers and the coding steps are given in
*Erinite-MRC interface* and are not repeated here.

Data flow
---------

Pixels enter on the west edge and code leaves on the east edge. The units
are placed along that line in the order of the table.

.. list-table::
   :header-rows: 1
   :widths: 22 12 40 26

   * - Unit
     - Clock
     - Job
     - Storage
   * - Input capture, FIFO write side
     - clk_in
     - registers each beat at the pins and writes it into the FIFO
     - FIFO of 8 beats in flops
   * - FIFO read side
     - clk_core
     - synchronizes the Gray write pointer and pops one beat per cycle at most
     -
   * - Configuration
     - clk_core
     - decodes configuration beats in stream order
     - beamlet enable, scan pitch, coder limits, 61 origins
   * - Address generator
     - clk_core
     - gives each pixel its slot, bank, address and byte lane
     - per-group position, ping/pong bit, tile index, column and row,
       per-beamlet drop count
   * - Scatter
     - clk_core
     - writes the eight pixels of a beat as masked bytes into eight banks
     -
   * - Tile banks
     - clk_core
     - hold the 128 slots
     - 32 RAMs of 128 x 64
   * - Tracker
     - clk_core
     - counts pixels per slot, keeps the tile records, marks full tiles
       pending, dispatches them and releases slots
     - 122 counters of 9 bits, pending bits, 122 slot records, 16 group records
   * - Read crossbar
     - clk_core
     - arbitrates each bank among the lanes and returns the words
     -
   * - Compressor lanes (LANES)
     - clk_core
     - each codes one pixel per cycle
     - one statistics RAM of 128 x 64 and two 256-bit valid vectors per lane
   * - Merger
     - clk_core
     - sends pending headers, then chunks round-robin over the lanes
     - two-entry output skid buffer
   * - Clock controllers (2)
     - clk_in, clk_core
     - pass the functional clock, clk_scan in shift, or two pulses in capture
     -

LANES is the sizing parameter. Its range is 7 to 16 (see `Throughput`_), and
the block holds 32 + LANES RAMs.

Beats, beamlets and slots
-------------------------

A pixel beat of group g carries the next pixel of beamlets 8g to 8g + 7 in
its eight bytes (positions 61 to 63 are empty). All beamlets scan in
lockstep, so one position counter per group gives the in-tile row and column
of all eight pixels of a beat. Beamlet b fills slot s = 2b + p, where p is
the ping/pong bit of its group. The bit belongs to the group and toggles at
every tile start whether or not a tile is dropped. This keeps the eight
beamlets of a group in the same half (ping or pong), so the tracker can
decode a beat's increments from g and p alone. A beamlet fills one slot
while its other slot is pending or being coded. The rules for frame start,
beamlet enable and dropped tiles are in *Erinite-MRC interface*, section
*Pixel order and tiles*.

The FIFO needs no flow control. A written beat is visible to the read side
after one clk_in cycle and at most three core cycles (2.1 ns), and the read
side pops one beat per core cycle, faster than beats arrive. At most four
beats are therefore in the FIFO, and eight entries hold twice that.

Tile banks and the skewed scatter
---------------------------------

A tile is 256 bytes, or 32 words of 8 bytes. Word w holds row w / 2 and the
columns 8(w mod 2) to 8(w mod 2) + 7, with column c in byte c mod 8. Word w
of slot s is stored in bank (w + 4(b mod 8)) mod 32 at address s.

The eight pixels of one beat have the same row and column, so they have the
same w, and byte position i of the beat is beamlet b with b mod 8 = i. They
go to banks w, w + 4, ..., w + 28 (mod 32), which are eight different banks,
so a beat cannot meet a conflict and the scatter needs no arbiter. A lane
reads its tile's words in order, which steps through the banks one at a time
and spreads the lanes over the banks.

The scatter writes the pixel byte on all eight byte lanes of the write data
and sets one byte lane of the mask. Each bank input then has few distinct
nets, which keeps hold repair small (see `Memories`_). A bank is not read
and written at one address in the same cycle, because a slot being coded is
not written.

Tracker and dispatch
--------------------

Each counter belongs to one slot. A beat increments up to eight counters,
all in one group and one half, so the increment decode is a group compare
and the group's ping/pong bit. The eight slots of a group fill on the same
beat. A counter that reaches 256 sets its slot's bit in a 128-bit pending
vector, which cannot overflow because it has one bit per slot. Positions 61
to 63 carry no beamlet, so their six slots are unused and are not built.

At a tile's first beat the tracker stores the tile record. The per-slot part
is x, y and the beamlet's drop count. The per-group part, kept for each
group and ping/pong half, is the sequence number, ``LIMIT`` and ``RESET``. A
configuration beat that arrives later changes none of them, so a pending or
running tile is coded with the values in force at its first beat.

Dispatch picks one pending slot per cycle, round-robin over the 128 bits,
and sends it with its record to the lowest-numbered free lane. A lane is
free when both of these hold:

* it has fetched word 31 of its current tile, or it is idle,
* the header of its current tile has entered the output buffer.

The second condition keeps a stalled east port from letting a new tile
overwrite a header that has not been sent. A slot is released when its
tile's last chunk enters the output buffer, not when its lane has read it.
This keeps the slot's tag from being reused while chunks of the old tile are
still waiting in a lane.

The bank write of a tile's last pixel lands within the two scatter stages,
which run alongside the count and full detect. The first read of that tile
must pass dispatch and the crossbar's request register before it reaches a
bank, and word 31 is read last, so a lane cannot read a word before it is
written.

Latency budget
--------------

*Erinite-MRC interface* (section *Latency and rate*) allows 10 core cycles
from the cycle in which a tile's last pixel beat leaves the FIFO to the
cycle in which its header is valid east. Six are planned.

========================================  ======
Stage                                     Cycles
========================================  ======
Address generator                         1
Scatter decode and count                  1
Full detect, pending bit set              1
Dispatch                                  1
Lane header and merger pick               1
Output register                           1
Planned total                             6
Left for distance stages                  4
========================================  ======

The limit holds without contention, which means that no other tile is
pending, a lane is free and the east port is idle. The eight tiles of one
group fill on the same beat and one header leaves per cycle, so the k-th of
them (k from 0 to 7) leaves about k cycles after the first. The latency test
therefore enables a single beamlet.

Compressor lane
---------------

Each lane codes one pixel per core cycle through the stages below.

=====  ====================================================================
Stage  Work
=====  ====================================================================
F      pixel and neighbours a, b, c, d from the fetched words and a
       16-pixel previous-row buffer, credit check
C      gradients, context q, median-edge prediction, statistics RAM read
       of word q / 2, context compares against the pixels in flight
R      RAM data, half selected by q mod 2, bypass of the older in-flight
       updates, initial values where the context's valid bit is clear
U      bypass from the previous pixel, corrected prediction, error and its
       modulo reduction, update of A, B, C, N with halving
K, P   Golomb parameter from the A and N before the update, mapped error,
       code word of up to ``LIMIT`` bits
B      bit packer into 128-bit chunks, chunk entries
=====  ====================================================================

Statistics loop
~~~~~~~~~~~~~~~

Stage U is the only one-cycle loop in the lane. Its output register feeds
the next pixel's U input when the two pixels have the same context, and
nothing else may enter that loop. The context compares are made in C and
registered, so only the final select sits in the loop.

The U output register loads a write register, and the write register writes
the RAM at the next edge. The read address of pixel n is taken at the end of
its C cycle, and the write of pixel n - 4 is made at that same edge, so the
RAM data of pixel n can miss the updates of pixels n - 1 to n - 4. The
bypasses therefore cover every update still in flight:

=========  ====================================  =====
Pixel      Where its update is taken from        Stage
=========  ====================================  =====
n - 1      U output register (the loop)          U
n - 2      U output register                     R
n - 3      write register                        R
n - 4      register holding the last RAM write   R
=========  ====================================  =====

The nearest matching pixel wins. The lane does not rely on the RAM's
behaviour for a read and a write of one address at one edge, and the RAM
model returns the old word there. If you add or remove a register between C
and the RAM write, the distances above change and the bypass list must be
recounted. The patterns test uses contexts that repeat at distances 1 to 5.

Tiles back to back
~~~~~~~~~~~~~~~~~~

Two contexts share a 64-bit word, so a context has 32 bits (A 12, B 6, C 8,
N 6, from the bounds in *Erinite-MRC interface*, section *Coding*). Every
tile starts from fresh statistics. A lane keeps two 256-bit valid vectors
and uses them in turn by tile parity. The vector of a new tile is cleared at
its dispatch, when the tile before the previous one has left the pipeline,
so no clearing pass through the RAM is needed.

A lane takes its next tile as soon as it has fetched word 31 of the current
one, so pixels of two tiles are in the pipeline together. Every pixel
carries its tile's parity bit, and each bypass compare includes it, so the
statistics of one tile cannot reach the next.

Chunk credit
~~~~~~~~~~~~

Stages C to B do not stall, so the loop sees no stall. F issues a pixel only
when the chunk entries can take every chunk that the pixels between F and
the packer can complete. There are seven such pixels at most, and at the
largest ``LIMIT`` of 32 bits they add up to 224 bits to the chunk being
filled. That completes one chunk, or two once the chunk being filled holds
32 bits or more. The last pixel of a tile also flushes a partial chunk,
which takes a whole entry however few bits it holds. While a tile's last
pixel is in flight, the credit therefore holds back one more entry. A chunk
of a new tile stays in its entry until that tile's header has been taken.

Three entries keep F at full rate in the steady state while one chunk waits
for the merger. The flush reserve takes a fourth, so the lane has four chunk
entries and keeps its rate across tile boundaries. The noise test checks it.

Throughput
----------

Each lane codes one pixel per cycle, so the block codes LANES x 1.41
Gpixel/s while every lane is busy. The input peaks at 8 pixels per clk_in
cycle, or 8 Gpixel/s.

The margin that matters is per round. A round of 61 tiles takes 2,048 beats
at 1.0 GHz, or 2.048 us. A tile takes 256 core cycles, or 181.5 ns. Tiles
are whole, so a lane codes ceil(61 / LANES) of them per round.

======  ===============  ============  ==================
LANES   Tiles per lane   Lane time     Slack per tile
======  ===============  ============  ==================
6       11               1.997 us      about 7 cycles
7       9                1.634 us      65 cycles
10      7                1.271 us      156 cycles
12      6                1.089 us      225 cycles
======  ===============  ============  ==================

At six lanes the slack of about seven cycles per tile is less than the
overhead of a tile (dispatch, the header, the last chunk and any wait at the
east port), and a slot would not be free when its beamlet needs it again.
LANES is therefore not set below 7.

Merger and east port
--------------------

A dispatched tile leaves a pending header in its lane. The merger sends
pending headers first and then chunks, round-robin over the lanes, and does
not send a lane's chunk before that tile's header. It reports a slot release
when a tile's last chunk enters the output buffer. ``code_ready`` drives
only the register enables of the two-entry skid buffer, which keeps its
input path short.

Memories
--------

All 32 + LANES RAMs are ``fakeregfile_128x64`` (one read and one write port,
128 words of 64 bits, a write mask per bit), instantiated through one
wrapper, ``ram_1r1w_128x64``, with both port clocks on clk_core. The macro
is 8.36 x 33.6 um (281 um2) with all signal pins on its left edge on M4.

The macro has only a typical timing view. Every figure that rests on it is
an estimate, and timing takes a 10% derate on it. Its inputs need 50 ps
setup and 50 ps hold (estimate). The kit's Verilog model has other ports, so
the project keeps a behavioural model with the LEF's pins. It returns the
old word for a read and write of one address at one edge.

Hold into the RAMs is the largest hold job in the block, about five buffers
on each distinct input net at the fast corner (estimate). Each macro has 144
input pins, or about 6,300 over the block, but far fewer distinct nets:

=================  ===============================================  =================
RAM                Distinct input nets                              Nets per RAM
=================  ===============================================  =================
Tile bank          8 data bytes, 8 byte-lane masks, 16 address       32
                   and enable
Statistics RAM     32 data bits (the context on both halves),        50
                   2 half-word masks, 16 address and enable
=================  ===============================================  =================

That comes to 32 x 32 + 12 x 50, about 1,600 nets at 12 lanes, or about
8,000 hold cells instead of 32,000. The sign-off run handles up to about
110,000 cells on the build machine, so hold repair should prefer delay cells
over chains of buffers. Keep the replicated data and masks as single nets up
to each macro to preserve this.

Clocks, modes and resets
------------------------

===========  ===========  ===================================  ==============
Clock        Period       Source                               Uncertainty,
                                                               setup / hold
===========  ===========  ===================================  ==============
clk_in       1.000 ns     west pin, forwarded with the bus      30 / 8 ps
clk_core     0.709 ns     south pin, chip PLL                   21 / 8 ps
clk_scan     10.0 ns      south pin, test controller            300 / 8 ps
===========  ===========  ===================================  ==============

The three clocks are asynchronous to each other. The constraints create
clocks only on these three ports and under these names.

Clock controllers
~~~~~~~~~~~~~~~~~

Each fast clock has a controller (``clock_controller``). It holds one clock
gate for the fast clock and one for clk_scan, and an OR gate merges their
outputs. Only one gate is open at a time and a closed gate holds its output
low, so the merge gives no glitch. In functional mode the controller passes
the fast clock, in shift it passes clk_scan, and in capture it passes two
pulses of the fast clock at the functional period and then holds the clock
low. The clk_scan gate is enabled by ``test_mode`` and ``scan_en`` straight
from the pins, which are timed on clk_scan. The fast gate is enabled from a
flop that the controller clocks from the fast clock, after it has
synchronized ``test_mode``, ``scan_en`` and ``test_capture_sel`` into that
clock. Both fast clocks must therefore run in all three modes.

The flop that drives the fast gate's enable is clocked ahead of the gate and
placed next to it. A gate at the root has almost no insertion delay, and an
enable launched from a leaf would lose most of the period. For the same
reason, a functional clock gate that drives a large branch takes its enable
straight from a flop.

A capture runs as follows in each controller:

1. ``scan_en`` falls at the pin, which closes the clk_scan gate. The
   controller sees the fall through its synchronizer.
2. The controller waits 16 of its own cycles. That is at least one clk_scan
   period in both domains (16 ns and 11.3 ns), long enough for the falling
   ``scan_en`` to reach all scan flops, whose budget is half a shift
   period.
3. It reads the synchronized ``test_capture_sel``, and only the
   controller of the selected domain opens its gate for two pulses.

A rising ``scan_en`` or a falling ``test_mode`` during the wait cancels the
capture.

The test controller must keep ``scan_en`` low and ``test_capture_sel``
stable until the pulses have ended. Reading the select only after the wait
keeps a select that changes together with ``scan_en`` from pulsing both
domains. The two controllers therefore cannot pulse in the same capture.

Modes
~~~~~

=========  ===============  ============  =============================================
Mode       ``test_mode``    ``scan_en``   Clocks at the flops
=========  ===============  ============  =============================================
func       0                0             clk_in and clk_core
shift      1                1             clk_scan through both controllers
capture    1                0             two pulses of clk_in or of clk_core
=========  ===============  ============  =============================================

Crossings
~~~~~~~~~

These paths cross between clock domains or start at an asynchronous pin:

* the FIFO's Gray write pointer into clk_core and Gray read pointer into
  clk_in, each through a two-flop synchronizer,
* the FIFO's data words, read in clk_core at least two core cycles after
  the write pointer that announces them has moved,
* each reset into the other domain, through a reset synchronizer there,
* ``scan_en`` and ``test_capture_sel`` into each controller.

Each crossing keeps a bound in all three modes, a maximum delay of one
clk_core period (0.709 ns) that ignores clock latency, with hold cut. A full
false path or clock group would remove the bound, which the sign-off run
requires. The bound keeps the bits of a Gray pointer within one period of
each other, and the data words settled before their pointer is seen. In
capture the written reason adds that the controllers do not pulse in the
same capture.

Resets
~~~~~~

Each domain has an active-low reset pin (``rst_in_n``, ``rst_core_n``),
asserted asynchronously and released through a two-flop reset synchronizer,
so a domain leaves reset two of its own cycles after the pin rises. Four
synchronizers produce ``rst_in_sync`` and ``rst_core_sync`` in the pin's
domain, and ``rst_core_at_in`` and ``rst_in_at_core`` in the other domain.
All other state uses the synchronous active-high reset of its domain. Only
the reset synchronizers and the controller flops have asynchronous resets,
because the ASAP7 scan flops have none. No port accepts a transfer while the
logic behind it is in reset.

The FIFO pointers are cleared only while both domains are in reset. During a
reset of one domain alone, the write side stops writing and the read side
steps its pointer up to the write pointer, which empties the FIFO. A Gray
pointer thus moves by one step at a time, and the other domain sees no false
count. What each reset does to the tiles is given in *Erinite-MRC
interface*, section *Resets*.

Clock tree budget
-----------------

Every tree must have at most 60 ps of skew within its domain, RAM clock pins
included, and at most 380 ps of insertion delay from the clock pin,
controller included, in all three modes at the slow corner with the 5% late
derate. The raw budget is therefore 380 / 1.05, or 362 ps.

A first estimate with ordinary cells gave 380 to 420 ps for clk_core (trunk
45, controller 80 to 100, four buffer levels with their arms 255 to 275) and
about 400 ps for the clk_in domain in shift, where clk_scan crosses 216 um
from the south pin to the west controller. The controllers and clock buffers
are therefore LVT or SLVT cells (about 1,500 cells), and clock nets are
routed on M4 to M7. A buffer level with its arm is budgeted at 45 ps. The
budget below is what the tree must meet. The tree behind each controller is
the same in all modes, so only the trunk changes.

=====================  ============  =====  ==========  ==============  ====  =====  =======
Domain and mode        Trunk length  Trunk  Controller  Buffer levels   Leaf  Total  Derated
=====================  ============  =====  ==========  ==============  ====  =====  =======
clk_core, func         76 um         45     60          180 (4)         30    315    331
clk_core, capture      76 um         45     60          180 (4)         30    315    331
clk_in, func           about 10 um   10     60          135 (3)         30    235    247
clk_in, capture        about 10 um   10     60          135 (3)         30    235    247
clk_core, shift        about 85 um   50     60          180 (4)         30    320    336
clk_in, shift          216 um        115    60          135 (3)         30    340    357
=====================  ============  =====  ==========  ==============  ====  =====  =======

All figures are in ps at the slow corner. The clk_in domain in shift has the
least margin (23 ps). If it misses, clk_scan moves to about x = 75 um,
between the two controllers. That shortens the clk_in trunk to about 139 um
(about 75 ps) and lengthens the clk_core trunk to about 153 um (about 85
ps), which leaves the clk_core domain in shift at about 373 ps derated. The
move is made only if the measured clk_core figure in shift leaves that room.
Measured insertion and skew per domain and mode are to be measured on the
first clock tree.

Ports
-----

================================  =======  =====================================================================
Interface                         Edge     Ports
================================  =======  =====================================================================
Pixel bus (clk_in)                west     ``clk_in``, ``rst_in_n``, ``pix_valid``, ``pix_header[15:0]``,
                                           ``pix_data[63:0]``
Code stream (clk_core)            east     ``code_valid``, ``code_ready``, ``code_data[127:0]``,
                                           ``code_tag[6:0]``, ``code_header``, ``code_last``,
                                           ``code_bits[6:0]``
Core clock and reset              south    ``clk_core``, ``rst_core_n``
Test                              south    ``clk_scan``, ``test_mode``, ``scan_en``, ``test_capture_sel``,
                                           ``scan_in[15:0]``, ``scan_out[15:0]``
================================  =======  =====================================================================

That is 83 pins west, 146 east and 38 south. The port budgets, drivers and
loads are given in *Erinite-MRC integration*, section *Timing at the ports*.

Size and area
-------------

The estimates below are for 12 lanes. The tile records hold 122 x 40 bits
(x, y, drop count) and 16 x 28 bits (sequence, ``LIMIT``, ``RESET``) in
flops, because a tile keeps the configuration of its first beat.

=======================================  ==========  ==================
Unit                                     Flops       Cells (estimate)
=======================================  ==========  ==================
Ingress, FIFO                            800         2,500
Configuration, address generator         3,300       7,000
Tile records                             5,300       7,700
Scatter                                  900         3,500
Tracker, dispatch                        1,700       5,000
Read crossbar                            2,800       16,000
12 lanes                                 14,400      52,000
Merger, output                           500         3,500
Total                                    29,700      97,200
=======================================  ==========  ==================

Each lane, with its share of the crossbar (32 x 12 x 64 AND terms and their
registers in all), costs about 1,430 flops and 5,670 cells. LANES is set at
the first synthesis to come nearest 85,000 cells, and not below 7.

======  ===============  ==========  =====
LANES   Cells            Flops       RAMs
======  ===============  ==========  =====
12      97,200           29,700      44
11      91,500           28,300      43
10      85,900           26,800      42
======  ===============  ==========  =====

By this estimate the first synthesis will choose 10 lanes. The area follows
for that count, step by step.

1. Flops take about 0.36 um2 each as scan flops, 26,800 x 0.36 = 9,650 um2.
2. The other 59,100 cells take about 0.09 um2 each, 5,320 um2.
3. The clock tree, hold repair and taps add 15%, which gives about
   17,200 um2 of standard cells.
4. The RAMs take 42 x 281 = 11,800 um2 (44 x 281 = 12,360 um2 at 12 lanes).
5. Placed area is about 29,000 um2, and at 62% utilization the core is
   about 46,800 um2.
6. A 2:1 outline with the long side west to east gives about 306 x 153 um.

The first floorplan is planned at about 305 x 152 um (46,360 um2), which is
62.6% at 10 lanes. At 12 lanes the same steps give about 320 x 160 um.
Utilization here means placed standard cells (scan, taps and repair
included, fill excluded) plus RAMs, over the core. The floorplan script
repeats this sum on the synthesized netlist, the outline is fixed from the
placed area at RTL freeze, and the cell count per unit is to be measured at
the first synthesis.

Floorplan
---------

The floorplan follows the data flow from west to east.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Contents
   * - West strip, about 25 um wide, full height
     - pixel pins, clk_in controller, input capture, FIFO, configuration,
       address generator
   * - North and south rows, flush with the edge
     - tile banks from x = 25 to 225 um and statistics RAMs east of them,
       in mirrored pairs whose pin edges face a common channel
   * - Central band, about 85 um tall
     - scatter, tracker and tile records in the west, crossbar in the
       middle, lanes in two rows in the east beside their statistics RAMs,
       merger at the east edge
   * - East edge
     - code stream pins, centred on the merger
   * - South edge
     - clk_core at the middle, clk_scan beside it, test pins along the edge
       on M5 over the south row

Each row holds 16 tile banks as 8 mirrored pairs. A pair is two macros of
8.36 um with an 8.28 um pin channel between them, 25 um in all, so the 8
pairs take 200 um. The statistics RAMs follow at the same pitch, LANES / 2
per row, and an odd count leaves one unpaired. The two rows are 33.6 um
tall, which leaves 152 - 2 x 33.6 = 84.8 um for the central band.

A pin channel is narrower than the 14 um that a tapped row needs, so it
carries wires only and has a hard placement blockage. The scatter and the
crossbar each reach across up to 200 um of banks, so each is registered at
both ends. The scatter has one stage beside the address generator and one
beside the banks. The crossbar registers its requests and the read data
beside the banks, and the words again beside the lanes. The clk_core
controller sits at the centre of the die and is fed by a trunk from the
south pin.

Power grid
----------

Signals use M1 to M7. The grid uses the M1 and M2 rails and straps on M8 and
M9 only, with via stacks down to the rails and to the RAMs' M4 power pins,
and it is fed from the block's M9 pins. Static IR drop must stay within 3%
of the supply on each rail, with each RAM taken at 2 mW. That figure is an
assumption, since the RAM has no power view beyond the typical one.

In a hierarchy the drops of the levels add, so the limit is divided between
them. The 3% is this block's share, from its M9 pins to the cell rails. The
drop of the chip grid down to those pins must fit in the share that the chip
keeps for itself. The standard-cell power comes from the workload test and
is to be measured.

Test
----

The block has 16 scan chains, each inside one domain and balanced within it.
One chain holds the clk_in flops (about 760). Fifteen hold the clk_core
flops, about 1,740 each at 10 lanes by the estimate above, and the lengths
are to be measured from the stitching report. The flops are replaced by scan
flops after the floorplan, and the chains are stitched by location after the
first global placement. The flops of the clock controllers and the reset
synchronizers are not scanned, and no chain ends on the first stage of a
synchronizer. ``scan_out`` is gated by ``scan_en`` and is constant in func
and capture.

Three simulations cover test and reset:

* the scan shift simulation flushes a pattern through every chain and
  reports each chain's length,
* the controller simulation shows the free-running clock in func, clk_scan
  in shift, two pulses at the functional period per capture and no glitch
  at any switch, for each controller,
* the four-state simulation shows that no control output is unknown after
  reset.

Verification
------------

The reference model in ``model/`` implements *Erinite-MRC interface* and
comes before the RTL. The self-checking testbench drives the pins, decodes
every tile from its chunks and compares the pixels with those sent, and
compares the code bits with the model's. Its runs are listed below. Each
also runs in Verilator, because sign-off runs the testbench there. Coverage
and mutants are judged by the sign-off run against its thresholds.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it covers
   * - workload
     - full-rate pixel bus with image-like tiles, prints
       ``FIGURE coded_gpixel_per_s`` over a window in which all lanes are
       busy, and gives the activity for power
   * - noise
     - noise tiles of about 8 bits per pixel, which load the chunk credit
       and the flush reserve at full rate
   * - patterns
     - flat tiles and periodic tiles whose contexts repeat at distances 1
       to 5, compared bit for bit with the model
   * - back_to_back
     - two tiles back to back in one lane, the last pixel of one and the
       first of the next in one context
   * - ready_low
     - ``code_ready`` low for several rounds, then released, checking that
       every tile is delivered or reported dropped, no header is lost and no
       tag is reused while its old tile is unsent
   * - forced_drop
     - one beamlet drops a tile while its group goes on, checking that no
       tile is coded twice or from stale data
   * - reset_in, reset_core
     - each reset alone in mid-traffic, at a FIFO pointer several Gray bits
       from zero, and a beat in the first cycle after the reset ends
   * - config_midstream
     - configuration beats while tiles are pending and being coded
   * - latency
     - one enabled beamlet, fails if a header comes later than 10 core
       cycles

Sign-off targets
----------------

Every target is met at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, and
hold also at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Target
     - Where it is measured
   * - Uncertainty: setup 30 ps on clk_in, 21 ps on clk_core, 300 ps on
       clk_scan, hold 8 ps
     - constraints of each mode, sign-off constraint and slack checks
   * - Pixel bus valid 400 ps after clk_in at the pin, held 40 ps
     - sign-off port budget and slack checks
   * - Code outputs 280 ps, ``code_ready`` 320 ps, against the mean
       clk_core arrival
     - sign-off port budget and slack checks
   * - Test pins 50% of the shift period
     - sign-off port budget and slack checks
   * - Skew at most 60 ps per domain, insertion at most 380 ps, controller
       included, all modes
     - the skew and insertion script, on every clock tree
   * - SLVT at most 32% of cells
     - the threshold-voltage count script, on the final netlist
   * - 2:1 outline, long side west to east, 62% utilization at RTL freeze
     - the floorplan check in CI, and the sign-off placement areas
   * - Pixel bus west, code stream east, clk_core and test pins south
     - the floorplan check in CI
   * - Signal on M1 to M7, power on M8 and M9
     - the floorplan check in CI, and the sign-off routing check
   * - Static IR drop at most 3% per rail, 2 mW per RAM
     - sign-off IR check
   * - Header within 10 core cycles of the last pixel, without contention
     - the latency run of the testbench
   * - Coded rate at least 8 Gpixel/s
     - the workload run of the testbench, sign-off goals

Results are to be measured. Figures for paths into or out of the RAMs, their
power and their clock pins are estimates.
