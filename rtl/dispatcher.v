// Tile dispatcher

module dispatcher #(
  parameter LANES = 12
) (
  input                  clk,
  input                  reset,
  input      [127:0]     slot_pending,
  input      [LANES-1:0] lane_free,
  input      [15:0]      read_x,
  input      [15:0]      read_y,
  input      [7:0]       read_drops,
  input      [15:0]      read_sequence,
  input      [5:0]       read_limit,
  input      [5:0]       read_reset,
  output     [127:0]     pick_grant,
  output     [127:0]     read_select,
  output reg [LANES-1:0] dispatch_valid,
  output reg [6:0]       dispatch_slot,
  output     [5:0]       dispatch_beamlet,
  output reg [15:0]      dispatch_sequence,
  output reg [15:0]      dispatch_x,
  output reg [15:0]      dispatch_y,
  output reg [7:0]       dispatch_drops,
  output reg [5:0]       dispatch_limit,
  output reg [5:0]       dispatch_reset
);

  reg  [LANES-1:0] lane_free_seen;
  reg  [LANES-1:0] dispatch_previous;
  reg              chosen_valid;
  reg  [127:0]     chosen;
  reg  [127:0]     priority_mask;

  wire [LANES-1:0] lane_ready;
  wire [LANES-1:0] lane_first;
  wire             advance;
  wire             pick_enable;
  wire [127:0]     pending_upper;
  wire [255:0]     search_vector;
  wire [255:0]     search_above;
  wire [255:0]     search;
  wire             upper_any;
  wire [127:0]     candidate;
  wire [6:0]       chosen_slot;
  wire             picked;

  // Mark the bits above the lowest set bit
  // The prefix is built over blocks of eight, so the pick stays shallow
  // enough for one cycle.
  function [7:0] above_eight;
    input [7:0] vector;
    reg   [7:0] above;
    begin
      above = vector << 1;
      above = above | (above << 1);
      above = above | (above << 2);
      above = above | (above << 4);
      above_eight = above;
    end
  endfunction

  function [31:0] above_blocks;
    input [31:0] vector;
    reg   [31:0] above;
    begin
      above = vector << 1;
      above = above | (above << 1);
      above = above | (above << 2);
      above = above | (above << 4);
      above = above | (above << 8);
      above = above | (above << 16);
      above_blocks = above;
    end
  endfunction

  function [255:0] above_slot;
    input [255:0] vector;
    reg   [31:0]  block_any;
    reg   [31:0]  block_below;
    integer k;
    begin
      for (k = 0; k < 32; k = k + 1)
        block_any[k] = |vector[8*k +: 8];
      block_below = above_blocks(block_any);
      for (k = 0; k < 32; k = k + 1)
        above_slot[8*k +: 8] = {8{block_below[k]}} | above_eight(vector[8*k +: 8]);
    end
  endfunction

  // Keep the lowest set bit
  function [255:0] lowest_slot;
    input [255:0] vector;
    begin
      lowest_slot = vector & ~above_slot(vector);
    end
  endfunction

  function [LANES-1:0] lowest_lane;
    input [LANES-1:0] vector;
    reg   [LANES-1:0] below;
    integer d;
    begin
      below = vector << 1;
      for (d = 1; d < LANES; d = d * 2)
        below = below | (below << d);
      lowest_lane = vector & ~below;
    end
  endfunction

  // Register the lane state
  // A lane drops lane_free one edge after its dispatch and the copy here
  // follows one edge later, so the last two dispatches are masked.
  always @(posedge clk) begin
    if (reset) begin
      lane_free_seen <= {LANES{1'b0}};
      dispatch_previous <= {LANES{1'b0}};
    end else begin
      lane_free_seen <= lane_free;
      dispatch_previous <= dispatch_valid;
    end
  end

  assign lane_ready = lane_free_seen & ~dispatch_valid & ~dispatch_previous;
  assign lane_first = lowest_lane(lane_ready);
  assign advance = chosen_valid & (|lane_ready);
  assign pick_enable = ~chosen_valid | advance;

  // Pick a pending slot round-robin
  // Slots above the last pick are searched first, as the low half of a
  // doubled vector, so no wide select follows the search. The next mask is
  // taken from the same prefix, so neither a mask decode nor an encoder sits
  // in this loop.
  assign pending_upper = slot_pending & priority_mask;
  assign search_vector = {slot_pending, pending_upper};
  assign search_above = above_slot(search_vector);
  assign search = search_vector & ~search_above;
  assign candidate = search[127:0] | search[255:128];
  assign upper_any = |pending_upper;
  assign picked = |slot_pending;
  assign pick_grant = pick_enable ? candidate : 128'd0;

  // Hold the chosen slot until a lane is free
  // With nothing pending the mask clears and the search starts again from
  // slot 0, which starves no slot because none is waiting.
  always @(posedge clk) begin
    if (reset) begin
      chosen_valid <= 1'b0;
      chosen <= 128'd0;
      priority_mask <= 128'd0;
    end else if (pick_enable) begin
      chosen_valid <= picked;
      chosen <= candidate;
      priority_mask <= upper_any ? search_above[127:0] : search_above[255:128];
    end
  end

  assign read_select = chosen;

  // Encode the chosen slot
  genvar j;
  genvar s;
  generate
    for (j = 0; j < 7; j = j + 1) begin : gen_encode
      wire [127:0] members;

      for (s = 0; s < 128; s = s + 1) begin : gen_member
        localparam [6:0] SLOT = s;

        assign members[s] = SLOT[j] & chosen[s];
      end

      assign chosen_slot[j] = |members;
    end
  endgenerate

  // Send the tile to the lowest free lane
  always @(posedge clk) begin
    if (reset)
      dispatch_valid <= {LANES{1'b0}};
    else
      dispatch_valid <= advance ? lane_first : {LANES{1'b0}};
  end

  always @(posedge clk) begin
    dispatch_slot <= chosen_slot;
    dispatch_sequence <= read_sequence;
    dispatch_x <= read_x;
    dispatch_y <= read_y;
    dispatch_drops <= read_drops;
    dispatch_limit <= read_limit;
    dispatch_reset <= read_reset;
  end

  assign dispatch_beamlet = dispatch_slot[6:1];

endmodule
