// Context statistics update

module lane_update (
  input  [11:0] stat_a,
  input  [5:0]  stat_b,
  input  [7:0]  stat_c,
  input  [7:0]  error,
  input  [7:0]  magnitude,
  input         halve,
  input  [5:0]  new_n,
  input  [5:0]  step,
  input  [5:0]  reset_count,
  input  [7:0]  following_pixel,
  input  [7:0]  following_prediction,
  input  [7:0]  following_difference,
  output [31:0] next_stats,
  output [7:0]  following_error,
  output [7:0]  following_magnitude,
  output        following_halve,
  output [5:0]  following_new_n,
  output [5:0]  following_step
);

  // Accumulate A
  wire [12:0] sum_a = {1'b0, stat_a} + {5'd0, magnitude};
  wire [11:0] new_a = halve ? sum_a[12:1] : sum_a[11:0];

  // Add B, E and the step in one sum for each bias test
  wire [9:0] error_wide = {{2{error[7]}}, error};
  wire [9:0] bias = {{4{stat_b[5]}}, stat_b};
  wire [9:0] step_wide = {4'd0, step};

  wire [9:0] plain_b = error_wide + bias;
  wire [9:0] raised_b = error_wide + bias + step_wide;
  wire [9:0] lowered_b = error_wide + bias - step_wide;
  wire [9:0] raised_twice = error_wide + bias + {step_wide[8:0], 1'b0};

  // Compare the sums with 1 when halving, since floor(S / 2) <= 0 exactly when S <= 1
  wire [9:0] threshold = {9'd0, halve};

  wire below = $signed(raised_b) <= $signed(threshold);
  wire still_below = $signed(raised_twice) <= $signed(threshold);
  wire above = $signed(plain_b) > $signed(threshold);
  wire still_above = $signed(lowered_b) > $signed(threshold);

  // Correct the bias
  wire [5:0] plain_half = halve ? plain_b[6:1] : plain_b[5:0];
  wire [5:0] raised_half = halve ? raised_b[6:1] : raised_b[5:0];
  wire [5:0] lowered_half = halve ? lowered_b[6:1] : lowered_b[5:0];
  wire [5:0] floor_b = 6'd1 - new_n;

  wire [5:0] new_b = below ? (still_below ? floor_b : raised_half) :
                     above ? (still_above ? 6'd0 : lowered_half) :
                     plain_half;

  // Correct C
  wire [7:0] lower_c = (stat_c == 8'h80) ? stat_c : stat_c - 8'd1;
  wire [7:0] higher_c = (stat_c == 8'h7f) ? stat_c : stat_c + 8'd1;

  wire [7:0] new_c = below ? lower_c :
                     above ? higher_c :
                     stat_c;

  assign next_stats = {new_a, new_b, new_c, new_n};

  // Prepare the following pixel's step from the new N
  lane_halving u_following_halving (
    .stat_n      (new_n),
    .reset_count (reset_count),
    .halve       (following_halve),
    .new_n       (following_new_n),
    .step        (following_step)
  );

  // Find the following pixel's error for each value that C can take
  wire [7:0] lower_error;
  wire [7:0] lower_magnitude;
  wire [7:0] same_error;
  wire [7:0] same_magnitude;
  wire [7:0] higher_error;
  wire [7:0] higher_magnitude;

  lane_error #(
    .OFFSET (-1)
  ) u_lower_error (
    .correction (stat_c),
    .prediction (following_prediction),
    .pixel      (following_pixel),
    .difference (following_difference),
    .error      (lower_error),
    .magnitude  (lower_magnitude)
  );

  lane_error #(
    .OFFSET (0)
  ) u_same_error (
    .correction (stat_c),
    .prediction (following_prediction),
    .pixel      (following_pixel),
    .difference (following_difference),
    .error      (same_error),
    .magnitude  (same_magnitude)
  );

  lane_error #(
    .OFFSET (1)
  ) u_higher_error (
    .correction (stat_c),
    .prediction (following_prediction),
    .pixel      (following_pixel),
    .difference (following_difference),
    .error      (higher_error),
    .magnitude  (higher_magnitude)
  );

  // Keep C where it saturates
  wire take_lower = below & (stat_c != 8'h80);
  wire take_higher = above & (stat_c != 8'h7f);

  assign following_error = take_lower  ? lower_error :
                           take_higher ? higher_error :
                           same_error;

  assign following_magnitude = take_lower  ? lower_magnitude :
                               take_higher ? higher_magnitude :
                               same_magnitude;

endmodule
