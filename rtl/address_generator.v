// Pixel address generator

module address_generator (
  input              clk,
  input              reset,
  input              reset_in,
  input              beat_valid,
  input      [15:0]  beat_header,
  input      [63:0]  beat_data,
  input      [60:0]  beamlet_enable,
  input      [7:0]   scan_pitch,
  input      [5:0]   coder_limit,
  input      [5:0]   coder_reset,
  input      [975:0] origin_x,
  input      [975:0] origin_y,
  input      [127:0] slot_held,
  output reg         pixel_valid,
  output reg         pixel_frame,
  output reg [2:0]   pixel_group,
  output reg         pixel_pingpong,
  output reg [7:0]   pixel_position,
  output reg [7:0]   pixel_write,
  output reg [63:0]  pixel_data,
  output reg         tile_start,
  output     [127:0] tile_origin_x,
  output     [127:0] tile_origin_y,
  output reg [7:0]   tile_column,
  output reg [11:0]  tile_row,
  output reg [63:0]  tile_drops,
  output reg [15:0]  tile_sequence,
  output reg [5:0]   tile_limit,
  output reg [5:0]   tile_reset
);

  localparam GROUPS = 8;
  localparam BEAMLETS = 61;

  // Group state
  reg  [7:0]  position [0:GROUPS-1];
  reg         position_zero [0:GROUPS-1];
  reg         pingpong [0:GROUPS-1];
  reg         fresh [0:GROUPS-1];
  reg  [15:0] tile_index [0:GROUPS-1];
  reg  [7:0]  column [0:GROUPS-1];
  reg  [11:0] row [0:GROUPS-1];

  // Beamlet state
  reg  [BEAMLETS-1:0] active;
  reg  [7:0]  drop_count [0:BEAMLETS-1];
  reg         waiting;

  wire        pixel_beat;
  wire        frame;
  wire        handled;
  wire [2:0]  group;
  wire [7:0]  position_now;
  wire        start;
  wire        pingpong_now;
  wire        fresh_now;
  wire [8:0]  column_plus;
  wire [8:0]  pitch_tiles;
  wire        column_wrap;
  wire [7:0]  column_start;
  wire [11:0] row_start;
  wire [15:0] index_start;

  wire [63:0] enable_padded;
  wire [63:0] active_padded;
  wire [16*64-1:0] origin_x_padded;
  wire [16*64-1:0] origin_y_padded;
  wire [8*64-1:0]  drop_count_flat;

  wire [7:0]  enabled;
  wire [7:0]  held;
  wire [7:0]  take;
  wire [7:0]  drop;
  wire [7:0]  write;

  // Classify the beat
  assign pixel_beat = beat_valid & ~beat_header[15];
  assign frame = beat_header[14];
  assign handled = pixel_beat & (~waiting | frame);
  assign group = beat_header[2:0];

  // Take the group position
  // A frame-start beat sees every group at position 0. A group whose last
  // tile is complete toggles its ping/pong bit at its next tile start, as at
  // any tile start; a group in mid-tile starts again in the slot of the
  // partial tile that the frame start abandons. The first tile of a frame
  // thus never goes to the slot of the group's last complete tile. A flag
  // per group marks position 0, to keep a compare off the path to the drop
  // decision.
  assign position_now = frame ? 8'd0 : position[group];
  assign start = frame | position_zero[group];
  assign pingpong_now = pingpong[group] ^ position_zero[group];
  assign fresh_now = frame | fresh[group];

  // Step the tile coordinates
  assign column_plus = {1'b0, column[group]} + 9'd1;
  assign pitch_tiles = scan_pitch == 8'd0 ? 9'd256 : {1'b0, scan_pitch};
  assign column_wrap = column_plus >= pitch_tiles;
  assign column_start = (fresh_now | column_wrap) ? 8'd0 : column_plus[7:0];
  assign row_start = fresh_now ? 12'd0 : row[group] + {11'd0, column_wrap};
  assign index_start = fresh_now ? 16'd0 : tile_index[group] + 16'd1;

  // Pad the beamlet vectors to eight groups
  assign enable_padded = {3'b000, beamlet_enable};
  assign active_padded = {3'b000, active};
  assign origin_x_padded = {48'd0, origin_x};
  assign origin_y_padded = {48'd0, origin_y};

  genvar b;
  generate
    for (b = 0; b < 64; b = b + 1) begin : gen_drop_flat
      if (b < BEAMLETS) begin : gen_used
        assign drop_count_flat[8*b +: 8] = drop_count[b];
      end else begin : gen_unused
        assign drop_count_flat[8*b +: 8] = 8'd0;
      end
    end
  endgenerate

  // Decide each beamlet of the group
  // A tile start always takes the other slot than a tile that completed on
  // the previous beat, which the tracker does not count yet.
  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : gen_place
      localparam [2:0] PLACE = i;
      wire held_ping;
      wire held_pong;

      assign enabled[i] = enable_padded[8*group + i];
      assign held_ping = slot_held[{group, PLACE, 1'b0}];
      assign held_pong = slot_held[{group, PLACE, 1'b1}];
      assign held[i] = pingpong_now ? held_pong : held_ping;
      assign take[i] = enabled[i] & ~held[i];
      assign drop[i] = start & enabled[i] & held[i];
      assign write[i] = start ? take[i] : active_padded[8*group + i];
    end
  endgenerate

  // Keep the group state
  integer g;
  always @(posedge clk) begin
    if (reset) begin
      for (g = 0; g < GROUPS; g = g + 1) begin
        position[g] <= 8'd0;
        position_zero[g] <= 1'b1;
        pingpong[g] <= 1'b1;
        fresh[g] <= 1'b1;
      end
    end else if (handled) begin
      if (frame) begin
        for (g = 0; g < GROUPS; g = g + 1) begin
          position[g] <= 8'd0;
          position_zero[g] <= 1'b1;
          pingpong[g] <= pingpong[g] ^ ~position_zero[g];
          fresh[g] <= 1'b1;
        end
      end

      position[group] <= position_now + 8'd1;
      position_zero[group] <= position_now == 8'd255;
      pingpong[group] <= pingpong_now;

      if (start)
        fresh[group] <= 1'b0;
    end
  end

  // Keep the tile coordinates
  // They are not cleared by the reset, which sets fresh instead, so they
  // take no reset term: the reset reaches only flops that it clears.
  always @(posedge clk) begin
    if (handled & start) begin
      tile_index[group] <= index_start;
      column[group] <= column_start;
      row[group] <= row_start;
    end
  end

  // Keep the beamlet state
  generate
    for (b = 0; b < BEAMLETS; b = b + 1) begin : gen_beamlet
      localparam [5:0] BEAMLET = b;
      wire       selected;
      wire [7:0] drop_count_up;

      assign selected = handled & start & (group == BEAMLET[5:3]);
      assign drop_count_up = drop_count[b] == 8'd255 ? 8'd255 : drop_count[b] + 8'd1;

      always @(posedge clk) begin
        if (reset) begin
          active[b] <= 1'b0;
          drop_count[b] <= 8'd0;
        end else if (selected) begin
          active[b] <= take[BEAMLET[2:0]];

          if (take[BEAMLET[2:0]])
            drop_count[b] <= 8'd0;
          else if (drop[BEAMLET[2:0]])
            drop_count[b] <= drop_count_up;
        end
      end
    end
  endgenerate

  // Wait for a frame start after either reset
  always @(posedge clk) begin
    if (reset | reset_in)
      waiting <= 1'b1;
    else if (handled & frame)
      waiting <= 1'b0;
  end

  // Register the pixel beat
  always @(posedge clk) begin
    if (reset) begin
      pixel_valid <= 1'b0;
      pixel_write <= 8'd0;
      tile_start <= 1'b0;
    end else begin
      pixel_valid <= handled;
      pixel_write <= handled ? write : 8'd0;
      tile_start <= handled & start;
    end
  end

  always @(posedge clk) begin
    pixel_frame <= frame;
    pixel_group <= group;
    pixel_pingpong <= pingpong_now;
    pixel_position <= position_now;
    pixel_data <= beat_data;
  end

  // Register the tile record
  // The origins and the tile position are added in the tracker, to keep
  // the adders off this stage. The origins are selected one edge later,
  // by the registered group, because a configuration beat writes its
  // origin one edge late.
  generate
    for (i = 0; i < 8; i = i + 1) begin : gen_record
      always @(posedge clk) begin
        tile_drops[8*i +: 8] <= drop_count_flat[8*(8*group + i) +: 8];
      end

      assign tile_origin_x[16*i +: 16] = origin_x_padded[16*(8*pixel_group + i) +: 16];
      assign tile_origin_y[16*i +: 16] = origin_y_padded[16*(8*pixel_group + i) +: 16];
    end
  endgenerate

  always @(posedge clk) begin
    tile_column <= column_start;
    tile_row <= row_start;
    tile_sequence <= index_start;
    tile_limit <= coder_limit;
    tile_reset <= coder_reset;
  end

endmodule
