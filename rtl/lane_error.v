// Prediction error of one pixel

// Keep each instance whole. Merged into one, the candidates for C - 1, C and C + 1
// would put the error adder behind the bias select, inside the update loop.
(* keep_hierarchy *)
module lane_error #(
  parameter OFFSET = 0
) (
  input  [7:0] correction,
  input  [7:0] prediction,
  input  [7:0] pixel,
  input  [7:0] difference,
  output [7:0] error,
  output [7:0] magnitude
);

  // Form every term that does not depend on C, for C + OFFSET without saturation
  localparam [9:0] OFFSET_WIDE = OFFSET[9:0];

  wire [9:0] low_limit = 10'd0 - {2'b00, prediction} - OFFSET_WIDE;
  wire [9:0] high_limit = 10'd255 - {2'b00, prediction} - OFFSET_WIDE;
  wire [7:0] shifted_difference = difference - OFFSET_WIDE[7:0];

  // Clamp the corrected prediction
  wire [9:0] correction_wide = {{2{correction[7]}}, correction};
  wire       clamp_low = $signed(correction_wide) < $signed(low_limit);
  wire       clamp_high = $signed(correction_wide) > $signed(high_limit);

  // Reduce x - P modulo 256, with P = 0 and P = 255 at the clamps
  wire [7:0] error_inside = shifted_difference - correction;
  wire [7:0] negated_inside = correction - shifted_difference;

  assign error = clamp_low  ? pixel :
                 clamp_high ? pixel + 8'd1 :
                 error_inside;

  wire [7:0] negated = clamp_low  ? 8'd0 - pixel :
                       clamp_high ? ~pixel :
                       negated_inside;

  // Magnitude of -128 is 128, which the unsigned byte holds
  assign magnitude = error[7] ? negated : error;

endmodule
