--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -101,7 +101,8 @@
 Each group keeps a tile index n, a tile column and a tile row. The first
 tile of a group after a frame start has n = 0, column 0 and row 0. Every
 later tile start of the group adds one to n and to the column, and a column
-that reaches or passes ``SCAN_PITCH`` returns to 0 and adds one to the row. The
+that reaches or passes the pitch in force (*Scan pitch*) returns to 0 and adds
+one to the row. The
 header of beamlet b's tile gives
 
 * sequence = n mod 65536,
@@ -117,14 +118,15 @@
 -----------------------
 
 A configuration beat takes effect for every beat behind it in the stream
-and for none ahead of it. Pixel and configuration beats are handled in
-stream order.
+and for none ahead of it, with one exception from release 1.3: a
+``SCAN_PITCH`` write is held until the next frame start (see *Scan pitch*
+below). Pixel and configuration beats are handled in stream order.
 
 ==========  ===================  ==============  ===============================================
 Address     Register             Reset value     Fields
 ==========  ===================  ==============  ===============================================
 0x00        ``BEAMLET_ENABLE``   all 61 set      bit b enables beamlet b (bits 63:61 ignored)
-0x01        ``SCAN_PITCH``       0               bits 7:0, tiles per row, 0 means 256
+0x01        ``SCAN_PITCH``       0, 0            bits 7:0, tiles per row, 0 means 256 (pending, in force)
 0x02        ``CODER_LIMITS``     32, 32          bits 5:0 ``LIMIT``, bits 13:8 ``RESET``
 0x40+b      ``ORIGIN[b]``        0, 0            bits 15:0 ``ORIGIN_X[b]``, bits 31:16 ``ORIGIN_Y[b]``, b = 0 to 60
 ==========  ===================  ==============  ===============================================
@@ -149,6 +151,69 @@
 release notes*, section *Release 1.1*). Writes to other addresses, and to
 0x7D to 0x7F, are ignored. Registers cannot be read back.
 
+Scan pitch
+~~~~~~~~~~
+
+``SCAN_PITCH`` has two 8-bit registers, the pending pitch and the pitch in
+force. Only the pitch in force steps the tile column and row (*Tile
+position*). A configuration beat to address 0x01 writes bits 7:0 of
+``pix_data`` into the pending pitch and leaves the pitch in force as it is.
+At every frame-start beat that the core handles, the pitch in force takes
+the value that the pending pitch holds at that beat. That is the value of
+the last ``SCAN_PITCH`` write that the core took ahead of the beat and after
+the last ``rst_core_n`` reset, or 0 if there was none. The beats behind the
+frame-start beat are handled with that pitch until the next frame-start
+beat or ``rst_core_n`` reset. A frame-start beat starts its group's tiles at
+column 0 and row 0 whatever the pitch, so the pitch first counts at each
+group's second tile of the frame. Both registers reset to 0 (256 tiles a
+row) with ``rst_core_n``. ``rst_in_n`` alone changes neither.
+
+A write is taken once its beat has passed the ingress FIFO. When
+``rst_in_n`` falls, a write sampled on the pixel bus 2 ``clk_in`` cycles
+plus 4 ``clk_core`` cycles or more before the fall has been taken, and one
+sampled at the last ``clk_in`` edge before the fall or later is discarded.
+A write sampled in between may be either.
+
+Releases up to 1.2 wrote ``SCAN_PITCH`` straight into the pitch in force, so
+a write during a frame changed the column wrap of the frame's later tiles.
+Release 1.3 makes the change as a metal-only ECO with the spare cells of
+release 1.2 (*Erinite-MRC release notes*, section *Release 1.3*).
+
+The outcome in each case, where P is the pitch in force before the case:
+
+===============================================  ===============================================
+Case                                             Outcome
+===============================================  ===============================================
+Write A, then write B, then a frame start        The frame start takes B; A never comes into
+                                                 force. Beats up to the frame start use P.
+Write A in the beat just before a frame start    The frame start takes A, as for any write ahead
+                                                 of it in the stream.
+Frame start with no write since the last one     The pitch in force takes the pending pitch,
+                                                 which already equals it: the pitch stays P.
+Write A, ``rst_core_n`` reset, then a frame      The reset clears both registers: the frame start
+start                                            takes 0 (256 tiles a row) and A is lost.
+Write A, ``rst_in_n`` reset alone, then a frame  The pending pitch keeps A and the pitch in force
+start                                            keeps P through the reset; the first frame start
+                                                 after it takes A. A write that the reset
+                                                 discards (see above) leaves the pending pitch as
+                                                 it was.
+First frame start after ``rst_core_n`` (alone    The pending pitch is 0 unless a write came after
+or with ``rst_in_n``)                            the reset; the frame start takes it, which ends
+                                                 the wait for a frame start (*Resets*).
+First frame start after ``rst_in_n`` alone       It takes the pending pitch as any frame start
+                                                 does, and ends the wait for a frame start.
+``SCAN_PITCH`` write as the first beat after a   The write is taken and goes into the pending
+reset, at edge R1 + 2 of ``clk_in`` (R1 being    pitch; the next frame start takes it. After
+the first ``clk_in`` edge that sees the          ``rst_in_n`` alone it replaces the value that the
+released pin high, for either reset)             pending pitch kept through the reset. A write
+                                                 sampled before that edge is lost.
+Frame start as the first beat after a reset, at  It takes the pending pitch: 0 after
+edge R1 + 2 of ``clk_in``                        ``rst_core_n``, the kept value after ``rst_in_n``
+                                                 alone.
+Both resets together                             Both registers return to 0, as after
+                                                 ``rst_core_n``.
+===============================================  ===============================================
+
 Code stream
 -----------
 
