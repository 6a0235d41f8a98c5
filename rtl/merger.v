// Code stream merger

module merger #(
  parameter LANES = 12
) (
  input                      clk,
  input                      reset,

  input      [LANES-1:0]     header_valid,
  input      [LANES*128-1:0] header_data,
  output reg [LANES-1:0]     header_taken,

  input      [LANES-1:0]     chunk_valid,
  input      [LANES*128-1:0] chunk_data,
  input      [LANES-1:0]     chunk_last,
  input      [LANES*7-1:0]   chunk_bits,
  input      [LANES*7-1:0]   chunk_tag,
  output reg [LANES-1:0]     chunk_taken,

  output reg                 release_valid,
  output reg [6:0]           release_slot,

  output                     code_valid,
  input                      code_ready,
  output     [127:0]         code_data,
  output     [6:0]           code_tag,
  output                     code_header,
  output                     code_last,
  output     [6:0]           code_bits
);

  localparam BEAT_WIDTH = 144;

  integer lane;

  reg [LANES-1:0] pick_header;
  reg [LANES-1:0] pick_chunk;
  reg             pick_valid;
  reg             pick_is_header;
  wire            buffer_ready;

  // Hand the picked beat over while the buffer has room, so the lane
  // holds it until then and stands in for an entry
  always @(*) begin
    header_taken = pick_header & {LANES{buffer_ready}};
    chunk_taken = pick_chunk & {LANES{buffer_ready}};
  end

  // Skip the picked beat, because the lane drops it only at the end of
  // the cycle in which it is taken
  wire [LANES-1:0] header_request = header_valid & ~pick_header;
  wire [LANES-1:0] chunk_request = chunk_valid & ~pick_chunk;

  wire header_pending = |header_request;
  wire chunk_pending = |chunk_request;

  // Pick again once the current pick moves on
  wire pick_allowed = ~pick_valid | buffer_ready;

  // Send pending headers ahead of chunks
  wire [LANES-1:0] header_grant;
  wire [LANES-1:0] chunk_grant;

  round_robin_arbiter #(
    .WIDTH (LANES)
  ) u_header_arbiter (
    .clk        (clk),
    .reset      (reset),
    .request    (header_request),
    .last_grant (pick_header),
    .grant      (header_grant)
  );

  round_robin_arbiter #(
    .WIDTH (LANES)
  ) u_chunk_arbiter (
    .clk        (clk),
    .reset      (reset),
    .request    (chunk_request),
    .last_grant (pick_chunk),
    .grant      (chunk_grant)
  );

  // Register the pick
  always @(posedge clk) begin
    if (reset) begin
      pick_header <= {LANES{1'b0}};
      pick_chunk <= {LANES{1'b0}};
      pick_valid <= 1'b0;
      pick_is_header <= 1'b0;
    end else if (pick_allowed) begin
      pick_header <= header_grant;
      pick_chunk <= chunk_grant & {LANES{~header_pending}};
      pick_valid <= header_pending | chunk_pending;
      pick_is_header <= header_pending;
    end
  end

  // Select the picked beat with a one-hot AND-OR
  reg [127:0] data_selected;
  reg         last_selected;
  reg [6:0]   bits_selected;
  reg [6:0]   tag_selected;

  always @(*) begin
    data_selected = 128'd0;
    last_selected = 1'b0;
    bits_selected = 7'd0;
    tag_selected = 7'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      data_selected = data_selected | ({128{pick_header[lane]}} & header_data[lane*128 +: 128]);
      data_selected = data_selected | ({128{pick_chunk[lane]}} & chunk_data[lane*128 +: 128]);
      last_selected = last_selected | (pick_chunk[lane] & chunk_last[lane]);
      bits_selected = bits_selected | ({7{pick_chunk[lane]}} & chunk_bits[lane*7 +: 7]);
      tag_selected = tag_selected | ({7{pick_chunk[lane]}} & chunk_tag[lane*7 +: 7]);
    end
  end

  // Form the beat: data, tag, header, last, bits
  wire [6:0] beat_tag = pick_is_header ? data_selected[6:0] : tag_selected;
  wire [BEAT_WIDTH-1:0] beat = {data_selected, beat_tag, pick_is_header, last_selected, bits_selected};

  // Release the slot once its last chunk is in the buffer
  always @(posedge clk) begin
    if (reset)
      release_valid <= 1'b0;
    else
      release_valid <= pick_valid & buffer_ready & last_selected;
  end

  always @(posedge clk) begin
    release_slot <= tag_selected;
  end

  // Drive the east port from the skid buffer
  wire [BEAT_WIDTH-1:0] code_beat;

  skid_buffer #(
    .WIDTH       (BEAT_WIDTH),
    .RESET_WIDTH (16)
  ) u_output_buffer (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (pick_valid),
    .in_data   (beat),
    .in_ready  (buffer_ready),
    .out_valid (code_valid),
    .out_data  (code_beat),
    .out_ready (code_ready)
  );

  assign code_data = code_beat[143:16];
  assign code_tag = code_beat[15:9];
  assign code_header = code_beat[8];
  assign code_last = code_beat[7];
  assign code_bits = code_beat[6:0];

endmodule
