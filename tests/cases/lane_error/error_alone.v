// Higher error candidate, inputs free

module error_alone (
  input  [7:0] correction,
  input  [7:0] prediction,
  input  [7:0] pixel,
  input  [7:0] difference,
  output [7:0] error,
  output [7:0] magnitude
);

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
