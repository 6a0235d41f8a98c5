--- a/rtl/config_registers.v
+++ b/rtl/config_registers.v
@@ -18,8 +18,10 @@
   localparam BEAMLETS = 61;
 
   reg  [31:0] origin_staged;
+  reg  [7:0]  scan_pitch_pending;
 
   wire        config_beat;
+  wire        frame_beat;
   wire [7:0]  address;
   wire        limit_low;
   wire        limit_high;
@@ -29,6 +31,7 @@
   wire [5:0]  reset_clamped;
 
   assign config_beat = beat_valid & beat_header[15];
+  assign frame_beat = beat_valid & ~beat_header[15] & beat_header[14];
   assign address = beat_header[7:0];
 
   // Clamp the coder limits
@@ -42,21 +45,29 @@
   assign reset_clamped = reset_low ? 6'd4 : reset_high ? 6'd32 : beat_data[13:8];
 
   // Write the common registers
+  // From release 1.3 a SCAN_PITCH write goes into the pending register, and
+  // the pitch in force takes the pending value at the next frame-start beat,
+  // so that the next frame's pitch can be written during the current frame.
   always @(posedge clk) begin
     if (reset) begin
       beamlet_enable <= {BEAMLETS{1'b1}};
+      scan_pitch_pending <= 8'd0;
       scan_pitch <= 8'd0;
       coder_limit <= 6'd32;
       coder_reset <= 6'd32;
-    end else if (config_beat) begin
-      if (address == 8'h00)
-        beamlet_enable <= beat_data[60:0];
-      if (address == 8'h01)
-        scan_pitch <= beat_data[7:0];
-      if (address == 8'h02) begin
-        coder_limit <= limit_clamped;
-        coder_reset <= reset_clamped;
+    end else begin
+      if (config_beat) begin
+        if (address == 8'h00)
+          beamlet_enable <= beat_data[60:0];
+        if (address == 8'h01)
+          scan_pitch_pending <= beat_data[7:0];
+        if (address == 8'h02) begin
+          coder_limit <= limit_clamped;
+          coder_reset <= reset_clamped;
+        end
       end
+      if (frame_beat)
+        scan_pitch <= scan_pitch_pending;
     end
   end
 
