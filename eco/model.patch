--- a/model/README.rst
+++ b/model/README.rst
@@ -15,7 +15,8 @@
 Command                                            Result
 =================================================  ==========================================
 ``erinite_model.py tile --limit L --reset R``      codes one tile of 256 pixels read on stdin
-``erinite_model.py selftest``                      codes and decodes 672 tiles
+``erinite_model.py selftest``                      codes and decodes 672 tiles, checks the
+                                                   stored ``LIMIT`` and ``RESET``
 ``erinite_model.py stream FILE.beats``             runs a beat file through the stream model
 =================================================  ==========================================
 
@@ -34,9 +35,16 @@
 A to its bound of 3,972. Each tile must decode to its own pixels with every
 bit used, every code word must be at most ``LIMIT`` bits, and after every
 update 1 <= N <= 32, 0 <= A <= 3,972, -31 <= B <= 0 and -128 <= C <= 127.
-The run ends with a line such as ``672 passed, 0 failed`` and exits with 1
-on any failure. ``selftest --corrupt`` flips one bit of every code before it
-is decoded, so every case must fail, which shows that the check can fail.
+It then writes ``CODER_LIMITS`` with every pair of 6-bit ``LIMIT`` and
+``RESET`` fields, the other bits of the value random, inside a tile of
+group 0. The next tile must take the stored values of release 1.1 (a field
+below its range becomes the lower bound, one above it 32) and the tile
+already started must keep the values that stood at its first beat. The
+coding part ends with a line such as ``672 passed, 0 failed``, the register
+part with ``CODER_LIMITS: 4096 field pairs and the reset values, 0 failed``,
+and the run exits with 1 on any failure. ``selftest --corrupt`` flips one
+bit of every code before it is decoded, so every coding case must fail,
+which shows that the check can fail.
 
 ``stream`` prints how many tiles were taken, dropped and abandoned. With
 ``--list`` it prints each tile's header fields and code length, and
--- a/model/erinite_model.py
+++ b/model/erinite_model.py
@@ -115,6 +115,14 @@
     return "0" * unary_limit + "1" + format(mapped - 1, "08b")
 
 
+# From release 1.1 a field below its range is stored as the lower bound and one above it
+# as 32, the upper bound of both ranges.
+def stored_limits(value):
+    limit = min(max(value & 0x3F, LIMIT_RANGE[0]), LIMIT_RANGE[1])
+    reset = min(max((value >> 8) & 0x3F, RESET_RANGE[0]), RESET_RANGE[1])
+    return limit, reset
+
+
 def check_limits(limit, reset):
     if not LIMIT_RANGE[0] <= limit <= LIMIT_RANGE[1]:
         raise ValueError("LIMIT %d outside %d to %d" % (limit, *LIMIT_RANGE))
@@ -434,10 +442,7 @@
         elif address == ADDRESS_PITCH:
             self.pitch = value & 0xFF
         elif address == ADDRESS_LIMITS:
-            limit = value & 0x3F
-            reset = (value >> 8) & 0x3F
-            self.limit = limit if LIMIT_RANGE[0] <= limit <= LIMIT_RANGE[1] else 32
-            self.reset = reset if RESET_RANGE[0] <= reset <= RESET_RANGE[1] else 32
+            self.limit, self.reset = stored_limits(value)
         elif ADDRESS_ORIGIN <= address < ADDRESS_ORIGIN + BEAMLETS:
             beamlet = address - ADDRESS_ORIGIN
             self.origin_x[beamlet] = value & 0xFFFF
@@ -658,6 +663,56 @@
     return None
 
 
+# Stored limits
+
+def expected_field(value, lower):
+    if value < lower:
+        return lower
+    if value > 32:
+        return 32
+    return value
+
+
+def check_stored_limits(generator):
+    failed = 0
+    pairs = 0
+    before = (20, 4)
+    for limit_field in range(64):
+        for reset_field in range(64):
+            pairs += 1
+
+            # Set the bits outside both fields at random
+            ignored = generator.getrandbits(64) & ~0x3F3F
+            value = ignored | reset_field << 8 | limit_field
+            expected = (expected_field(limit_field, LIMIT_RANGE[0]),
+                        expected_field(reset_field, RESET_RANGE[0]))
+
+            # Write in the middle of group 0's first tile, then start group 1's
+            beats = [(0x8000 | ADDRESS_LIMITS, before[1] << 8 | before[0]), (0x4000, 0),
+                     (0x8000 | ADDRESS_LIMITS, value), (0x0001, 0)]
+            model = run_stream(beats)
+            first = model.filling[0]
+            second = model.filling[8]
+            problem = None
+            if (first.limit, first.reset) != before:
+                problem = "tile started before the write has LIMIT %d RESET %d" % (first.limit, first.reset)
+            elif (second.limit, second.reset) != expected:
+                problem = "stored as LIMIT %d RESET %d, expected %d %d" % (
+                    second.limit, second.reset, *expected)
+            if problem:
+                failed += 1
+                if failed <= 3:
+                    print("FAIL CODER_LIMITS %016x: %s" % (value, problem))
+
+    # Check the reset values
+    first = run_stream([(0x4000, 0)]).filling[0]
+    if (first.limit, first.reset) != (32, 32):
+        failed += 1
+        print("FAIL reset values LIMIT %d RESET %d, expected 32 32" % (first.limit, first.reset))
+    print("CODER_LIMITS: %d field pairs and the reset values, %d failed" % (pairs, failed))
+    return failed
+
+
 def run_selftest(seed, tiles_per_kind, corrupt):
     generator = random.Random(seed)
     passed = 0
@@ -684,7 +739,8 @@
 
     print("largest A seen: %d" % largest_a)
     print("%d passed, %d failed" % (passed, failed))
-    return failed == 0
+    limit_failures = check_stored_limits(generator)
+    return failed == 0 and limit_failures == 0
 
 
 # Command line
