Erinite-MRC specification
=========================

Erinite-MRC is the mosaic reorderer and tile compressor of one 61-beamlet
detector group. It takes the interleaved pixel stream on its west edge,
sorts each beamlet's pixels into 16x16 tiles, codes each full tile without
loss (median-edge prediction, 256 contexts with bias correction and
length-limited Golomb-Rice codes) and sends it east as a header beat
followed by 128-bit code chunks. The block is one flat level named
``erinite`` in ASAP7, with a 1.41 GHz core clock and seven compressor
lanes. What you see at the ports, the beat and header formats, the
registers and the coding steps are given in *Erinite-MRC interface* and are
not repeated here.

Data flow
---------

Pixels enter on the west edge and code leaves on the east edge. The units
are listed in the order in which a pixel passes them.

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
     - FIFO of 8 entries of 74 bits in flops
   * - FIFO read side
     - clk_core
     - synchronizes the Gray write pointer and pops one beat per cycle at most
     -
   * - Configuration
     - clk_core
     - decodes configuration beats in stream order
     - beamlet enable, scan pitch, coder limits, 61 origins of 32 bits
   * - Address generator
     - clk_core
     - gives each pixel its slot, word and byte lane, and decides which
       tiles are taken or dropped
     - per-group position, ping/pong bit, tile index, column and row,
       per-beamlet drop count
   * - Scatter
     - clk_core
     - writes the eight pixels of a beat as masked bytes into eight banks
     - two register stages
   * - Tile banks
     - clk_core
     - hold the slots
     - 32 RAMs of 128 x 64
   * - Tracker and dispatcher
     - clk_core
     - count pixels per slot, keep the tile records, mark full tiles
       pending, dispatch them and release slots
     - 122 counters of 9 bits, pending and coding bits, 122 records of 68 bits
   * - Read crossbar
     - clk_core
     - arbitrates each bank among the lanes and returns the words
     - request, grant and return registers
   * - Compressor lanes (LANES = 7)
     - clk_core
     - each codes one pixel per cycle
     - per lane one statistics RAM of 128 x 64, 128 seen bits, three
       fetched words and four chunk entries
   * - Merger
     - clk_core
     - sends pending headers, then chunks round-robin over the lanes
     - two-entry output skid buffer
   * - Clock controllers (2)
     - clk_in, clk_core
     - pass the functional clock, clk_scan in shift, or two pulses in capture
     -

LANES is the sizing parameter of the top. Its range is 7 to 16 (see
`Throughput`_), it is set to 7 (see `Size and area`_), and the block holds
32 + LANES RAMs, which is 39.

Beats, beamlets and slots
-------------------------

A pixel beat of group g carries the next pixel of beamlets 8g to 8g + 7 in
its eight bytes (positions 61 to 63 are empty). All beamlets scan in
lockstep, so one position counter per group gives the in-tile row and column
of all eight pixels of a beat. Beamlet b fills slot s = 2b + p, where p is
the ping/pong bit of its group. The bit belongs to the group and toggles at
every tile start whether or not a tile is dropped, except that a frame start
in mid-tile keeps it, so that the group's first tile of the frame reuses the
slot of the tile it abandons. This keeps the eight
beamlets of a group in the same half (ping or pong), so the tracker can
decode a beat's increments from g and p alone. A beamlet fills one slot
while its other slot is pending or being coded. The rules for frame start,
beamlet enable and dropped tiles are in *Erinite-MRC interface*, section
*Pixel order and tiles*.

The FIFO keeps header bits 15, 14 and 7:0 and the 64 data bits of each
beat. It needs no flow control. A written beat is visible to the read side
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

The scatter has one register stage beside the address generator and one
beside each bank. It writes the pixel byte on all eight byte lanes of the
write data and sets one byte lane of the mask. Each bank input then has few
distinct nets, which keeps hold repair small (see `Memories`_). The
bank-side stage holds the inverse of each bank input, because the only flop
in use drives QN alone, and QN then meets the bank pins with no inverter. A
bank is not read and written at one address in the same cycle, because a
slot being coded is not written.

Tracker and dispatch
--------------------

Only slots 0 to 121 are built, because positions 61 to 63 carry no
beamlet. Each slot has a pixel counter, a pending bit and a coding bit. A
beat increments up to eight counters, all in one group and one half, so the
increment decode is a group compare and the group's ping/pong bit. The
eight slots of a group fill on the same beat. A counter that reaches 256
sets its slot's pending bit, and a slot is held from then until its release.

Each slot keeps its own tile record of 68 bits: x, y, the drop count, the
sequence number, ``LIMIT`` and ``RESET``, all as they stood at the tile's
first beat. A record shared by the eight slots of a group half would not
work. When beamlet b's tile is still pending and its group starts another
tile in the same half, b drops the new tile but the other beamlets take
theirs, and a shared record would give b's waiting tile the newer sequence
and coder limits.

The record is staged one edge after the tile's first beat and written
through a clock gate per slot. The gate's enable comes straight from
a flop, which holds the inverse so that its QN drives the enable pin. A slot
is not read until 255 beats later, so the extra edge costs nothing. The
configuration's 61 origin registers are written in the same way, one edge
after their beat, each through its own gate. The address generator selects
the origins one edge late as well, so a pixel beat right behind an origin
write still sees the new value. That gives 183 functional clock gates in
clk_core:

=====================  =====  ===============
Registers              Gates  Flops per gate
=====================  =====  ===============
Tile records           122    68
Origins                61     32
=====================  =====  ===============

Each gate is an ``ICGx1`` cell behind the ``clock_gate`` wrapper, with its
test enable on ``scan_en`` so that it passes clk_scan in shift.

Dispatch picks one pending slot per cycle, round-robin over the 128 bits,
and sends it with its record to the lowest-numbered free lane. A lane is
free when both of these hold:

* its request for word 31 of its current tile has been granted, or it is
  idle,
* the header of its current tile has entered the output buffer.

The second condition keeps a stalled east port from letting a new tile
overwrite a header that has not been sent. The dispatcher takes the lanes'
free bits through a register and masks the lanes of its last two dispatches.

A slot is released when its tile's last chunk enters the output buffer, not
when its lane has read it. This keeps the slot's tag from being reused while
chunks of the old tile are still waiting in a lane.

The last pixel of a tile is written to its bank four cycles after it leaves
the FIFO. The first read of the tile reaches a bank at the earliest ten
cycles after that pixel left the FIFO, and word 31 is read last, so a lane
cannot read a word before it is written.

Latency budget
--------------

*Erinite-MRC interface* (section *Latency and rate*) allows 10 core cycles
from the cycle in which a tile's last pixel beat leaves the FIFO to the
cycle in which its header is valid east. The design takes eight.

========================================  ======
Stage                                     Cycles
========================================  ======
Address generator                         1
Pixel count reaches 256                   1
Pending bit set                           1
Round-robin pick                          1
Dispatch to the lane                      1
Lane header register                      1
Merger pick                               1
Output buffer                             1
Total                                     8
========================================  ======

The limit holds without contention, which means that no other tile is
pending, a lane is free and the east port is idle. The eight tiles of one
group fill on the same beat and one header leaves per cycle, so with a free
lane for each the k-th of them (k from 0 to LANES - 1) leaves about k cycles
after the first. With fewer than eight lanes the rest wait for a lane to be
free, about one tile time: at LANES = 7 the eighth header leaves about 249
core cycles after the first. The latency run of the testbench therefore
enables a single beamlet.

Read crossbar
-------------

The crossbar registers each lane's request (bank and address) beside the
banks before it arbitrates. Each bank has a round-robin arbiter over the
lanes, whose priority moves past a grant one cycle late to keep the update
off the request path. The grant is registered and passed to the lane a cycle
later, so without contention ``fetch_grant`` comes three cycles after the
lane raises ``fetch_valid``.

A granted bank reads its address on two consecutive cycles. The first read
gives the low 32 bits of the word and the second the high 32 bits, and the
halves travel to the lane over a 32-bit AND-OR select, which halves the
return wiring. The lane's word is assembled beside the lane, and
``word_valid`` comes four cycles after the grant. A bank takes no new
request in the cycle after a grant, and a lane takes none in the two cycles
after its grant, until its next request has passed the request register. A
lane therefore gets at most one word every four cycles, twice the rate at
which it uses them.

Compressor lane
---------------

Each lane codes one pixel per core cycle through the stages below.

=====  ====================================================================
Stage  Work
=====  ====================================================================
F      pixel and neighbours a, b, c, d from three buffered words and a
       17-pixel history, credit check
C      gradients, context q, median-edge prediction, pixel difference,
       statistics RAM read of word q / 2 and its seen bit, context compares
       against pixels n - 1 to n - 3
R      RAM data, half selected by q mod 2, initial values where the seen bit
       is clear, bypass of pixels n - 2 and n - 3
U      bypass of pixel n - 1 at the stage input, corrected prediction, error
       and its modulo reduction, update of A, B, C, N with halving
K, P   Golomb parameter from the A and N before the update, mapped error,
       code word of up to ``LIMIT`` bits
B      bit packer into 128-bit chunks, four chunk entries
=====  ====================================================================

The lane requests a word only when its buffer has room for it. A word
requested in the cycle in which F finishes a word arrives about eight
cycles later (grant after three cycles, word four cycles after that). Three buffered words leave two
words, or 16 pixels, to cover that wait and any bank contention, and the
next tile's first word is requested two words before the current tile ends.

Statistics loop
~~~~~~~~~~~~~~~

Stage U is the only one-cycle loop in the lane. The next pixel's statistics
are selected at U's input, from U's own result when the two pixels have the
same context, so the loop ends in one 2:1 select. The context compares are
made in C and registered, and U also prepares the next pixel's error for
C - 1, C and C + 1, so the loop holds only compares, three-operand sums and
the final selects.

The statistics RAM is written from U's output register. The read address of
pixel n is taken at the end of its C cycle, and the write of pixel n - 3 is
made at that same edge, so the RAM data of pixel n can miss the updates of
pixels n - 1 to n - 3. The bypasses cover every update still in flight:

=========  =============================================  =====
Pixel      Where its update is taken from                 Stage
=========  =============================================  =====
n - 1      U result, selected at U's input (the loop)     U
n - 2      U output register                              R
n - 3      register that keeps the last written update    R
=========  =============================================  =====

The nearest matching pixel wins. If you add or remove a register between C
and the RAM write, the distances above change and the bypass list must be
recounted. The patterns run uses contexts that repeat at distances 1 to 5.

When pixel n - 3 wrote the other context of the word that pixel n reads,
the read and the write meet at one edge. The write mask then covers only
n - 3's half, so pixel n depends on the RAM returning the unwritten half of
the word as it was. The RAM model returns the old word there, but the
macro's typical view does not state what it does (see `Memories`_). On the
first write of a word in a tile, the write covers both halves, and pixel n
takes the initial values from its seen bit instead of the RAM data.

Tiles back to back
~~~~~~~~~~~~~~~~~~

Two contexts share a 64-bit word, so a context has 32 bits (A 12, B 6, C 8,
N 6, from the bounds in *Erinite-MRC interface*, section *Coding*). Every
tile starts from fresh statistics without a clearing pass through the RAM.
The lane keeps one seen bit per RAM word, 128 in all. The first write to a
word in a tile writes both halves, the pixel's update in its own half and
the initial values in the other, and sets the word's seen bit. A later
write in the same tile finds the bit set and writes its own half alone. A
read that finds the bit clear takes the initial values for either context.
The seen bit is looked up in C beside the RAM read, so both miss the same
writes.

A lane takes its next tile as soon as its request for word 31 of the
current one is granted, so pixels of two tiles are in the pipeline together.
Every pixel carries its tile's parity bit. The seen bits are cleared in the
cycle in which stage C first holds the new tile's parity. Every pixel of the
older tile has read its bit by then, and the first pixel of the new tile
reads 0. The older tile's last writes arrive after the clear, and the parity
compare keeps them from setting seen bits. Each bypass compare includes the
parity as well, so the statistics of one tile cannot reach the next.

Chunk credit
~~~~~~~~~~~~

Stages C to B do not stall, so the loop sees no stall. F issues a pixel only
while the chunk entries can take every chunk still to come, which the packer
counts as the sum of

* the entries in use,
* a chunk that enters an entry in this cycle,
* one entry while a tile's last pixel is between F and its last chunk,
  because the tile end flushes a partial chunk that takes a whole entry,
* the chunks that the pixels not yet packed can complete, one while fewer
  than 32 bits wait in the chunk being filled and two from 32 bits on.

F issues when that sum is at most four. At most seven pixels are not yet
packed, and at the largest ``LIMIT`` of 32 bits they add 224 bits, which
completes one chunk, or two once the chunk being filled holds 32 bits. A
chunk of a new tile stays in its entry until that tile's header has been
taken.

Three entries keep F at full rate in the steady state while one chunk waits
for the merger. The flush reserve takes a fourth, so the lane has four
chunk entries and keeps its rate across tile boundaries. The noise run
checks the rate at about 8 code bits per pixel.

Throughput
----------

Each lane codes one pixel per cycle, so the block codes LANES x 1.41
Gpixel/s while every lane is busy. The input
peaks at 8 pixels per clk_in cycle, or 8 Gpixel/s.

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
LANES is therefore not set below 7. The workload run of the testbench
measures 9.87 Gpixel/s at seven lanes, and the noise run the same.

The east port moves one beat per core cycle, about 2,888 in a round of
2,048 input beats. A round's 61 tiles therefore fit only while they average
at most 46 chunks and a header, about 23 bits a pixel. Codes may reach 32
bits a pixel, and a stream of such tiles at peak input drops tiles as their
slots fill, whatever the lane count.

Merger and east port
--------------------

A dispatched tile leaves a pending header in its lane. The merger registers
its pick. It sends pending headers first and then chunks, each round-robin
over the lanes, and does not send a lane's chunk before that tile's header.
The picked beat stays in its lane until the output buffer takes it. The merger reports a slot
release one cycle after a tile's last chunk enters the output buffer, and
the tracker registers the release once more because it lies at the far end
of the block. ``code_ready`` drives only the final select of the two-entry
skid buffer's registers, which keeps its input path short.

Memories
--------

All 39 RAMs are ``fakeregfile_128x64`` (one read and one write port, 128
words of 64 bits, a write mask per bit), instantiated through one wrapper,
``ram_1r1w_128x64``, with both port clocks on clk_core. The macro is 8.36 x
33.6 um (281 um2 in its LEF) with all signal pins on its left edge on M4.

The macro has only a typical timing view. Every figure that rests on it is
an estimate, and timing takes a 10% derate on it. Its inputs need 50 ps
setup and 50 ps hold (estimate). The kit's Verilog model has other ports, so
the project keeps a behavioural model with the LEF's pins. It returns the
old word for a read and write of one address at one edge. The statistics
RAMs rely on that for the half of the word that is not written (see
`Statistics loop`_), which the macro's views do not confirm.

Hold into the RAMs is the largest hold job in the block, about five buffers
on each distinct input net at the fast corner (estimate). Each macro has 144
input pins, or 5,616 over the block, but far fewer distinct nets:

=================  ===============================================  ============
RAM                Distinct input nets                              Nets per RAM
=================  ===============================================  ============
Tile bank          8 data bits, 8 byte-lane masks, 16 address        32
                   and enable
Statistics RAM     64 data bits, 2 half-word masks, 16 address       82
                   and enable
=================  ===============================================  ============

The statistics RAM's two data halves differ on the first write of a word,
when one half carries the initial values, so all 64 data bits are distinct
nets. That comes to 32 x 32 + 7 x 82, about 1,600 nets, or about 8,000 hold
cells instead of 28,000. The clock tree stage of run route_01 added 2,676
hold buffers, most of them delay cells, and global routing in run route_02
added 3,982 more at a 5 ps margin, which is now 2 ps. Sign-off fits the
build machine up to about 110,000 synthesized cells, so hold repair should
prefer delay cells over chains of buffers. Keep the replicated data and
masks as single nets up to each macro to preserve this.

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
clocks only on these three ports and under these names. In shift, clk_core
clocks only its controller and takes 30 ps of setup uncertainty.

Clock controllers
~~~~~~~~~~~~~~~~~

Each fast clock has a controller (``clock_controller``). It holds one clock
gate for the fast clock and one for clk_scan, and an ``OR2x2`` cell merges
their outputs. Only one gate is open at a time and a closed gate holds its
output low, so the merge gives no glitch. In functional mode the controller
passes the fast clock, in shift it passes clk_scan, and in capture it passes
two pulses of the fast clock at the functional period and then holds the
clock low. The clk_scan gate is enabled by ``test_mode`` and ``scan_en``
straight from the pins, which are timed on clk_scan. The fast gate is
enabled from a flop that runs on the raw fast clock, after a two-flop
synchronizer has brought ``test_mode``, ``scan_en`` and
``test_capture_sel`` into that clock. Both fast clocks must therefore run in
all three modes. The enable flop resets to 1, so a domain's clock runs
while its reset is asserted.

The flop that drives the fast gate's enable is clocked level with the gate
and is placed next to it. A gate at the root has almost no
insertion delay, and an enable launched from a leaf would lose most of the
period. For the same reason, every functional clock gate takes its enable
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
capture. Reading the select only after the wait keeps a select that changes
together with ``scan_en`` from pulsing both domains, so the two controllers
cannot pulse in the same capture. The test controller's part is given in
*Erinite-MRC interface*, section *Test modes*.

Modes
~~~~~

=========  ===============  ============  =============================================
Mode       ``test_mode``    ``scan_en``   Clocks at the flops
=========  ===============  ============  =============================================
func       0                0             clk_in and clk_core
shift      1                1             clk_scan through both controllers
capture    1                0             two pulses of clk_in or of clk_core
=========  ===============  ============  =============================================

The shift constraints also hold the fast gates' enables at 0, since the
controllers clear them while the synchronized ``scan_en`` is high. Every
mode holds ``test_mode``, which is static through a test, and func and
capture hold ``scan_en`` at 0. Shift times ``scan_en`` as data on clk_scan
(see `Scan enable timing`_).

Scan enable timing
~~~~~~~~~~~~~~~~~~

In shift, ``scan_en`` is timed as data on clk_scan with the budget of a
test pin, an input delay of half the shift period (5 ns) and 0 for hold. It
reaches the SE pin of every scan flop, the test enable of every functional
clock gate, the enables of both clk_scan gates (through an AND with
``test_mode``), each controller's synchronizer and the 16 ``scan_out``
gates. The gate enables are timed by the clock gating checks of their ICG
cells. Two exceptions apply in shift:

* ``scan_out`` is the AND of ``scan_en`` and the chain's last flop, so a
  change of ``scan_en`` passes straight to the pin, whose two half-period
  budgets leave no time. The tester strobes ``scan_out`` before it drives
  its inputs in each period (*Erinite-MRC interface*, section *Test
  modes*), so the path takes a multicycle of 2 for setup, with hold kept
  at the strobe of the period in which ``scan_en`` is driven. On the
  layout of run signoff_06 it has +8,644.2 ps of setup slack at SS and
  +54.9 ps of hold slack at FF. The scan shift simulation strobes in that order and
  fails if ``scan_out`` is ever strobed less than one shift period after
  ``scan_en`` changed (``make scan-shift-test`` shows it failing).
* The synchronizer inputs keep the bound of a crossing (see `Crossings`_).

Once ``scan_en`` is timed, the functional paths are timed in shift as well,
on clk_scan at 10 ns. This includes the paths from the ``clk_in`` half of
the FIFO into the ``clk_core`` half, which go through different trees. They
meet setup and hold without an exception, with +9,226.6 ps of setup slack at
SS and +32.4 ps of hold slack at FF on the layout of run signoff_06. While ``scan_en`` is
low, the clk_scan gates are closed and no clk_scan edge reaches a flop, and
the controller simulation fails if one does (``make controller-sim-test``
shows that on a controller whose scan gate ignores ``scan_en``).

``make scan-en-timing`` measures the tree on the final layout at both
corners. In run signoff_06 it gave these figures:

=============================================  ==================  ==================
Figure                                         SS                  FF
=============================================  ==================  ==================
Scan-enable inputs timed                       29,957              29,957
Worst slack at a scan-enable input             +3,571.9 ps setup   +50.0 ps hold
Latest ``scan_en`` arrival at an SE pin        1,015.3 ps from     533.8 ps from
                                               the pin             the pin
Worst slew on the ``scan_en`` tree (320 ps)    196.2 ps            180.6 ps
clk_scan gate enables, clk_in controller       +3,793.6 / +642.4   +4,218.1 / +339.1
(setup / hold, ps)
clk_scan gate enables, clk_core controller     +3,713.0 / +741.1   +4,177.0 / +398.0
(setup / hold, ps)
Margin of the 16-cycle wait, clk_core          10,676.5 ps         10,996.7 ps
Margin of the 16-cycle wait, clk_in            15,365.3 ps         15,685.1 ps
=============================================  ==================  ==================

The tree has 2,232 buffers and inverters. The margin of the wait is 16
cycles of the controller's clock, plus the earliest delay from the pin to
its synchronizer, less the latest delay from the pin to any scan-enable
input of the block. It is taken over the whole block for both controllers,
which is conservative. A falling ``scan_en`` therefore reaches every scan
flop about 10.7 ns before the first capture pulse can start.

Crossings
~~~~~~~~~

These paths cross between clock domains or start at an asynchronous pin:

* the FIFO's Gray write pointer into clk_core, through a two-flop
  synchronizer,
* the FIFO's data words, read in clk_core at least two core cycles after
  the write pointer that announces them has moved,
* both reset pins into the reset synchronizers of both domains,
* ``test_capture_sel`` into the synchronizer of each controller,
* ``scan_en`` into the synchronizer of each controller, in shift,
* ``scan_in`` into the first flop of each chain, outside shift.

No path runs from clk_core back to clk_in, because the FIFO has no read
pointer there (see `Resets`_). Each crossing keeps a bound in every mode in
which it exists, a maximum delay of one clk_core period (0.709 ns) that
ignores clock latency, with hold cut. A full false path or clock group would
remove the bound, which sign-off requires. The bound keeps the bits of a
Gray pointer within one period of each other, and the data words settled
before their pointer is seen. In capture the written reason adds that the
controllers do not pulse in the same capture. The bound of ``scan_en`` is
the exception. It counts from the clk_scan edge, as the pin's input delay
does, and is one shift period (10 ns), the time by which every scan flop
sees ``scan_en`` too. A later synchronized ``scan_en`` only starts the
16-cycle wait later, so the controllers need no tighter bound.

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

The FIFO pointers are cleared only while both domains are in reset. While
either domain alone is in reset, the write side stops writing and the read
side sets its pointer to the synchronized write pointer, which empties the
FIFO. The pointers and the FIFO words are not cleared by a reset of one
domain, so the resets reach them only through flops of their own clock, and
every one of them sees a reset on the same edge. The write side writes on
its capture flop, which either reset clears, and clears its pointers from
registered copies of both resets. The read side delivers no beat from the
first core edge of a reset, since the resets clear its beat flag, and its
pointer follows the write pointer from the next edge, through a registered
copy of both resets. A beat captured at the last ``clk_in`` edge before a
reset asserts is therefore still written, and the read side, which is then
in reset, discards it. The Gray pointer moves by one step at a time, or to 0
while both domains are in reset and the read side follows it, and the core
sees no false count. Everywhere else an asynchronously asserted reset reaches
only flops that it clears (``make check-reset-reach``). What each reset does
to the tiles is given in *Erinite-MRC interface*, section *Resets*.

Clock trees
-----------

Every tree must have at most 60 ps of skew within its domain, RAM clock pins
included, and at most 380 ps of insertion delay from the clock pin,
controller included, in all three modes at the slow corner with the 5% late
derate. The raw budget is therefore 380 / 1.05, or 362 ps.

A first estimate with ordinary cells gave 380 to 420 ps for clk_core (trunk
45, controller 80 to 100, four buffer levels with their arms 255 to 275) and
about 400 ps for the clk_in domain in shift, where clk_scan crosses 216 um
from the south pin to the west controller. The controllers and clock buffers
are therefore LVT or SLVT cells, and clock nets are routed on M4 to M7. The
plan's budget per domain and mode, with a buffer level and its arm at 45 ps,
is below. The tree behind each controller is the same in all modes, so only
the trunk changes.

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

All figures are in ps at the slow corner. The plan kept a move of clk_scan to
about x = 75 um, between the two controllers, in case the clk_in domain
missed in shift. The measured figures below leave room, so clk_scan stays
beside clk_core.

The clock tree stage moves the clk_core controller to the die centre and
the clk_in controller into the west strip at the height of its pin. It
builds the trees from the clock pins with SLVT buffers and two LVT sizes,
which balances the branches behind the 183 functional clock gates against
the rest of each domain. The RAM clock pins stay on the tree as sinks, and
the leaf buffers that drive them are made ``BUFx16f`` to keep their slew
near that of the flops. Each controller's enable flops are then clocked
level with its fast gate, so an enable is launched when its gate samples it
and has the whole period. Trunk nets take double spacing on M6 and M7, and
leaf nets keep the default rule.

The tree builder hangs two or three levels of buffers under each functional
clock gate, even for the 32 flops of a configuration origin or the 68 of a
tracker slot record, and balances them on estimated wires. Once routed,
those branches came out late. In run route_20 the flops behind the gates were
clocked at 224 ps in the median and up to 242 ps, against 197 ps and 219 ps
for the flops on ungated leaves, and they set the 57.4 ps of clk_core skew.
The clock tree stage therefore takes out the level under the first buffer of
each gate where that buffer (made ``BUFx16f``) then drives at most 40 pins.
On the layout of release 1.0 that served the 61 configuration origins and
the 92 tracker gates with three levels, and saved one buffer delay of about
20 ps on each. The 30 tracker gates with two levels kept them, because their
68 flops on one buffer gave 174 ps of clock slew at TT (run signoff_04).
Since shift times ``scan_en``, the builder makes another tree, and the level
comes out under 168 gates, with 15 kept (run signoff_06). The clock slew at
TT is then 56.1 ps, at a configuration origin flop, against 52.2 ps on the
layout of release 1.0. The lanes, whose worst setup path starts at the statistics
RAM, have no functional gate and are not touched.

Run route_01 gave these insertion delays on placement estimates at the slow
corner with the late derate. The skew limit was checked on a sample of
about 200 flops per domain.

=======================================  =============
Sinks                                    Insertion
=======================================  =============
clk_core flops                           327 to 363 ps
clk_core RAM clock pins                  316 to 356 ps
clk_core, whole domain (spread)          47 ps
clk_core in shift                        336 ps
clk_in in shift                          322 ps
=======================================  =============

On the final layout (run signoff_06), extracted at SS with the late derate,
clk_core reaches its flops in 193.7 to 244.0 ps and the RAM clock pins in
190.6 to 223.9 ps, so its skew is 53.4 ps and its insertion 244.0 ps in func
and capture, and 53.4 ps and 241.6 ps through clk_scan in shift. clk_in has
2.6 ps of skew and 139.2 ps of insertion.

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

The plan estimated 97,200 cells and 29,700 flops at 12 lanes, about 5,670
cells and 1,430 flops for each lane with its share of the crossbar, and
expected the first synthesis to choose 10 lanes to come nearest 85,000
cells. The first synthesis at 12 lanes gave 182,865 cells (run synth_01).
The lanes came to 9,007 cells each instead of about 4,300, and the tracker
with its per-slot records to 30,722 cells. Even seven lanes of that size would have
given about 130,000 cells, above the 110,000 at which sign-off fits the
build machine. LANES was therefore set to 7, the smallest value that keeps
slack per tile, and the lane, the tracker and the configuration were
reduced. The largest changes were one seen bit per statistics word, a chunk
queue kept in a ring, three fetched words instead of four, and a clock gate
per tracker record and per origin in place of a hold multiplexer.

The flat synthesis of the RTL at commit c75cbf0, with LANES = 7, gives
94,971 cells (39 of them RAMs) and 29,993 registers, in 26,362 um2, and
meets clk_core by its layout estimate. The RAMs take 10,732 um2 of that in
their Liberty view, which leaves 15,630 um2 of standard cells. A second
synthesis keeps the hierarchy only to count cells per unit, and its total
comes out a few percent above the flat netlist's. The table compares that
count with the first synthesis.

=================================  ====================  ====================
Unit                               Run synth_01,         Commit c75cbf0,
                                   12 lanes              7 lanes
=================================  ====================  ====================
Lanes                              108,084 (9,007 each)  51,422 (7,346 each)
Tile tracker                       30,722                16,704
Read crossbar                      17,760                11,004
Address generator                  6,245                 5,239
Dispatcher                         4,283                 4,515
Configuration registers            6,144                 2,508
Ingress write and read             2,469                 2,483
Top and reset synchronizers        2,541                 1,868
Merger                             2,364                 1,723
Scatter                            1,261                 1,266
Tile bank wrappers                 about 900             177
Clock controllers                  88                    85
Total                              182,865               98,994
=================================  ====================  ====================

The area follows from the netlist in these steps, which the floorplan stage
repeats on the netlist that it reads, with the cell sizes of the LEF:

1. Take the standard cell area of the synthesized netlist.
2. Add the growth of the scan swap, about 0.073 um2 per flop.
3. Allow 4% for taps and repair buffers.
4. Add the RAMs, 39 x 281 = 10,955 um2.
5. Divide by the target utilization of 62% to get the core area.
6. Solve for a 2:1 die with a 2.16 um margin on every side, and round the
   core height up to whole groups of eight rows (2.16 um), which puts both
   RAM rows on the M4 tracks.

At RTL freeze (run freeze_01) the netlist held 15,635 um2 of standard cells
and the scan swap added 2,185 um2, so these steps give a core area of
((15,635 + 2,185) x 1.04 + 10,955) / 0.62 = 47,560 um2 and a core height of
153.13 um, rounded to 572 rows or 154.44 um. The die is therefore 317.52 x
158.76 um (50,410 um2), with a core of 313.20 x 154.44 um. Utilization here
means placed standard cells (scan, taps and repair included, fill excluded)
plus RAMs, over the core.

From RTL freeze on, the outline is an input. The layout settings hold the
die as constants (``die_width_frozen``, ``die_height_frozen``), and the
floorplan stage still works through the steps above on the netlist that it
reads. It stops with an error when the netlist would fill the frozen core to
more than 1.5 points away from 62%, the band of the floorplan check
(``utilization_band``). For the frozen netlist the steps give 61.0%.

The layout had 119,038 cells after the clock trees (run route_01) and
123,161 cells in 20,818 um2 without fill after the final stage (run
route_04).

Floorplan
---------

The floorplan follows the data flow from west to east. The scripts place the
RAMs, the pins, the port registers and the two clock controllers, and the
placer puts the logic between them. The regions below are those of the final
layout (run route_27), which ``doc/floorplan.png`` draws by unit.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Contents
   * - West strip, 25 um wide, full height
     - pixel pins and their capture registers, clk_in controller, and the
       west ends of the configuration registers, address generator and
       tracker
   * - South RAM row, flush with the core edge
     - tile banks 0 to 15 from x = 25 um, then the statistics RAMs of lanes
       0 to 3
   * - North RAM row, flush with the core edge
     - tile banks 16 to 31 from x = 25 um, then the statistics RAMs of lanes
       4 to 6
   * - Central band, about 88 um tall, west half
     - FIFO and address generator at the south-west, configuration
       registers, and the tracker and dispatcher up to about x = 160 um
   * - Central band, middle
     - read crossbar, about x = 140 to 185 um
   * - Along the inner edges of both RAM rows
     - scatter, which writes the banks
   * - Central band, east half, and the east end of the rows from about
       x = 276 um
     - lanes, and the merger with its launch registers at the east edge
   * - East edge
     - code stream pins
   * - South edge
     - clk_core and the test pins

Each RAM row is packed from the west strip in pair slots of 25.11 um, which
is two macros of 8.36 um, an 8.28 um pin channel between them and two
sites. The west RAM of each pair is flipped, so both pin edges face the
channel. The 32 banks and 7 statistics RAMs take ten slots per row, up to
x = 276.08 um. Lane 6's RAM has no partner and stands in the east position
of the last north slot. Both rows stand on multiples of 0.048 um, which puts
the M4 pins on the M4 tracks.

A pin channel is narrower than the 14 um that a tapped row needs, so it
carries wires only and has a hard placement blockage that reaches 1.08 um
past the RAMs into the core. The rows are split around each blockage before
the taps go in, and taps stand every 25 um. The scatter and the crossbar
each reach across about 200 um of banks, so each is registered at both
ends.

The west edge carries 83 pins and the east edge 146, all on M4, whose
horizontal tracks lie at y = 0.012 + 0.048 k um. A pin stands on every sixth
track, 0.288 um apart. That is the smallest multiple of the track pitch above
the 0.27 um row height, so each pin faces a cell row of its own, and the
register behind it sits level with it. The pixel bus has 75 capture
registers (valid, ten used header bits and 64 data bits) of 1.35 x 0.27 um,
which fill 20.3 um of rows in one column, and its 83 pins span
82 x 0.288 = 23.6 um. The code stream has 145 launch registers, which fill
39.2 um of rows, and its 146 pins span 41.8 um. Both groups are centred on
the die's middle at y = 79.38 um.

The placement stage finds each port register from its pin (at D for an
input, or behind the inverter after QN for an output), places it in the row
level with the pin, 0.54 um in from the core edge, and fixes it there. Of the
219 found, 74 are on the pixel bus (``pix_valid`` and the unused header bits
reach no register directly) and 145 on the code stream. Every port path then
runs straight from its pin, and all have about the same length.

Each bus is placed in index order from south to north. ``clk_in`` stands at
the middle of the pixel bus with ``rst_in_n`` and ``pix_valid`` on either
side, so the forwarded clock runs beside its data bits on both sides of the
edge and the ``clk_in`` tree reaches both ends of the bus equally. The
handshake of the code stream is at the middle of the east group.

=====  =====================================================================
Edge   Order from south to north
=====  =====================================================================
West   ``pix_data[0:31]``, ``pix_header[0:7]``, ``pix_valid``, ``clk_in``,
       ``rst_in_n``, ``pix_header[8:15]``, ``pix_data[32:63]``
East   ``code_data[0:63]``, ``code_tag[0:6]``, ``code_valid``,
       ``code_ready``, ``code_header``, ``code_last``, ``code_bits[0:6]``,
       ``code_data[64:127]``
=====  =====================================================================

The south pins lie on M5. ``clk_core`` is at the middle of the south edge,
with ``rst_core_n`` 3 um west of it and ``clk_scan``, ``test_mode``,
``scan_en`` and ``test_capture_sel`` at steps of 3 um east. The south edge
is divided into 16 equal strips, one per scan chain, and each chain's
``scan_in`` and ``scan_out`` pins lie in its strip.

The floorplan stage places every pin at its track with ``place_pin``, and
``doc/pin_order.txt`` lists the result (name, edge, layer, offset along the
edge and order index). The file is written from the final DEF by
``scripts/write_pin_order.py``, and the floorplan check holds the placed
DEF to it, so a pin that moves fails CI.

The placer pads each functional clock gate by six sites on each side, and
each of the 10,248 flops behind those gates by one site. The tracker's slot
records and the configuration origins otherwise packed their part of the
die to about 80% against the placement density of 68%, and global routing
found gcell edges over capacity there, where most of the gates' clock nets
run.

Signals are routed on M2 to M7 and clocks on M4 to M7.

Spare cells
~~~~~~~~~~~

The layout carries spare cells, so that a later fix can be made by a
metal-only ECO on the same base layers. The spares stage runs after
placement and lays clusters on a square grid over the core. A grid point
keeps its cluster when the cluster's box (6.48 um wide and three rows high,
centred on the point) lies on rows over its whole width and clear of every
RAM halo and placement blockage.

The mix is sized from the change of release 1.1, which took 25 gates into
four register bits, plus one isolation buffer on each of the 20 existing
nets that the new cones read. The kit has no two-input multiplexer, so
AO22x1 with an inverter on the select stands in for one. Written in the
spare types, the change needs the cells below, and four clusters hold them
with a new flop for each of the four bits.

========================  ====================================  ==========  ==========
Spare type                Release 1.1 cells it replaces          Needed      4 clusters
========================  ====================================  ==========  ==========
INVx1                     8 INV, 4 AO221, 2 AND2, AND3, OR2     16          16
BUFx2                     2 BUF, 20 isolation buffers           22          24
BUFx4f                    2 BUFx24                              2           4
NAND2x1                   4 AO221, 2 AND2, AND3, 2 AND4         11          12
NOR2x1                    2 NOR2, AND3, 2 AND4, OR2             6           8
AOI21x1, OAI21x1          AOI21                                 1           4 each
AOI22x1, OAI22x1          4 AO221                               4           4 each
XNOR2x1, AO22x1           none (comparators and multiplexers)   0           4 each
SDFHx1                    new register bits                     4           4
========================  ====================================  ==========  ==========

An AO221 is taken as an AOI22 into a NAND2 with the fifth input inverted,
an AND as a NAND with an inverter (or two NANDs into a NOR for AND4), and an
OR as a NOR with an inverter. A cluster therefore holds 4 INVx1, 6 BUFx2,
1 BUFx4f, 3 NAND2x1, 2 NOR2x1, one each of AOI21x1, OAI21x1, AOI22x1,
OAI22x1, XNOR2x1 and AO22x1, and one SDFHx1, which is the design's own flop
type. One TIEHIx1 and two TIELOx1 tie every input, at most 16 pins each.
All are of the regular threshold flavour. A cluster covers 2.49 um2.

The pitch sets both the area and the reach. The four clusters at the
corners of a grid square are within p x 1.41 of any point in it, so a
change of release 1.1's size at any place draws on spares within 21.2 um
at a pitch p of 15 um, which adds a few picoseconds of wire at most. The
grid has 20 by 10 points, and 132 keep a cluster (the rest fall on RAMs,
halos or pin channels). At placement the spares cover 329 um2, 1.76% of
the 18,710 um2 of standard cells placed without them, and the core
utilization rises from 61.6% to 62.2% (RAMs and taps included, runs
route_32 to route_37). On the final layout they are 1.66% of the standard
cells, spares included (run signoff_07). The outline stays frozen.

Inside the grid, a point of the standard-cell area lies within p / 1.41
(10.6 um) of a grid point. The grid is centred on the core, so its outer
points stand 6.6 um further in from the west and east core edges and
2.2 um from the south and north, and a core corner is
((p / 2 + 6.6)^2 + (p / 2 + 2.2)^2)^0.5 = 17.1 um from the nearest point.
Where a point lost its cluster to a RAM halo or a pin channel, the
standard-cell area beside it is at most p x 1.12 (16.8 um) from the next
point along the grid. Legalization moves a cluster's centre by up to 3 um,
so no point of the standard-cell area may be farther than 20 um from a full
cluster.

The spare gates are dont_touch, and so are their tie nets, so that repair
leaves them alone. Their outputs are left open. The spare flops are left
free, because the tree builder stops at a dont_touch sink, and their clock
pins are put on the domain root before the trees are built, so each is a
sink of its domain's tree. Flops of clusters inside the ingress region (the
bounding box of the clk_in registers) are on clk_in, all others on
clk_core. In the release 1.4 layout the region reaches x = 101.7 um, where
the synchronizer of ``rst_core_n`` into clk_in stands, and holds 25
clusters. A metal-only ECO then never needs to touch a clock
net.

Release 1.3 change
~~~~~~~~~~~~~~~~~~

Release 1.3 holds a ``SCAN_PITCH`` write in a pending register until the
next frame-start beat (*Erinite-MRC interface*, section *Scan pitch*). It is
made as a metal-only ECO with the spares of release 1.2. The equivalence
diagnosis of the changed RTL's synthesized netlist against the frozen one
gives the registers whose next state changes: the eight bits of the pitch
in force. The pending
pitch is eight new register bits, which the spare flops of eight clusters
give. Those are on the clk_core tree already, as the registers are.

With b the bit, p the pending bit, s the bit in force, d the data bit of the
beat, we and he the existing write and hold enables of ``SCAN_PITCH`` (both
already 0 in reset), and fs the frame-start beat (valid, header bit 14 set,
header bit 15 clear), the new next states are

* p' = (we & d) | (he & p), which is one AO22x1, with p taken from the spare
  flop's QN through an INVx1, and
* s' = (f & p) | (g & s) with f = fs & ~reset and g = ~fs & ~reset, which
  is one OAI22x1 on the inverted inputs: ~f, QN of the pending flop, ~g and
  QN of the register in force.

The spare flop has only QN and no enable or reset, so the hold and the
reset of the pending bit come from the AO22x1 and the enables, and the
pending flop keeps the RTL's polarity (D is p'). The decode of fs is shared
by all eight bits. The header flops give the inverse of valid, bit 14 and
bit 15 on QN, and a net of the core reset's buffer tree gives the released
reset r = ~reset, so that

* v14 = NOR2(~valid, ~bit14),
* ~fs = NAND2(v14, ~bit15), fs = INV(~fs),
* ~g = NAND2(~fs, r) and ~f = NAND2(fs, r).

The change therefore takes the spares below. The mix of release 1.2 gives
each of SDFHx1, AO22x1 and OAI22x1 once per cluster, so the eight bits need
eight clusters, and the decode fits in one of them beside its bit.

==========  =============================  =========  ====================
Spare type  Use                            Needed     In the 8 clusters
==========  =============================  =========  ====================
SDFHx1      pending bits                   8          8
AO22x1      pending next state             8          8
OAI22x1     next state of the bit in force 8          8
INVx1       pending bit true, fs           9          32
NAND2x1     ~fs, ~g, ~f                    3          24
NOR2x1      v14                            1          16
BUFx4f      ~f, ~g, we and he to the bits  4          8
==========  =============================  =========  ====================

Four nets reach all eight bits: ~f and ~g from the decode's NAND2x1, and we
and he, whose existing drivers also still carry the eight old next-state
gates. Each of them drives the eight bits through a spare BUFx4f, so that no
NAND2x1 drives eight inputs spread over 30 um and the hold enable's AOI21
keeps its load. The plan first left them unbuffered, and the first ECO
layouts (runs eco_13_03 and eco_13_04) gave 0.37 ns of slew at SS on the
OAI22x1 inputs, against 0.32 ns, and 25.6 fF on the AOI21, against 23.0 fF.

The ECO stage chooses the clusters by a fixed rule. A bit's target is the
midpoint of its register in force and the driver of its data bit. Of the
clusters whose flop is on clk_core and whose SDFHx1, AO22x1, OAI22x1 and
first INVx1 are free, the pair of bit and cluster nearest each other is
taken first, then the next, until every bit has one. The decode then takes
the cluster nearest the midpoint of the header flops and the bit clusters
that has its NOR2x1, three NAND2x1 and last INVx1 free, and the reset net
of the tree whose driver is nearest to it. Each of the four wide nets takes
the free BUFx4f nearest the centroid of its eight loads. On the layout of
release 1.2 the rule gives:

=====  ==========  ============  =====  ==========  ============
Bit    Cluster     From target   Bit    Cluster     From target
=====  ==========  ============  =====  ==========  ============
0      spare_c068  36.0 um       4      spare_c089  33.7 um
1      spare_c087  15.4 um       5      spare_c109  25.2 um
2      spare_c067  31.0 um       6      spare_c107  1.4 um
3      spare_c108  4.3 um        7      spare_c088  17.9 um
=====  ==========  ============  =====  ==========  ============

The decode takes spare_c087 as well, 8.0 um from its target, and the reset
from a buffer 8.7 um from it. The buffers of ~f, ~g, we and he are those of
spare_c088, spare_c087, spare_c108 and spare_c068, 3.0 to 16.6 um from the
centroids of their loads. Register 3 in force stands 40 um east of the
others, so its bit's target lies between it and its data flop.

The change connects 41 spare cells in eight clusters and adds none. It
creates 41 nets on spare outputs, adds a spare input to 22 existing nets
(three header flop outputs, the reset net, both enables, eight data bits and
the eight registers in force), and takes the eight registers in force off
their old next-state nets, whose AO32 and AO22 gates are left in place
without loads. At most 24 tie nets, the three of each cluster, lose a pin.
Those 95 nets at most have their wires removed and are routed again. Every
other net, the fill and the clock nets stay as they are.

The new paths are short against the 709 ps clock. The plan put the longest
at about 200 ps at SS, from a header flop through five spare gates and up
to about 90 um of wire into a register in force. On the layout the longest
runs from the core reset synchronizer through the reset buffers, the write
enable and a spare BUFx4f into a pending flop, 535 ps from the
synchronizer's clock pin. Hold is the
risk, since a pending flop's QN reaches its register in force through one
OAI22x1 and the two flops sit on different leaves of the tree. A new path
that misses the release 1.2 margins is mended with other spares (a nearer
cluster, or spare BUFx2 threaded into the path as delay), never with a new
cell. With the four buffers (run eco_13_05) the flow's timer gives the new
paths +93 ps of setup at SS and +34 ps of hold at FF, with no slew or
capacitance over its limit.

The eight pending flops are functional registers off the scan chains. The
chains keep their 29,957 flops, and release 1.2 already left 36 flops of
the synchronizers, reset synchronizers and clock controllers unscanned, so
scan reaches 29,957 of the 30,001 functional flops of release 1.3 (99.85%)
against 29,957 of 29,993 in release 1.2 (99.88%). The change loses 8 flops,
0.027% of them. In a capture whose last beat is a frame start, the pitch in
force takes the unscanned pending value. Run scan_pitch of the testbench
covers the rule.

Power grid
----------

The grid uses the M1 and M2 rails and straps on M8 and M9 only, and it is
fed from the block's M9 pins.

=======  ===========  ============  =======================================
Layer    Width        Pitch         Use
=======  ===========  ============  =======================================
M1, M2   0.018 um     row height    rails on the cell rows
M8       0.08 um      21.6 um       thin straps, VDD and VSS 10.53 um apart
M9       1.0 um       7.2 um        straps, VDD and VSS in turn, extended
                                    to the boundary as the block's pins
=======  ===========  ============  =======================================

Via stacks from M2 to M9 are at most two cuts wide, which leaves most of
the M3 to M7 tracks free. The RAMs' M4 supply pins run under the M9 straps
and take stacks straight up. The M9 pitch lets every RAM be crossed by at
least one strap of each net.

Static IR drop must stay within 3% of the supply on each rail, with each RAM
taken at 2 mW. That figure is an assumption, since the RAM has no power
view beyond the typical one. In a hierarchy the drops of the levels add, so
the limit is divided between them. The 3% is this block's share, from its
M9 pins to the cell rails. The drop of the chip grid down to those pins must
fit in the share that the chip keeps for itself. On the final layout the
static drop is 1.83% on VDD and 1.84% on VSS and the power on the workload
439.7 mW at TT (run signoff_06, both estimates).

Test
----

The block has 16 scan chains, each inside one domain and balanced within
it. The flops are swapped for their scan twins after the power grid, and the
chains are stitched by location after the first global placement. Each
domain is cut into west-to-east strips of equal flop count, one chain per
strip. Inside a strip the chain climbs and descends columns 3 um wide in
turn, so it starts at the south edge next to its pins. No chain ends on the
first stage of a synchronizer. The flops of the clock controllers run on the
raw clock ahead of their gates, and the reset synchronizers have
asynchronous resets, so neither is scanned. The spare flops stay off the chains
too, with SI and SE tied low. A spare on a chain would add a bit that
carries nothing to every pattern, and stitching clusters 15 um apart into
the chains would add hops and hold cells. Kept off, the chains and their
patterns stay the same whether or not an ECO later uses a spare. A register
bit that an ECO takes from a spare flop is not scanned, and the ECO must
state that loss of coverage.

Once the clock trees are built, the chains are stitched again by clock leaf,
since a hop from one leaf of the tree to another needs hold margin for the
derate on the branches that the two leaves do not share, and one inside a
leaf does not. The flops of each domain are gathered leaf by leaf and dealt
back to its chains in runs of their old lengths, so each chain keeps its
length and its strip, and at most one leaf is split where two chains meet.
Each chain takes the flops of one leaf in a row, nearest first, and then
goes on to the nearest flop of another leaf, a leaf whose shift clock comes
more than 3 ps later at the fast corner counting 2 um further away for each
picosecond. The chains of run route_20 cross between leaves 2,552 times,
against 18,040 before, and carry 3,887 hold cells, against 11,272 (runs
route_15 and route_20).

The layout of run route_20 has these chains:

=========  ========  ==========================
Chain      Domain    Flops
=========  ========  ==========================
0          clk_in    675
1 to 15    clk_core  1,952 or 1,953 each
=========  ========  ==========================

The kit's scan flop has only QN, so each flop inverts the shifted data.
``scan_out`` is an AND of the chain's last flop and ``scan_en``, so it is
constant in func and capture.

Three simulations cover test and reset:

* the scan shift simulation flushes a pattern through every chain of the
  stitched netlist and reports each chain's length and sense,
* the controller simulation (``make controller-sim``) shows the
  free-running clock in func, clk_scan in shift, two pulses at the
  functional period per capture and no glitch at any switch, for each
  controller,
* the four-state simulation shows that no control output is unknown after
  reset, in func, shift and capture and with a stream.

Verification
------------

The reference model in ``model/`` implements *Erinite-MRC interface*. The
self-checking testbench drives the pins, follows the stream with its own
model of tiles, slots and configuration, decodes every tile from its chunks
and compares the pixels with those sent and the header with the one
expected. Where the case lists them, it compares the beats bit for bit with
the reference model's. Every run checks the valid/ready hold, headers before
chunks, the beat formats, tag reuse, duplicate delivery, drop counts and the
reset windows. Each run also builds in Verilator, because sign-off runs the
testbench there. Coverage and mutants are judged by the sign-off run against
its thresholds.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it covers
   * - workload
     - full-rate pixel bus with image-like tiles, prints
       ``FIGURE coded_gpixel_per_s`` over a window in which all lanes are
       busy, requires a lane to take its next tile before the last chunk of
       the one before, and gives the activity for power
   * - noise
     - noise tiles of about 8 bits per pixel, which load the chunk credit
       and the flush reserve at full rate, prints
       ``FIGURE noise_coded_gpixel_per_s``
   * - patterns
     - flat tiles and periodic tiles whose contexts repeat at distances 1
       to 5, compared bit for bit with the model
   * - config_midstream
     - configuration beats while tiles are pending and being coded, a
       ``LIMIT`` of 8 among them, which is stored as 16, and a second frame
       that starts while the groups are in mid-tile; then, after a reset of
       both domains, the coder_limits case: three rounds with twelve
       ``CODER_LIMITS`` writes in mid-traffic, with fields below, inside and
       above their ranges, every tile compared bit for bit with the model
   * - scan_pitch
     - every case of the interface's *Scan pitch* table, a sustained
       61-beamlet run with a mid-frame write, and one-group frames at
       several pitches
   * - back_to_back
     - frame starts on the cycle after the previous frame's last beat at
       the full rate with ``code_ready`` at 1: three frames of one round
       (183 tiles), three of three rounds (549) and two of two rounds (244),
       each of which must be delivered whole with drop count 0, then frame
       starts that abandon partial tiles (215 tiles), whose groups must
       reuse the abandoned slots
   * - latency
     - one enabled beamlet, fails if a header comes later than 2 clk_in
       cycles plus 14 core cycles after the tile's last beat at the pins
   * - stall
     - ``code_ready`` low for several rounds, then random, then two rounds
       that must all be delivered, which shows that every slot is free
       again, with a round of saturated tiles with dropouts
   * - drop
     - one beamlet drops a tile while its group goes on, checking that
       exactly that tile is dropped and reported, and none is coded twice or
       from stale data; then the saturate case, in which one beamlet drops
       260 tiles in a row while ``code_ready`` is low and its next header
       must report 255
   * - reset_in, reset_core
     - each reset alone in mid-traffic, at FIFO write pointer 10 and 8
       (modulo 32), beats at R1 and R1 + 1 that must be ignored, then a
       ``CODER_LIMITS`` write at R1 + 2 with both fields below their ranges
       (LIMIT 12 and RESET 2 after ``rst_in_n``, LIMIT 5 and RESET 3 after
       ``rst_core_n``), a frame start and a round compared bit for bit with
       the model. The beat at R1 + 1 writes an origin, because a
       ``CODER_LIMITS`` beat there that was wrongly taken would be hidden by
       the write at R1 + 2. reset_core then fills every FIFO entry with a
       ``CODER_LIMITS`` write of 20 and 10, resets both domains and requires
       the next frame's tiles at 32 and 32, so that no entry from before the
       reset may reach the core.
   * - random_ready
     - the config_midstream stream with ``code_ready`` at 35%, every
       delivered tile compared bit for bit with the model

The units have their own testbenches:

=====================================  ========================================================
Testbench                              What it covers
=====================================  ========================================================
``tb/unit/lane_tb.sv``                 one lane against its own reference coder, with flat,
                                       periodic, noise and extreme tiles, tiles back to back
                                       whose contexts share a statistics word, headers taken
                                       up to 400 cycles late while chunks queue, a stalling
                                       merger and a reset in mid-tile (``make lane-bench``)
``tb/unit/lane_update_tb.sv``          the statistics update, error and count step against the
                                       coding steps over 2.1 million cases
``tb/unit/ingress_fifo_tb.sv``         the FIFO across each reset, that no beat is delivered
                                       twice, lost away from a reset, or delivered more than
                                       one core cycle after a reset that followed it, and that
                                       the Gray pointer moves one bit at a time
                                       (``make ingress-fifo-bench``)
``tb/unit/ingress_tiles_tb.sv``        tiles, records, drops and every dispatch pick against a
                                       model, an origin written on the beat before its
                                       group's tile start, and a mid-stream write of LIMIT 15
                                       and RESET 42, which checks the lower bound of ``LIMIT``
                                       and the upper bound of ``RESET``
``tb/unit/read_crossbar_tb.sv``        words, order, fixed latency, bank and lane hold-off and
                                       the wait bound
``tb/unit/merger_tb.sv``               tile order, stable east beats, releases and a full-rate
                                       east port
=====================================  ========================================================

The coder_limits case and the runs reset_in, reset_core, config_midstream
and random_ready depend on how ``CODER_LIMITS`` stores a field outside its
range.
On the RTL of release 1.0.x, which stored such a field as 32, these five
fail on a tile's ``LIMIT`` and ``RESET`` and the other seven pass (run
eco_01), so the bench tells the two rules apart.

Sign-off targets
----------------

Every target is met at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, and
hold also at the fast corner. Figures on placement estimates are not routed
results, and figures that rest on the RAM model are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Target
     - Result
     - Where it is measured
   * - Uncertainty: setup 30 ps on clk_in, 21 ps on clk_core, 300 ps on
       clk_scan, hold 8 ps
     - in the constraints of each mode
     - sign-off constraint and slack checks
   * - Setup and hold in every mode
     - setup +19.4 ps at SS, hold +12.1 ps at FF, extracted (run signoff_06)
     - sign-off slack checks on extracted parasitics
   * - Pixel bus valid 400 ps after clk_in at the pin, held 40 ps
     - met in every mode and corner (run signoff_06)
     - sign-off port budget and slack checks
   * - Code outputs 280 ps, ``code_ready`` 320 ps, against the mean
       clk_core arrival
     - met, ``code_ready`` setup +24.5 ps (flow's timer) at SS (run signoff_06)
     - sign-off port budget and slack checks
   * - Test pins 50% of the shift period
     - met in shift, ``scan_en`` included (run signoff_06)
     - sign-off port budget and slack checks
   * - Skew at most 60 ps per domain, insertion at most 380 ps, controller
       included, all modes
     - clk_core 53.4 ps and 244.0 ps, clk_in 2.6 ps and 139.2 ps, routed and
       extracted (run signoff_06)
     - the skew and insertion script, on every clock tree
   * - SLVT at most 32% of cells
     - 9.7% of the final netlist (run signoff_06)
     - the threshold-voltage count script
   * - 2:1 outline, long side west to east, 62% utilization at RTL freeze
     - 317.52 x 158.76 um, frozen; 63.1% after the ECO (run signoff_06)
     - the floorplan check in CI, and the sign-off placement areas
   * - Pixel bus west, code stream east, clk_core and test pins south
     - placed so by the floorplan stage, in the order of
       ``doc/pin_order.txt``
     - the floorplan check in CI
   * - Signal on M1 to M7, power on M8 and M9
     - routed with no router violation, top layers M7 and M9 (run
       signoff_06)
     - the floorplan check in CI, and the sign-off routing check
   * - Static IR drop at most 3% per rail, 2 mW per RAM
     - 1.83% on VDD and 1.84% on VSS (run signoff_06, an estimate)
     - sign-off IR check
   * - Header within 10 core cycles of the last pixel, without contention
     - 9 cycles from the FIFO pop (8 from the popped beat), 12 core cycles
       from the pins in the latency run
     - ``make latency-fifo``, and the latency run of the testbench
   * - Coded rate at least 8 Gpixel/s
     - 9.87 Gpixel/s in the workload run
     - the workload run of the testbench, sign-off goals
   * - At most about 110,000 synthesized cells
     - 95,111 (run signoff_06)
     - sign-off size check
