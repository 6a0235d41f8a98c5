// Lane statistics update testbench

`timescale 1ns / 1ps

module lane_update_tb;

  logic [11:0] stat_a;
  logic [5:0]  stat_b;
  logic [7:0]  stat_c;
  logic [5:0]  stat_n;
  logic [5:0]  reset_count;
  logic [7:0]  pixel;
  logic [7:0]  prediction;
  logic [7:0]  following_pixel;
  logic [7:0]  following_prediction;

  wire [7:0]  difference = pixel - prediction;
  wire [7:0]  following_difference = following_pixel - following_prediction;
  wire        halve;
  wire [5:0]  new_n;
  wire [5:0]  step;
  wire [7:0]  error;
  wire [7:0]  magnitude;
  wire [31:0] next_stats;
  wire [7:0]  following_error;
  wire [7:0]  following_magnitude;
  wire        following_halve;
  wire [5:0]  following_new_n;
  wire [5:0]  following_step;

  // Prepare the inputs as stage R does
  lane_halving u_halving (
    .stat_n      (stat_n),
    .reset_count (reset_count),
    .halve       (halve),
    .new_n       (new_n),
    .step        (step)
  );

  lane_error u_error (
    .correction (stat_c),
    .prediction (prediction),
    .pixel      (pixel),
    .difference (difference),
    .error      (error),
    .magnitude  (magnitude)
  );

  lane_update dut (
    .stat_a               (stat_a),
    .stat_b               (stat_b),
    .stat_c               (stat_c),
    .error                (error),
    .magnitude            (magnitude),
    .halve                (halve),
    .new_n                (new_n),
    .step                 (step),
    .reset_count          (reset_count),
    .following_pixel      (following_pixel),
    .following_prediction (following_prediction),
    .following_difference (following_difference),
    .next_stats           (next_stats),
    .following_error      (following_error),
    .following_magnitude  (following_magnitude),
    .following_halve      (following_halve),
    .following_new_n      (following_new_n),
    .following_step       (following_step)
  );

  int errors = 0;
  int checked = 0;
  int saturated = 0;
  int halved = 0;

  function automatic int reduced_error(int value, int predicted, int correction);
    int corrected;
    corrected = predicted + correction;
    if (corrected < 0)
      corrected = 0;
    if (corrected > 255)
      corrected = 255;
    return ((value - corrected + 128) % 256 + 256) % 256 - 128;
  endfunction

  // Check one set of inputs against the Coding section
  task automatic check(int a, int b, int c, int n, int reset_value, int x, int px, int fx, int fpx);
    int e, new_a, new_b, new_c, new_count, following, following_count;
    int expected_new_n, expected_step;
    bit half, expected_halve;

    stat_a = 12'(a);
    stat_b = 6'(b);
    stat_c = 8'(c);
    stat_n = 6'(n);
    reset_count = 6'(reset_value);
    pixel = 8'(x);
    prediction = 8'(px);
    following_pixel = 8'(fx);
    following_prediction = 8'(fpx);
    #1;

    e = reduced_error(x, px, c);
    new_b = b + e;
    new_a = a + ((e < 0) ? -e : e);
    new_count = n;
    new_c = c;
    half = (n == reset_value);
    if (half) begin
      new_a = new_a / 2;
      new_b = (new_b < 0) ? -((-new_b + 1) / 2) : new_b / 2;
      new_count = new_count / 2;
    end
    new_count = new_count + 1;
    if (new_b <= -new_count) begin
      new_b = new_b + new_count;
      if (new_c > -128)
        new_c = new_c - 1;
      if (new_b <= -new_count)
        new_b = -new_count + 1;
    end else if (new_b > 0) begin
      new_b = new_b - new_count;
      if (new_c < 127)
        new_c = new_c + 1;
      if (new_b > 0)
        new_b = 0;
    end

    following = reduced_error(fx, fpx, new_c);
    expected_halve = (new_count == reset_value);
    following_count = expected_halve ? new_count / 2 : new_count;
    expected_new_n = following_count + 1;
    expected_step = expected_halve ? 2 * expected_new_n : expected_new_n;

    if (error !== 8'(e) ||
        next_stats !== {12'(new_a), 6'(new_b), 8'(new_c), 6'(new_count)} ||
        following_error !== 8'(following) ||
        following_magnitude !== 8'((following < 0) ? -following : following) ||
        following_halve !== 1'(expected_halve) ||
        following_new_n !== 6'(expected_new_n) ||
        following_step !== 6'(expected_step)) begin
      errors++;
      if (errors <= 10)
        $display("ERROR: A %0d B %0d C %0d N %0d RESET %0d x %0d Px %0d: stats %h, expected %h; following error %0d, expected %0d",
                 a, b, c, n, reset_value, x, px, next_stats,
                 {12'(new_a), 6'(new_b), 8'(new_c), 6'(new_count)}, $signed(following_error), following);
    end
    checked++;
    if ((new_c == 127 && c == 127) || (new_c == -128 && c == -128))
      saturated++;
    if (half)
      halved++;
  endtask

  int corrections [8] = '{-128, -127, -100, -1, 0, 1, 126, 127};
  int resets [5] = '{4, 5, 16, 31, 32};

  initial begin
    int x_step;

    x_step = 3;
    if ($value$plusargs("x_step=%d", x_step))
      $display("pixel step %0d", x_step);

    // Sweep C at and near its limits, every B, N and RESET, and pixels across the range
    foreach (corrections[ci]) begin
      foreach (resets[ri]) begin
        for (int b = -31; b <= 0; b++) begin
          for (int n = 1; n <= resets[ri]; n++) begin
            for (int x = 0; x < 256; x += x_step) begin
              int px;
              px = $urandom_range(255);
              check($urandom_range(1, 3972), b, corrections[ci], n, resets[ri], x, px,
                    $urandom_range(255), $urandom_range(255));
            end
          end
        end
      end
      $display("C %0d: %0d checked, %0d errors so far", corrections[ci], checked, errors);
    end

    // Draw the rest at random, with N never above RESET
    for (int i = 0; i < 200000; i++) begin
      int reset_value;
      reset_value = $urandom_range(4, 32);
      check($urandom_range(1, 3972), -$urandom_range(31), $urandom_range(255) - 128,
            $urandom_range(1, reset_value), reset_value, $urandom_range(255), $urandom_range(255),
            $urandom_range(255), $urandom_range(255));
    end

    $display("%0d checked, %0d with C held at a limit, %0d halved", checked, saturated, halved);
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
