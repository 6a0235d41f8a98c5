// Tile slot tracker

module tile_tracker (
  input              clk,
  input              reset,
  input              scan_enable,
  input              pixel_valid,
  input              pixel_frame,
  input      [2:0]   pixel_group,
  input              pixel_pingpong,
  input      [7:0]   pixel_write,
  input              tile_start,
  input      [127:0] tile_origin_x,
  input      [127:0] tile_origin_y,
  input      [7:0]   tile_column,
  input      [11:0]  tile_row,
  input      [63:0]  tile_drops,
  input      [15:0]  tile_sequence,
  input      [5:0]   tile_limit,
  input      [5:0]   tile_reset,
  input              release_valid,
  input      [6:0]   release_slot,
  input      [127:0] pick_grant,
  input      [127:0] read_select,
  output     [127:0] slot_held,
  output     [127:0] slot_pending,
  output     [15:0]  read_x,
  output     [15:0]  read_y,
  output     [7:0]   read_drops,
  output     [15:0]  read_sequence,
  output     [5:0]   read_limit,
  output     [5:0]   read_reset
);

  // Beamlets 61 to 63 never take a tile, so their six slots are not built.
  localparam SLOTS = 122;
  localparam RECORD = 68;

  // The place part holds x, y and the drop count, the common part the
  // sequence, LIMIT and RESET.
  localparam PLACE_BITS = 40;
  localparam COMMON_BITS = 28;

  reg              release_seen;
  reg  [6:0]       release_number;
  reg  [PLACE_BITS*8-1:0] place_record;
  reg  [COMMON_BITS-1:0]  common_record;
  reg  [RECORD-1:0] read_record;
  wire [RECORD*SLOTS-1:0] records;

  // Register the release
  // The merger sits at the far edge, so its release is taken one cycle late.
  always @(posedge clk) begin
    if (reset)
      release_seen <= 1'b0;
    else
      release_seen <= release_valid;
  end

  always @(posedge clk) begin
    release_number <= release_slot;
  end

  // Stage the record of each place in the group
  // Write the record into its slot one edge after the beat, to let each
  // slot's clock gate take its enable straight from a flop. A slot is not
  // read until at least 255 beats later.
  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : gen_place
      wire [15:0] origin_x;
      wire [15:0] origin_y;
      wire [15:0] x;
      wire [15:0] y;

      assign origin_x = tile_origin_x[16*i +: 16];
      assign origin_y = tile_origin_y[16*i +: 16];
      assign x = {origin_x[15:4] + {4'd0, tile_column}, origin_x[3:0]};
      assign y = {origin_y[15:4] + tile_row, origin_y[3:0]};

      always @(posedge clk) begin
        place_record[PLACE_BITS*i +: PLACE_BITS] <= {x, y, tile_drops[8*i +: 8]};
      end
    end
  endgenerate

  always @(posedge clk) begin
    common_record <= {tile_sequence, tile_limit, tile_reset};
  end

  genvar s;
  generate
    for (s = 0; s < 128; s = s + 1) begin : gen_slot
      if (s < SLOTS) begin : gen_used
        localparam [6:0] SLOT = s;
        localparam [2:0] PLACE = SLOT[3:1];

        reg  [8:0]        count;
        reg               pending;
        reg               coding;
        reg               hold;
        reg  [RECORD-1:0] record;

        wire              record_clock;
        wire              increment;
        wire              abandon;
        wire              released;
        wire [8:0]        count_plus;

        // Decode the increment
        // All eight writes of a beat fall in one group and one ping/pong half.
        assign increment = pixel_write[PLACE] & (pixel_group == SLOT[6:4]) & (pixel_pingpong == SLOT[0]);
        assign abandon = pixel_valid & pixel_frame;
        assign released = release_seen & (release_number == SLOT);
        assign count_plus = count + 9'd1;

        // Count pixels and detect a full tile
        // A frame start clears a partial count before the beat's own
        // increment, which may restart the same slot.
        always @(posedge clk) begin
          if (reset) begin
            count <= 9'd0;
            pending <= 1'b0;
            coding <= 1'b0;
          end else begin
            if (count[8])
              count <= 9'd0;
            else if (abandon)
              count <= {8'd0, increment};
            else if (increment)
              count <= count_plus;

            pending <= (pending | count[8]) & ~pick_grant[s];
            coding <= (coding | pick_grant[s]) & ~released;
          end
        end

        // Capture the record after the first beat
        // The flop keeps the inverse of the gate enable, because the only
        // flop in use drives QN alone, which then meets the enable pin with
        // no inverter. It needs no reset, because tile_start is low from
        // the first edge of the domain reset.
        always @(posedge clk) begin
          hold <= ~(tile_start & increment);
        end

        clock_gate u_record_gate (
          .clk         (clk),
          .enable      (~hold),
          .test_enable (scan_enable),
          .clk_gated   (record_clock)
        );

        always @(posedge record_clock) begin
          record <= {place_record[PLACE_BITS*PLACE +: PLACE_BITS], common_record};
        end

        assign slot_held[s] = count[8] | pending | coding;
        assign slot_pending[s] = pending;
        assign records[RECORD*s +: RECORD] = record;
      end else begin : gen_unused
        assign slot_held[s] = 1'b0;
        assign slot_pending[s] = 1'b0;
      end
    end
  endgenerate

  // Read the chosen record
  // The select is one-hot, so the read is an AND-OR tree.
  integer r;
  always @(*) begin
    read_record = {RECORD{1'b0}};
    for (r = 0; r < SLOTS; r = r + 1)
      read_record = read_record | (records[RECORD*r +: RECORD] & {RECORD{read_select[r]}});
  end

  assign {read_x, read_y, read_drops, read_sequence, read_limit, read_reset} = read_record;

endmodule
