--- a/model/README.rst
+++ b/model/README.rst
@@ -16,7 +16,8 @@
 =================================================  ==========================================
 ``erinite_model.py tile --limit L --reset R``      codes one tile of 256 pixels read on stdin
 ``erinite_model.py selftest``                      codes and decodes 672 tiles, checks the
-                                                   stored ``LIMIT`` and ``RESET``
+                                                   stored ``LIMIT`` and ``RESET`` and the
+                                                   ``SCAN_PITCH`` rule
 ``erinite_model.py stream FILE.beats``             runs a beat file through the stream model
 =================================================  ==========================================
 
@@ -39,16 +40,31 @@
 ``RESET`` fields, the other bits of the value random, inside a tile of
 group 0. The next tile must take the stored values of release 1.1 (a field
 below its range becomes the lower bound, one above it 32) and the tile
-already started must keep the values that stood at its first beat. The
-coding part ends with a line such as ``672 passed, 0 failed``, the register
-part with ``CODER_LIMITS: 4096 field pairs and the reset values, 0 failed``,
-and the run exits with 1 on any failure. ``selftest --corrupt`` flips one
-bit of every code before it is decoded, so every coding case must fail,
-which shows that the check can fail.
-
-``stream`` prints how many tiles were taken, dropped and abandoned. With
-``--list`` it prints each tile's header fields and code length, and
-``--tiles`` and ``--pixels`` write the expected files in the formats of
+already started must keep the values that stood at its first beat.
+
+The last part runs 610 sequences of ``SCAN_PITCH`` writes, frame starts,
+tiles of group 0 and resets through the stream model, and compares the
+column and row of every tile of beamlet 0 with those of the rule of release
+1.3, which it writes out apart from the stream model. A write goes to the
+pending pitch, a frame start puts the pending pitch in force, ``rst_core_n``
+clears both and ``rst_in_n`` alone keeps both (*Erinite-MRC interface*,
+section *Scan pitch*). Nine sequences are the cases that the interface
+lists, each after a frame that leaves a write pending, 600 are random, with
+writes whose header bits 14:8 and value bits 63:8 are random too, and the
+last shows the reset value of 256 tiles a row.
+
+The coding part ends with a line such as ``672 passed, 0 failed``, the
+register part with ``CODER_LIMITS: 4096 field pairs and the reset values, 0
+failed``, the pitch part with ``SCAN_PITCH: 610 sequences, 3041 tiles, 0
+failed``, and the run exits with 1 on any failure. ``selftest --corrupt``
+flips one bit of every code before it is decoded, so every coding case must
+fail, which shows that the check can fail.
+
+``stream`` prints how many tiles were taken, dropped, abandoned and lost to
+a core reset. A beat file can mark resets (*Test vectors*, section *File
+formats*), which the model applies as the interface's section *Resets*
+gives. With ``--list`` it prints each tile's header fields and code length,
+and ``--tiles`` and ``--pixels`` write the expected files in the formats of
 ``tests/cases/README.rst``. Name a tile to treat as dropped with
 ``--drop BEAMLET:INDEX`` (any frame) or ``--drop FRAME:BEAMLET:INDEX``, where
 INDEX is the group's tile index n and frames count from 0.
@@ -71,8 +87,12 @@
                                             context and prediction
 ``tile_contexts(pixels)``                   the 256 contexts of a tile
 ``split_chunks(bits)``                      (data, valid bits) for each 128-bit chunk
-``run_stream(beats, dropped)``              stream model after (header, data) beats, with
-                                            ``tiles()`` in the order of first beats
+``run_stream(beats, dropped)``              stream model after (header, data) beats and
+                                            ``Reset`` markers, with ``tiles()`` in the order
+                                            of first beats
+``read_beats(path)``                        the beats and ``Reset`` markers of a beat file
+``Reset(domains, lost_pitch)``              a reset marker, with ``RESET_IN``, ``RESET_CORE``
+                                            or both as its domains
 ==========================================  ==================================================
 
 The per-pixel records let you compare a lane's pipeline stage by stage, for
@@ -81,4 +101,6 @@
 
 The model assumes that every slot is free at every tile start, because it
 does not know the block's timing. Tiles abandoned at a frame start are kept
-in ``abandoned_tiles`` and tiles named as dropped in ``dropped_tiles``.
+in ``abandoned_tiles``, tiles named as dropped in ``dropped_tiles`` and tiles
+still filling at a core reset in ``lost_tiles``. Tiles taken before a core
+reset stay among the tiles, because the east port may send them before it.
--- a/model/erinite_model.py
+++ b/model/erinite_model.py
@@ -340,6 +340,11 @@
 ADDRESS_LIMITS = 0x02
 ADDRESS_ORIGIN = 0x40
 
+# Reset markers, idle lines of a beat file whose header field names the domains
+RESET_IN = 0x1
+RESET_CORE = 0x2
+Reset = namedtuple("Reset", "domains lost_pitch")
+
 KIND_HEADER = 0x01
 KIND_CHUNK = 0x02
 KIND_LAST = 0x03
@@ -410,7 +415,21 @@
 class StreamModel:
     def __init__(self, dropped=()):
         self.dropped = set(dropped)
+        self.filling = [None] * BEAMLETS
+        self.frame = -1
+        self.beats = 0
+        self.resets = 0
+        self.taken = []
+        self.dropped_tiles = []
+        self.abandoned_tiles = []
+        self.lost_tiles = []
+        self.reset_core_domain()
+
+    # Return the core to its reset values, as both resets or rst_core_n alone do
+    # Tiles already taken stay listed, because the east port may have sent them before the reset.
+    def reset_core_domain(self):
         self.enable = ALL_BEAMLETS
+        self.pending_pitch = 0
         self.pitch = 0
         self.limit = 32
         self.reset = 32
@@ -418,12 +437,23 @@
         self.origin_y = [0] * BEAMLETS
         self.groups = [GroupState() for _ in range(GROUPS)]
         self.drop_counts = [0] * BEAMLETS
+        self.lost_tiles.extend(tile for tile in self.filling if tile is not None)
         self.filling = [None] * BEAMLETS
-        self.frame = -1
-        self.beats = 0
-        self.taken = []
-        self.dropped_tiles = []
-        self.abandoned_tiles = []
+        self.waiting = True
+
+    # rst_in_n alone keeps the configuration, both pitch registers, the counts and the slots.
+    # The tiles still filling are abandoned by the next frame start.
+    def reset_in_domain(self):
+        self.waiting = True
+
+    def apply_reset(self, domains):
+        self.resets += 1
+        if domains & RESET_CORE:
+            self.reset_core_domain()
+        elif domains & RESET_IN:
+            self.reset_in_domain()
+        else:
+            raise ValueError("reset marker names no domain")
 
     def beat(self, header, data):
         number = self.beats
@@ -433,14 +463,16 @@
             return
         if header & 0x4000:
             self.start_frame()
-        if self.frame >= 0:
+        if not self.waiting:
             self.pixel_beat(number, header & 0x7, data)
 
+    # From release 1.3 a SCAN_PITCH write goes to the pending pitch, which comes into force
+    # at the next frame start.
     def configure(self, address, value):
         if address == ADDRESS_ENABLE:
             self.enable = value & ALL_BEAMLETS
         elif address == ADDRESS_PITCH:
-            self.pitch = value & 0xFF
+            self.pending_pitch = value & 0xFF
         elif address == ADDRESS_LIMITS:
             self.limit, self.reset = stored_limits(value)
         elif ADDRESS_ORIGIN <= address < ADDRESS_ORIGIN + BEAMLETS:
@@ -450,6 +482,8 @@
 
     def start_frame(self):
         self.frame += 1
+        self.waiting = False
+        self.pitch = self.pending_pitch
         for group in self.groups:
             group.position = 0
             group.pingpong = 1
@@ -510,8 +544,11 @@
 
 def run_stream(beats, dropped=()):
     model = StreamModel(dropped)
-    for header, data in beats:
-        model.beat(header, data)
+    for item in beats:
+        if isinstance(item, Reset):
+            model.apply_reset(item.domains)
+        else:
+            model.beat(*item)
     return model
 
 
@@ -529,8 +566,11 @@
             if not text:
                 continue
             value = int(text, 16)
+            header = value >> 64 & 0xFFFF
             if value >> 80 & 1:
-                beats.append((value >> 64 & 0xFFFF, value & ((1 << 64) - 1)))
+                beats.append((header, value & ((1 << 64) - 1)))
+            elif header & (RESET_IN | RESET_CORE):
+                beats.append(Reset(header & (RESET_IN | RESET_CORE), value & 0xFF))
     return beats
 
 
@@ -713,6 +753,128 @@
     return failed
 
 
+# Scan pitch
+
+PITCH_VALUES = (0, 1, 2, 3, 4, 255)
+
+
+# Give the column and row of every tile of beamlet 0, with the pitch rule written out apart
+# from the stream model. A tile event is 256 beats of group 0, and its writes come after its
+# first beat.
+def expected_positions(events):
+    pending = 0
+    in_force = 0
+    waiting = True
+    column = row = 0
+    positions = []
+    for event in events:
+        kind = event[0]
+        if kind == "write":
+            pending = event[1] & 0xFF
+        elif kind == "reset":
+            waiting = True
+            if event[1] & RESET_CORE:
+                pending = in_force = 0
+        else:
+            frame_start, writes = event[1], event[2]
+            if frame_start:
+                in_force = pending
+                waiting = False
+                column = row = 0
+            elif not waiting:
+                column += 1
+                if column >= (in_force or 256):
+                    column = 0
+                    row += 1
+            if not waiting:
+                positions.append((column, row))
+            for value, _ in writes:
+                pending = value & 0xFF
+    return positions
+
+
+def pitch_write(value, header_bits):
+    return (0x8000 | header_bits << 8 | ADDRESS_PITCH, value)
+
+
+def pitch_beats(events):
+    beats = []
+    for event in events:
+        kind = event[0]
+        if kind == "write":
+            beats.append(pitch_write(event[1], event[2]))
+        elif kind == "reset":
+            beats.append(Reset(event[1], 0))
+        else:
+            frame_start, writes = event[1], event[2]
+            beats.append((0x4000 if frame_start else 0, 0))
+            beats.extend(pitch_write(value, bits) for value, bits in writes)
+            beats.extend([(0, 0)] * (TILE_PIXELS - 1))
+    return beats
+
+
+def random_pitch_events(generator):
+    def value():
+        return generator.choice(PITCH_VALUES) | generator.getrandbits(56) << 8
+
+    events = []
+    for _ in range(generator.randint(8, 16)):
+        draw = generator.random()
+        if draw < 0.3:
+            events.append(("write", value(), generator.getrandbits(7)))
+        elif draw < 0.38:
+            events.append(("reset", generator.choice((RESET_IN, RESET_CORE, RESET_IN | RESET_CORE))))
+        else:
+            writes = [(value(), generator.getrandbits(7)) for _ in range(generator.choice((0, 0, 1, 2)))]
+            events.append(("tile", generator.random() < 0.3, writes))
+    return events
+
+
+# The cases of the interface, each after a frame at pitch 3 that leaves 1 pending
+NAMED_PITCH_CASES = (
+    ("two writes, then a frame start", [("write", 1, 0), ("write", 2, 0), ("tile", True, [])]),
+    ("a write just before a frame start", [("write", 1, 0x40), ("tile", True, [])]),
+    ("a frame start with no write since the last",
+     [("tile", True, []), ("tile", False, []), ("tile", True, [])]),
+    ("a write, rst_core_n, a frame start", [("write", 1, 0), ("reset", RESET_CORE), ("tile", True, [])]),
+    ("a write, rst_in_n alone, a frame start", [("write", 1, 0), ("reset", RESET_IN), ("tile", True, [])]),
+    ("rst_core_n, a write, a frame start", [("reset", RESET_CORE), ("write", 1, 0), ("tile", True, [])]),
+    ("a write, rst_in_n alone, a write, a frame start",
+     [("write", 1, 0), ("reset", RESET_IN), ("write", 2, 0), ("tile", True, [])]),
+    ("rst_in_n alone and a frame start", [("reset", RESET_IN), ("tile", True, [])]),
+    ("a write with header bit 14 set", [("write", 1, 0x7F), ("tile", False, [])]),
+)
+
+
+def check_scan_pitch(generator):
+    cases = []
+    before = [("write", 3, 0), ("tile", True, [(2, 0)]), ("tile", False, [(1, 0)]), ("tile", False, [])]
+    after = [("tile", False, [])] * 4
+    for name, events in NAMED_PITCH_CASES:
+        cases.append((name, before + events + after))
+    cases += [("random sequence", random_pitch_events(generator)) for _ in range(600)]
+
+    # Check the reset value, 256 tiles a row
+    cases.append(("reset value", [("tile", True, [])] + [("tile", False, [])] * 257))
+
+    failed = 0
+    tiles = 0
+    for name, events in cases:
+        expected = expected_positions(events)
+        model = run_stream(pitch_beats(events))
+        found = [(tile.x // 16, tile.y // 16) for tile in model.tiles() if tile.beamlet == 0]
+        tiles += len(found)
+        if found != expected:
+            failed += 1
+            if failed <= 3:
+                wrong = next((n for n, pair in enumerate(zip(found, expected)) if pair[0] != pair[1]),
+                             min(len(found), len(expected)))
+                print("FAIL SCAN_PITCH %s: tile %d of %d at %s, expected %s"
+                      % (name, wrong, len(expected), found[wrong:wrong + 1], expected[wrong:wrong + 1]))
+    print("SCAN_PITCH: %d sequences, %d tiles, %d failed" % (len(cases), tiles, failed))
+    return failed
+
+
 def run_selftest(seed, tiles_per_kind, corrupt):
     generator = random.Random(seed)
     passed = 0
@@ -740,7 +902,8 @@
     print("largest A seen: %d" % largest_a)
     print("%d passed, %d failed" % (passed, failed))
     limit_failures = check_stored_limits(generator)
-    return failed == 0 and limit_failures == 0
+    pitch_failures = check_scan_pitch(generator)
+    return failed == 0 and limit_failures == 0 and pitch_failures == 0
 
 
 # Command line
@@ -781,9 +944,10 @@
     beats = read_beats(arguments.beats)
     model = run_stream(beats, arguments.drop)
     tiles = model.tiles()
-    print("%d beats, %d frames" % (len(beats), model.frame + 1))
-    print("%d tiles taken, %d dropped, %d abandoned at a frame start, %d still filling"
-          % (len(tiles), len(model.dropped_tiles), len(model.abandoned_tiles),
+    print("%d beats, %d frames, %d resets" % (model.beats, model.frame + 1, model.resets))
+    print("%d tiles taken, %d dropped, %d abandoned at a frame start, %d lost to a core reset, "
+          "%d still filling"
+          % (len(tiles), len(model.dropped_tiles), len(model.abandoned_tiles), len(model.lost_tiles),
              sum(tile is not None for tile in model.filling)))
     if arguments.list:
         for tile in tiles:
