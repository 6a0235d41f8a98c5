// Count step of one context

module lane_halving (
  input  [5:0] stat_n,
  input  [5:0] reset_count,
  output       halve,
  output [5:0] new_n,
  output [5:0] step
);

  assign halve = stat_n == reset_count;

  wire [5:0] base_n = halve ? {1'b0, stat_n[5:1]} : stat_n;

  assign new_n = base_n + 6'd1;

  // Double the step when halving, so that it applies to B + E before the halving
  assign step = halve ? {new_n[4:0], 1'b0} : new_n;

endmodule
