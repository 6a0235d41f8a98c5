// Higher error candidate, fed as the lane feeds it

module error_in_context (
  input  [7:0] correction,
  input  [7:0] prediction,
  input  [7:0] pixel,
  output [7:0] error,
  output [7:0] magnitude
);

  // Form the difference as the context stage registers it beside the pixel and the prediction
  wire [7:0] difference = pixel - prediction;

  lane_error #(
    .OFFSET (1)
  ) u_higher_error (
    .correction (correction),
    .prediction (prediction),
    .pixel      (pixel),
    .difference (difference),
    .error      (error),
    .magnitude  (magnitude)
  );

endmodule
