Erinite-MRC interface
=====================

Erinite-MRC takes the pixel stream of one 61-beamlet detector group on its
west edge, sorts each beamlet's pixels into 16x16 tiles and sends every full
tile east as a header beat followed by its code. This page gives what you see
at the ports, with every number that a testbench needs.

Ports
-----

========================  =====  ======  ===========  =========================================
Port                      Dir    Width   Clock        Use
========================  =====  ======  ===========  =========================================
``clk_in``                in     1       --           pixel bus clock, 1.0 GHz at most, west
``rst_in_n``              in     1       async        clk_in domain reset, active low
``pix_valid``             in     1       clk_in       a beat is present
``pix_header``            in     16      clk_in       beat header
``pix_data``              in     64      clk_in       eight pixels or a register value
``clk_core``              in     1       --           core clock, 1.41 GHz (0.709 ns), south
``rst_core_n``            in     1       async        clk_core domain reset, active low
``code_valid``            out    1       clk_core     east beat present
``code_ready``            in     1       clk_core     receiver takes the beat
``code_data``             out    128     clk_core     header fields or code bits
``code_tag``              out    7       clk_core     slot of the tile
``code_header``           out    1       clk_core     beat is a tile header
``code_last``             out    1       clk_core     last code chunk of the tile
``code_bits``             out    7       clk_core     valid bits of a last chunk (0 means 128)
``clk_scan``              in     1       --           scan clock, 100 MHz, south
``test_mode``             in     1       static       1 in shift and capture
``scan_en``               in     1       clk_scan     1 while shifting
``test_capture_sel``      in     1       static       capture domain: 0 clk_in, 1 clk_core
``scan_in``               in     16      clk_scan     chain inputs
``scan_out``              out    16      clk_scan     chain outputs, 0 unless ``scan_en`` is 1
========================  =====  ======  ===========  =========================================

In functional mode ``test_mode``, ``scan_en`` and ``test_capture_sel`` are
held at 0.

Pixel bus
---------

The bus carries one beat on every rising ``clk_in`` edge at which
``pix_valid`` is 1. There is no ready signal: the block takes every beat
that arrives outside reset. Beats need not be back to back.

=============  ==========================================================
Header bits    Pixel beat (bit 15 is 0)
=============  ==========================================================
15             0
14             frame start
13:3           reserved, send 0, ignored
2:0            beamlet group g
=============  ==========================================================

Byte i of ``pix_data`` (bits 8i+7 to 8i) is the next pixel of beamlet
b = 8g + i. Positions 61 to 63 carry no beamlet and are ignored.

A configuration beat has bit 15 set. Bits 7:0 give the register address and
``pix_data`` the value; bits 14:8 are ignored.

Pixel order and tiles
~~~~~~~~~~~~~~~~~~~~~

Every group keeps its own position counter, from 0 to 255. A pixel beat of
group g takes the group's current position and then advances it by one,
wrapping from 255 to 0. Position pos gives the in-tile row pos / 16 and
column pos mod 16, so each beamlet's tile arrives in raster order. The
usual stream interleaves the groups 0, 1, ..., 7, 0, 1, and so on, and a
round of 61 tiles then takes 2,048 beats.

A beat at position 0 starts a tile for all eight beamlets of its group. At
each tile start the group's ping/pong bit p toggles (a frame start in
mid-tile, below, is the one exception), and beamlet b fills slot
s = 2b + p. The bit belongs to the group, so it toggles whether or not a
beamlet's tile is taken.

A frame-start beat (bit 14 set) first sets every group's position to 0 and
its tile counter to the start of the frame, and frees every slot that is
still filling (a partial tile is abandoned). It is then handled as an
ordinary pixel beat, so it starts a tile for its own group, and the other
groups start theirs at their next beat. The ping/pong bit stays with the
group. A group whose last tile was complete toggles it at this start, as at
any tile start, and a group that was in mid-tile keeps it, so that its first
tile of the frame takes the slot of the tile that it abandoned. The first
tile of a frame therefore never goes to the slot of the group's last
complete tile. After a core reset every group starts with p = 0.

Whether a beamlet takes part is decided at its group's tile start, from the
``BEAMLET_ENABLE`` bit in force then. A disabled beamlet's pixels are
ignored and it never drops a tile. A beamlet that is enabled takes the tile
if slot 2b + p is free. Otherwise the whole tile is dropped: none of its
pixels is written or counted, and the beamlet's drop count goes up by one
(saturating at 255). The count is recorded at the first beat of that
beamlet's next tile that is taken, reported in its header, and cleared. A
frame start does not clear it, and a count recorded in a tile that a frame
start then abandons is lost with the tile. A tile is never partly written.

A slot becomes pending when its 256th pixel is written, and free again once
the last code chunk of its tile has entered the output buffer. Its tag can
therefore be reused only after all of the old tile's beats have been
offered on the east port ahead of the new tile's header.

Tile position
~~~~~~~~~~~~~

Each group keeps a tile index n, a tile column and a tile row. The first
tile of a group after a frame start has n = 0, column 0 and row 0. Every
later tile start of the group adds one to n and to the column, and a column
that reaches or passes the pitch in force (*Scan pitch*) returns to 0 and adds
one to the row. The
header of beamlet b's tile gives

* sequence = n mod 65536,
* x = (``ORIGIN_X[b]`` + 16 x column) mod 65536,
* y = (``ORIGIN_Y[b]`` + 16 x row) mod 65536,

all taken with the registers in force at the tile's first beat, together
with ``LIMIT`` and ``RESET`` as they stood at that beat. A configuration
beat that arrives later, even while the tile is pending or being coded,
changes neither the header nor the code of that tile.

Configuration registers
-----------------------

A configuration beat takes effect for every beat behind it in the stream
and for none ahead of it, with one exception: a ``SCAN_PITCH`` write is
held until the next frame start (see *Scan pitch* below). Pixel and configuration beats are handled in stream order.

==========  ===================  ==============  ===============================================
Address     Register             Reset value     Fields
==========  ===================  ==============  ===============================================
0x00        ``BEAMLET_ENABLE``   all 61 set      bit b enables beamlet b (bits 63:61 ignored)
0x01        ``SCAN_PITCH``       0, 0            bits 7:0, tiles per row, 0 means 256 (pending, in force)
0x02        ``CODER_LIMITS``     32, 32          bits 5:0 ``LIMIT``, bits 13:8 ``RESET``
0x40+b      ``ORIGIN[b]``        0, 0            bits 15:0 ``ORIGIN_X[b]``, bits 31:16 ``ORIGIN_Y[b]``, b = 0 to 60
==========  ===================  ==============  ===============================================

Bits of a value outside its fields are ignored. ``LIMIT`` must lie in 16
to 32 and ``RESET`` in 4 to 32. A field in its
range is stored as written. A field below its range is stored as its lower
bound, and a field above its range as 32:

====================  ===================
Field written         Stored
====================  ===================
``LIMIT`` 0 to 15     16
``LIMIT`` 16 to 32    as written
``LIMIT`` 33 to 63    32
``RESET`` 0 to 3      4
``RESET`` 4 to 32     as written
``RESET`` 33 to 63    32
====================  ===================

Releases up to 1.0.x stored every field outside its range as 32. Release 1.1
made the change as a functional ECO on the routed layout (*Erinite-MRC
release notes*, section *Release 1.1*). Writes to other addresses, and to
0x7D to 0x7F, are ignored. Registers cannot be read back.

Scan pitch
~~~~~~~~~~

``SCAN_PITCH`` has two 8-bit registers, the pending pitch and the pitch in
force. Only the pitch in force steps the tile column and row (*Tile
position*). A configuration beat to address 0x01 writes bits 7:0 of
``pix_data`` into the pending pitch and leaves the pitch in force as it is.
At every frame-start beat that the core handles, the pitch in force takes
the value that the pending pitch holds at that beat. That is the value of
the last ``SCAN_PITCH`` write that the core took ahead of the beat and after
the last ``rst_core_n`` reset, or 0 if there was none. The beats behind the
frame-start beat are handled with that pitch until the next frame-start
beat or ``rst_core_n`` reset. A frame-start beat starts its group's tiles at
column 0 and row 0 whatever the pitch, so the pitch first counts at each
group's second tile of the frame. Both registers reset to 0 (256 tiles a
row) with ``rst_core_n``. ``rst_in_n`` alone changes neither.

A write is taken once its beat has passed the ingress FIFO. Which writes
survive a fall of ``rst_in_n`` is given, for every beat, in *Resets*.

Releases up to 1.2 wrote ``SCAN_PITCH`` straight into the pitch in force, so
a write during a frame changed the column wrap of the frame's later tiles
(*Erinite-MRC release notes*, section *Release 1.3*).

The outcome in each case, where P is the pitch in force before the case:

===============================================  ===============================================
Case                                             Outcome
===============================================  ===============================================
Write A, then write B, then a frame start        The frame start takes B; A never comes into
                                                 force. Beats up to the frame start use P.
Write A in the beat just before a frame start    The frame start takes A, as for any write ahead
                                                 of it in the stream.
Frame start with no write since the last one     The pitch in force takes the pending pitch,
                                                 which already equals it: the pitch stays P.
Write A, ``rst_core_n`` reset, then a frame      The reset clears both registers: the frame start
start                                            takes 0 (256 tiles a row) and A is lost.
Write A, ``rst_in_n`` reset alone, then a frame  The pending pitch keeps A and the pitch in force
start                                            keeps P through the reset; the first frame start
                                                 after it takes A. A write that the reset
                                                 discards (see above) leaves the pending pitch as
                                                 it was.
First frame start after ``rst_core_n`` (alone    The pending pitch is 0 unless a write came after
or with ``rst_in_n``)                            the reset; the frame start takes it, which ends
                                                 the wait for a frame start (*Resets*).
First frame start after ``rst_in_n`` alone       It takes the pending pitch as any frame start
                                                 does, and ends the wait for a frame start.
``SCAN_PITCH`` write as the first beat after a   The write is taken and goes into the pending
reset, at edge R1 + 2 of ``clk_in`` (R1 being    pitch; the next frame start takes it. After
the first ``clk_in`` edge that sees the          ``rst_in_n`` alone it replaces the value that the
released pin high, for either reset)             pending pitch kept through the reset. A write
                                                 sampled before that edge is lost.
Frame start as the first beat after a reset, at  It takes the pending pitch: 0 after
edge R1 + 2 of ``clk_in``                        ``rst_core_n``, the kept value after ``rst_in_n``
                                                 alone.
Both resets together                             Both registers return to 0, as after
                                                 ``rst_core_n``.
===============================================  ===============================================

Code stream
-----------

The east port is valid/ready. A beat moves on a rising ``clk_core`` edge at
which ``code_valid`` and ``code_ready`` are both 1. Once ``code_valid`` is
1 it stays 1, with all other outputs unchanged, until the beat moves.
``code_ready`` may change in any cycle.

Every tile sends one header beat and then its code chunks in order, all
with ``code_tag`` equal to its slot. Beats of different tiles may
interleave, but a tile's header always comes before its first chunk.

========================  ====================================================
Header beat field         Bits of ``code_data``
========================  ====================================================
slot                      6:0
beamlet                   13:8
sequence                  31:16
x                         47:32
y                         63:48
drop count                71:64
``LIMIT``                 77:72
``RESET``                 85:80
all other bits            0
========================  ====================================================

A header beat has ``code_header`` 1, ``code_last`` 0 and ``code_bits`` 0.

A chunk carries 128 code bits, the first at ``code_data[127]``. The tile's
last chunk has ``code_last`` 1 and ``code_bits`` giving its valid bits, 1
to 127, or 0 for 128; its unused low bits are 0. Every other chunk has
``code_bits`` 0.

Coding
------

Each tile is coded alone, in raster order, starting from fresh statistics.
For the pixel x at row r and column c, the neighbours are

* a, the pixel to the left; b, above; c, above left; d, above right;
* in row 0: b = c = d = 0, and a = 0 at column 0;
* in column 0 of a later row: a = b and c = b;
* in column 15 of a later row: d = b.

The steps for each pixel are below. Arithmetic is on integers with no
overflow unless a width is given.

1. Gradients D1 = d - b, D2 = b - c, D3 = c - a.
2. Context q = 32 x Q8(D1) + 4 x Q8(D2) + Q4(D3), from 0 to 255, where

   ==========  ======  ======  ======  ======  ======  ======  ======  ======
   D           <= -21  -20:-7  -6:-3   -2:0    1:2     3:6     7:20    >= 21
   Q8(D)       0       1       2       3       4       5       6       7
   ==========  ======  ======  ======  ======  ======  ======  ======  ======

   and Q4(D) is 0 for D <= -3, 1 for -2 to 0, 2 for 1 to 2 and 3 for D >= 3.
3. Prediction: Px = min(a, b) if c >= max(a, b); max(a, b) if c <= min(a, b);
   otherwise a + b - c.
4. Statistics A, B, C, N of context q. A context not yet used in this tile
   has A = 4, B = 0, C = 0, N = 1.
5. Corrected prediction P = Px + C, limited to 0 to 255.
6. Error E = x - P, reduced modulo 256 into -128 to 127.
7. Golomb parameter k, the least k >= 0 with N x 2^k >= A.
8. Mapped error M: if k = 0 and 2B <= -N, M = 2E + 1 for E >= 0 and
   -2E - 2 otherwise; else M = 2E for E >= 0 and -2E - 1 otherwise.
9. Code word, with U = ``LIMIT`` - 9: if floor(M / 2^k) < U, then
   floor(M / 2^k) zeros, a one, and the k low bits of M, most significant
   first; otherwise U zeros, a one, and M - 1 in 8 bits, most significant
   first. A code word is at most ``LIMIT`` bits.
10. Update, in this order: B = B + E; A = A + abs(E); if N = ``RESET``,
    then A = floor(A / 2), B = floor(B / 2) and N = floor(N / 2); then
    N = N + 1. Bias correction: if B <= -N, then B = B + N, C = C - 1
    unless C = -128, and B = -N + 1 if still B <= -N; else if B > 0, then
    B = B - N, C = C + 1 unless C = 127, and B = 0 if still B > 0.

Steps 7 and 8 use A, B and N from before the update. After an update
1 <= N <= 32, 0 <= A <= 3,972, -31 <= B <= 0 and -128 <= C <= 127, so a
context's statistics fit in 32 bits (12, 6, 8 and 6).

Resets
------

Each domain has its own active-low reset, asserted asynchronously. A
domain leaves reset on its own clock: if edge R1 is the first rising edge at
which the reset pin is seen high, the domain's logic runs from edge R1 + 2.
A beat on the pixel bus is taken at R1 + 2 and later, never before. A beat
offered on the east port when ``rst_core_n`` falls may still move at the
next ``clk_core`` edge, and ``code_valid`` is 0 from the edge after that up
to edge R1 + 2 of ``clk_core``. Hold a reset low for at least four cycles of
both clocks.

* Both resets: everything returns to its reset value, the ingress FIFO's
  pointers are cleared, and the core waits for a frame-start beat.
* ``rst_in_n`` alone: beats in the ingress FIFO are discarded. A beat
  sampled on the pixel bus 2 ``clk_in`` cycles plus 4 ``clk_core`` cycles
  or more before the fall has been taken by the core, and one sampled at
  the last ``clk_in`` edge before the fall or later is discarded. A beat
  sampled in between may be either. The core keeps its configuration, its
  drop counts, each group's position and ping/pong bit, its pending tiles
  and the tiles being coded, and goes on sending them.
* ``rst_core_n`` alone: beats in the ingress FIFO are discarded and every
  beat that arrives while the core is in reset is lost. All tile state
  (slots, counts, lanes, the output buffer) and the configuration return to
  their reset values.

After either reset the core discards pixel beats until a frame-start beat
arrives, and handles configuration beats as usual.

Test modes
----------

In shift and capture both fast clocks must keep running, because each
controller counts on its own fast clock, and both reset pins must stay high.

========  =============  ===========  =================================================
Mode      ``test_mode``  ``scan_en``  Clock of both domains
========  =============  ===========  =================================================
func      0              0            their own fast clocks, free-running
shift     1              1            ``clk_scan``
capture   1              0            two pulses of the domain that ``test_capture_sel``
                                      selects, none in the other
========  =============  ===========  =================================================

A capture starts when ``scan_en`` falls. Each controller waits 16 cycles of
its own fast clock after it sees the fall, then reads ``test_capture_sel``
and, if its domain is selected, passes exactly two pulses at the functional
period and holds its clock low. You must keep ``scan_en`` low and
``test_capture_sel`` stable from the fall of ``scan_en`` until the pulses
have ended, which is at most 24 cycles of the selected domain's clock later.

Chain 0 (``scan_in[0]`` to ``scan_out[0]``) holds the ``clk_in`` flops and
chains 1 to 15 the ``clk_core`` flops. ``scan_out`` is 0 unless ``scan_en``
is 1.

Each test pin has half a shift period. You must drive ``scan_in``,
``scan_en`` and ``test_mode`` at most half a period after a rising edge of
``clk_scan`` and hold them until the next rising edge. Strobe ``scan_out``
half a period before a rising edge, ahead of the inputs that you drive at
that point. ``scan_out`` carries a change of ``scan_en`` combinationally,
so it shows that change at the strobe one shift period after you drive it,
never at the strobe of the same period. Keep ``test_mode`` at 1 from before
the first shift until the test ends.

The ``clk_scan`` gate is enabled straight from the pins, while the fast gate
opens two or three fast cycles after ``test_mode`` falls, and every flop
holds scan data after a test. To leave test mode, lower ``scan_en``, lower
``test_mode`` at a later drive point at least 30 ns after, and reset both
domains before functional use.

Latency and rate
----------------

A beat sampled at the pins reaches the core's address generator at most 2
``clk_in`` cycles plus 4 ``clk_core`` cycles later. From the cycle in which
a tile's last pixel beat leaves the ingress FIFO to the cycle in which its
header is valid on the east port, at most 10 core cycles pass when no other
tile is pending, a lane is free and the east port is idle.

Each lane codes one pixel per core cycle. With ``code_ready`` held at 1 and
LANES lanes busy, the block codes LANES x 1.41 Gpixel/s. The east port moves
one beat per core cycle, so the block keeps up with peak input while a
round's tiles average at most 46 chunks (about 23 bits a pixel). Beyond
that, tiles are dropped as their slots fill.

Where requests meet
-------------------

==========================================  =======================================================
Resource                                    Outcome
==========================================  =======================================================
Tile bank write port                        Only the scatter writes. The eight pixels of one beat
                                            go to eight different banks, so there is no conflict.
Tile bank read port                         Lanes that want one bank in one cycle are served
                                            round-robin; the order between lanes is free. Each
                                            lane receives its own tile's words in order.
Bank read and write at one address          Cannot happen: a slot being coded is never written.
Dispatch                                    One pending slot per cycle, round-robin over the 128
                                            slots, goes to the lowest-numbered free lane. Which
                                            pending tile goes first is otherwise free.
Lane free                                   A lane takes a new tile once its read of word 31 of its
                                            current tile has been granted and that tile's header has
                                            entered the output buffer.
East port                                   Pending headers go before chunks. Chunks go
                                            round-robin over the lanes. A tile's chunks leave in
                                            order, after its header. The interleaving of different
                                            tiles is free.
Configuration against pixel beats           Stream order.
Slot reuse                                  A slot is refilled only after its last chunk has entered
                                            the output buffer; otherwise the new tile is dropped. A
                                            tile start is taken when it reaches the address
                                            generator three or more core cycles after that chunk
                                            entered the output buffer, and dropped otherwise.
==========================================  =======================================================
