--- a/rtl/config_registers.v
+++ b/rtl/config_registers.v
@@ -21,15 +21,25 @@
 
   wire        config_beat;
   wire [7:0]  address;
-  wire        limit_in_range;
-  wire        reset_in_range;
+  wire        limit_low;
+  wire        limit_high;
+  wire        reset_low;
+  wire        reset_high;
+  wire [5:0]  limit_clamped;
+  wire [5:0]  reset_clamped;
 
   assign config_beat = beat_valid & beat_header[15];
   assign address = beat_header[7:0];
 
-  // Check the coder limits
-  assign limit_in_range = beat_data[5:0] >= 6'd16 && beat_data[5:0] <= 6'd32;
-  assign reset_in_range = beat_data[13:8] >= 6'd4 && beat_data[13:8] <= 6'd32;
+  // Clamp the coder limits
+  // From release 1.1 a value below its range is stored as the lower bound,
+  // and a value above it as 32.
+  assign limit_low = beat_data[5:0] < 6'd16;
+  assign reset_low = beat_data[13:8] < 6'd4;
+  assign limit_high = beat_data[5:0] > 6'd32;
+  assign reset_high = beat_data[13:8] > 6'd32;
+  assign limit_clamped = limit_low ? 6'd16 : limit_high ? 6'd32 : beat_data[5:0];
+  assign reset_clamped = reset_low ? 6'd4 : reset_high ? 6'd32 : beat_data[13:8];
 
   // Write the common registers
   always @(posedge clk) begin
@@ -44,8 +54,8 @@
       if (address == 8'h01)
         scan_pitch <= beat_data[7:0];
       if (address == 8'h02) begin
-        coder_limit <= limit_in_range ? beat_data[5:0] : 6'd32;
-        coder_reset <= reset_in_range ? beat_data[13:8] : 6'd32;
+        coder_limit <= limit_clamped;
+        coder_reset <= reset_clamped;
       end
     end
   end
