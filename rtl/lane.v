// Compressor lane

module lane (
  input          clk,
  input          reset,
  output         lane_free,
  input          dispatch_valid,
  input  [6:0]   dispatch_slot,
  input  [5:0]   dispatch_beamlet,
  input  [15:0]  dispatch_sequence,
  input  [15:0]  dispatch_x,
  input  [15:0]  dispatch_y,
  input  [7:0]   dispatch_drops,
  input  [5:0]   dispatch_limit,
  input  [5:0]   dispatch_reset,
  output         fetch_valid,
  output [4:0]   fetch_bank,
  output [6:0]   fetch_address,
  input          fetch_grant,
  input          word_valid,
  input  [63:0]  word_data,
  output         header_valid,
  output [127:0] header_data,
  input          header_taken,
  output         chunk_valid,
  output [127:0] chunk_data,
  output         chunk_last,
  output [6:0]   chunk_bits,
  output [6:0]   chunk_tag,
  input          chunk_taken
);

  // Tile record
  reg        header_pending;
  reg [6:0]  header_slot;
  reg [5:0]  header_beamlet;
  reg [15:0] header_sequence;
  reg [15:0] header_x;
  reg [15:0] header_y;
  reg [7:0]  header_drops;
  reg [5:0]  header_limit;
  reg [5:0]  header_reset;

  always @(posedge clk) begin
    if (reset)
      header_pending <= 1'b0;
    else if (dispatch_valid)
      header_pending <= 1'b1;
    else if (header_taken)
      header_pending <= 1'b0;
  end

  always @(posedge clk) begin
    if (dispatch_valid) begin
      header_slot <= dispatch_slot;
      header_beamlet <= dispatch_beamlet;
      header_sequence <= dispatch_sequence;
      header_x <= dispatch_x;
      header_y <= dispatch_y;
      header_drops <= dispatch_drops;
      header_limit <= dispatch_limit;
      header_reset <= dispatch_reset;
    end
  end

  assign header_valid = header_pending;
  assign header_data = {42'd0, header_reset, 2'd0, header_limit, header_drops, header_y,
                        header_x, header_sequence, 2'd0, header_beamlet, 1'b0, header_slot};

  // Keep the slot, LIMIT and RESET of the tile before the newest
  reg       newest_parity;
  reg [6:0] older_slot;
  reg [5:0] older_limit;
  reg [5:0] older_reset;

  always @(posedge clk) begin
    if (reset)
      newest_parity <= 1'b1;
    else if (dispatch_valid)
      newest_parity <= ~newest_parity;
  end

  always @(posedge clk) begin
    if (dispatch_valid) begin
      older_slot <= header_slot;
      older_limit <= header_limit;
      older_reset <= header_reset;
    end
  end

  // Fetch the tile's words, word 0 from bank 4 x (beamlet mod 8)
  wire fetch_active;
  wire word_popped;

  lane_fetch u_fetch (
    .clk              (clk),
    .reset            (reset),
    .dispatch_valid   (dispatch_valid),
    .dispatch_slot    (dispatch_slot),
    .dispatch_bank    ({dispatch_beamlet[2:0], 2'b00}),
    .word_popped      (word_popped),
    .fetch_active     (fetch_active),
    .fetch_valid      (fetch_valid),
    .fetch_bank       (fetch_bank),
    .fetch_address    (fetch_address),
    .fetch_grant      (fetch_grant)
  );

  assign lane_free = ~fetch_active & ~header_pending;

  // Stage F
  wire       issue_allowed;
  wire       issue;
  wire       issue_last;
  wire       pixel_valid;
  wire       pixel_parity;
  wire       pixel_last;
  wire [7:0] pixel_value;
  wire [7:0] pixel_left;
  wire [7:0] pixel_above;
  wire [7:0] pixel_above_left;
  wire [7:0] pixel_above_right;

  lane_pixel u_pixel (
    .clk               (clk),
    .reset             (reset),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .issue_allowed     (issue_allowed),
    .word_popped       (word_popped),
    .issue             (issue),
    .issue_last        (issue_last),
    .pixel_valid       (pixel_valid),
    .pixel_parity      (pixel_parity),
    .pixel_last        (pixel_last),
    .pixel_value       (pixel_value),
    .pixel_left        (pixel_left),
    .pixel_above       (pixel_above),
    .pixel_above_left  (pixel_above_left),
    .pixel_above_right (pixel_above_right)
  );

  // Stage C
  wire       update_valid;
  wire       update_parity;
  wire [7:0] update_context;
  wire       loop_valid;
  wire       loop_parity;
  wire [7:0] loop_context;
  wire       read_enable;
  wire [6:0] lookup_word;
  wire       context_valid;
  wire       context_parity;
  wire       context_last;
  wire [7:0] context_index;
  wire [7:0] context_pixel;
  wire [7:0] context_prediction;
  wire [7:0] context_difference;
  wire [2:0] context_match;

  lane_context u_context (
    .clk                (clk),
    .reset              (reset),
    .pixel_valid        (pixel_valid),
    .pixel_parity       (pixel_parity),
    .pixel_last         (pixel_last),
    .pixel_value        (pixel_value),
    .pixel_left         (pixel_left),
    .pixel_above        (pixel_above),
    .pixel_above_left   (pixel_above_left),
    .pixel_above_right  (pixel_above_right),
    .update_valid       (update_valid),
    .update_parity      (update_parity),
    .update_context     (update_context),
    .loop_valid         (loop_valid),
    .loop_parity        (loop_parity),
    .loop_context       (loop_context),
    .read_enable        (read_enable),
    .lookup_word        (lookup_word),
    .context_valid      (context_valid),
    .context_parity     (context_parity),
    .context_last       (context_last),
    .context_index      (context_index),
    .context_pixel      (context_pixel),
    .context_prediction (context_prediction),
    .context_difference (context_difference),
    .context_match      (context_match)
  );

  // Stages R and U
  wire [63:0] read_data;
  wire        write_enable;
  wire [6:0]  write_address;
  wire [63:0] write_data;
  wire [63:0] write_mask;
  wire        coder_valid;
  wire        coder_parity;
  wire        coder_last;
  wire [11:0] coder_a;
  wire [5:0]  coder_b;
  wire [5:0]  coder_n;
  wire [7:0]  coder_error;

  lane_statistics u_statistics (
    .clk                (clk),
    .reset              (reset),
    .pixel_parity       (pixel_parity),
    .lookup_word        (lookup_word),
    .context_valid      (context_valid),
    .context_parity     (context_parity),
    .context_last       (context_last),
    .context_index      (context_index),
    .context_pixel      (context_pixel),
    .context_prediction (context_prediction),
    .context_difference (context_difference),
    .context_match      (context_match),
    .read_data          (read_data),
    .newest_parity      (newest_parity),
    .newest_reset       (header_reset),
    .older_reset        (older_reset),
    .update_valid       (update_valid),
    .update_parity      (update_parity),
    .update_context     (update_context),
    .loop_valid         (loop_valid),
    .loop_parity        (loop_parity),
    .loop_context       (loop_context),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_mask         (write_mask),
    .coder_valid        (coder_valid),
    .coder_parity       (coder_parity),
    .coder_last         (coder_last),
    .coder_a            (coder_a),
    .coder_b            (coder_b),
    .coder_n            (coder_n),
    .coder_error        (coder_error)
  );

  ram_1r1w_128x64 u_stats (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (lookup_word),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // Stages K and P
  wire        code_valid;
  wire        code_parity;
  wire        code_last;
  wire [5:0]  code_length;
  wire [12:0] code_value;

  lane_coder u_coder (
    .clk           (clk),
    .reset         (reset),
    .coder_valid   (coder_valid),
    .coder_parity  (coder_parity),
    .coder_last    (coder_last),
    .coder_a       (coder_a),
    .coder_b       (coder_b),
    .coder_n       (coder_n),
    .coder_error   (coder_error),
    .newest_parity (newest_parity),
    .newest_limit  (header_limit),
    .older_limit   (older_limit),
    .code_valid    (code_valid),
    .code_parity   (code_parity),
    .code_last     (code_last),
    .code_length   (code_length),
    .code_value    (code_value)
  );

  // Track a tile end between stage F and its last chunk
  reg  tail_in_flight;
  wire tile_done;

  always @(posedge clk) begin
    if (reset)
      tail_in_flight <= 1'b0;
    else if (issue & issue_last)
      tail_in_flight <= 1'b1;
    else if (tile_done)
      tail_in_flight <= 1'b0;
  end

  // Stage B
  lane_packer u_packer (
    .clk              (clk),
    .reset            (reset),
    .code_valid       (code_valid),
    .code_parity      (code_parity),
    .code_last        (code_last),
    .code_length      (code_length),
    .code_value       (code_value),
    .newest_slot      (header_slot),
    .older_slot       (older_slot),
    .newest_parity    (newest_parity),
    .header_valid     (header_pending),
    .header_taken     (header_taken),
    .tile_end_pending (tail_in_flight | issue_last),
    .issue_allowed    (issue_allowed),
    .tile_done        (tile_done),
    .chunk_valid      (chunk_valid),
    .chunk_data       (chunk_data),
    .chunk_last       (chunk_last),
    .chunk_bits       (chunk_bits),
    .chunk_tag        (chunk_tag),
    .chunk_taken      (chunk_taken)
  );

endmodule
