// Lane statistics read, update and write

module lane_statistics (
  input             clk,
  input             reset,
  input             pixel_parity,
  input      [6:0]  lookup_word,
  input             context_valid,
  input             context_parity,
  input             context_last,
  input      [7:0]  context_index,
  input      [7:0]  context_pixel,
  input      [7:0]  context_prediction,
  input      [7:0]  context_difference,
  input      [2:0]  context_match,
  input      [63:0] read_data,
  input             newest_parity,
  input      [5:0]  newest_reset,
  input      [5:0]  older_reset,
  output reg        update_valid,
  output reg        update_parity,
  output reg [7:0]  update_context,
  output reg        loop_valid,
  output reg        loop_parity,
  output reg [7:0]  loop_context,
  output            write_enable,
  output     [6:0]  write_address,
  output     [63:0] write_data,
  output     [63:0] write_mask,
  output reg        coder_valid,
  output reg        coder_parity,
  output reg        coder_last,
  output reg [11:0] coder_a,
  output reg [5:0]  coder_b,
  output reg [5:0]  coder_n,
  output reg [7:0]  coder_error
);

  // A = 4, B = 0, C = 0, N = 1
  localparam [31:0] INITIAL_STATS = {12'd4, 6'd0, 8'd0, 6'd1};

  reg [127:0] seen;
  reg         seen_parity;

  reg        context_seen;
  reg        update_last;
  reg [31:0] update_stats;
  reg [7:0]  update_error;
  reg [7:0]  update_magnitude;
  reg        update_halve;
  reg [5:0]  update_new_n;
  reg [5:0]  update_step;
  reg [5:0]  update_reset_count;

  reg [31:0] loop_stats;
  reg [31:0] store_stats;

  // Clear the seen vector once stage C holds the next tile's parity. Every pixel of the
  // older tile has read its bit by then, and the first pixel of the new tile reads 0.
  wire tile_start = pixel_parity != seen_parity;

  always @(posedge clk) begin
    if (reset)
      seen_parity <= 1'b1;
    else
      seen_parity <= pixel_parity;
  end

  // Look up the word's seen bit beside the RAM read, so that both miss the same writes
  always @(posedge clk) begin
    context_seen <= seen[lookup_word] & ~tile_start;
  end

  // Take the context's half of the word, or the initial values
  wire [31:0] memory_half = context_index[0] ? read_data[63:32] : read_data[31:0];
  wire [31:0] memory_stats = context_seen ? memory_half : INITIAL_STATS;

  // Bypass the pixels two and three ahead
  wire        from_memory = ~|context_match[2:1];
  wire [31:0] read_stats = ({32{context_match[1]}} & loop_stats) |
                           ({32{context_match[2]}} & store_stats) |
                           ({32{from_memory}} & memory_stats);

  // Find the error and count step from the read statistics
  wire [5:0] context_reset_count = (context_parity == newest_parity) ? newest_reset : older_reset;
  wire [7:0] read_error;
  wire [7:0] read_magnitude;
  wire       read_halve;
  wire [5:0] read_new_n;
  wire [5:0] read_step;

  lane_halving u_read_halving (
    .stat_n      (read_stats[5:0]),
    .reset_count (context_reset_count),
    .halve       (read_halve),
    .new_n       (read_new_n),
    .step        (read_step)
  );

  lane_error u_read_error (
    .correction (read_stats[13:6]),
    .prediction (context_prediction),
    .pixel      (context_pixel),
    .difference (context_difference),
    .error      (read_error),
    .magnitude  (read_magnitude)
  );

  always @(posedge clk) begin
    if (reset)
      update_valid <= 1'b0;
    else
      update_valid <= context_valid;
  end

  // Update the statistics
  wire [31:0] next_stats;
  wire [7:0]  following_error;
  wire [7:0]  following_magnitude;
  wire        following_halve;
  wire [5:0]  following_new_n;
  wire [5:0]  following_step;

  lane_update u_update (
    .stat_a               (update_stats[31:20]),
    .stat_b               (update_stats[19:14]),
    .stat_c               (update_stats[13:6]),
    .error                (update_error),
    .magnitude            (update_magnitude),
    .halve                (update_halve),
    .new_n                (update_new_n),
    .step                 (update_step),
    .reset_count          (update_reset_count),
    .following_pixel      (context_pixel),
    .following_prediction (context_prediction),
    .following_difference (context_difference),
    .next_stats           (next_stats),
    .following_error      (following_error),
    .following_magnitude  (following_magnitude),
    .following_halve      (following_halve),
    .following_new_n      (following_new_n),
    .following_step       (following_step)
  );

  // Bypass the pixel one ahead at the stage input, so that the loop ends in one select
  wire follow = context_match[0];

  always @(posedge clk) begin
    update_parity <= context_parity;
    update_last <= context_last;
    update_context <= context_index;
    update_reset_count <= context_reset_count;
    update_stats <= follow ? next_stats : read_stats;
    update_error <= follow ? following_error : read_error;
    update_magnitude <= follow ? following_magnitude : read_magnitude;
    update_halve <= follow ? following_halve : read_halve;
    update_new_n <= follow ? following_new_n : read_new_n;
    update_step <= follow ? following_step : read_step;
  end

  // Close the loop and pass the pre-update values on
  always @(posedge clk) begin
    if (reset) begin
      loop_valid <= 1'b0;
      coder_valid <= 1'b0;
    end else begin
      loop_valid <= update_valid;
      coder_valid <= update_valid;
    end
  end

  always @(posedge clk) begin
    loop_parity <= update_parity;
    loop_context <= update_context;
    loop_stats <= next_stats;
    coder_parity <= update_parity;
    coder_last <= update_last;
    coder_a <= update_stats[31:20];
    coder_b <= update_stats[19:14];
    coder_n <= update_stats[5:0];
    coder_error <= update_error;
  end

  // Write the RAM from the U output register
  // The first write to a word in a tile also sets the word's other context to the initial
  // values, so one seen bit covers both contexts of the word.
  wire        first_write = ~seen[loop_context[7:1]];
  wire [31:0] other_stats = first_write ? INITIAL_STATS : loop_stats;

  assign write_enable = loop_valid;
  assign write_address = loop_context[7:1];
  assign write_data = loop_context[0] ? {loop_stats, other_stats} : {other_stats, loop_stats};
  assign write_mask = {{32{loop_context[0] | first_write}}, {32{~loop_context[0] | first_write}}};

  // Keep the written statistics one more cycle for the pixel three behind, whose read missed them
  always @(posedge clk) begin
    store_stats <= loop_stats;
  end

  // Mark the words that the current tile has written
  // The older tile's last writes arrive after the clear, so the parity compare drops them.
  always @(posedge clk) begin
    if (tile_start)
      seen <= 128'd0;
    else if (loop_valid & (loop_parity == seen_parity))
      seen[loop_context[7:1]] <= 1'b1;
  end

endmodule
