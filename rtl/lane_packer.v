// Lane bit packer and chunk queue

module lane_packer (
  input              clk,
  input              reset,
  input              code_valid,
  input              code_parity,
  input              code_last,
  input      [5:0]   code_length,
  input      [12:0]  code_value,
  input      [6:0]   newest_slot,
  input      [6:0]   older_slot,
  input              newest_parity,
  input              header_valid,
  input              header_taken,
  input              tile_end_pending,
  output             issue_allowed,
  output             tile_done,
  output             chunk_valid,
  output     [127:0] chunk_data,
  output             chunk_last,
  output     [6:0]   chunk_bits,
  output     [6:0]   chunk_tag,
  input              chunk_taken
);

  localparam CHUNK_ENTRIES = 4;

  integer i;

  // Advance the fill position
  reg [6:0] fill;

  wire [7:0] end_position = {1'b0, fill} + {2'd0, code_length};
  wire [7:0] window_shift = 8'd160 - end_position;

  always @(posedge clk) begin
    if (reset)
      fill <= 7'd0;
    else if (code_valid)
      fill <= code_last ? 7'd0 : end_position[6:0];
  end

  reg        pack_valid;
  reg        pack_parity;
  reg        pack_last;
  reg [7:0]  pack_end;
  reg [7:0]  pack_shift;
  reg [12:0] pack_value;
  reg [6:0]  pack_tag;

  always @(posedge clk) begin
    if (reset)
      pack_valid <= 1'b0;
    else
      pack_valid <= code_valid;
  end

  always @(posedge clk) begin
    pack_parity <= code_parity;
    pack_last <= code_last;
    pack_end <= end_position;
    pack_shift <= window_shift;
    pack_value <= code_valid ? code_value : 13'd0;
    pack_tag <= (code_parity == newest_parity) ? newest_slot : older_slot;
  end

  // Place the code word behind the bits already packed
  wire [159:0] window = {147'd0, pack_value} << pack_shift;

  reg [127:0] buffer;
  reg         flush_pending;
  reg [6:0]   flush_bits;
  reg [6:0]   flush_tag;
  reg         flush_parity;

  wire pack_push = pack_valid & (pack_end[7] | pack_last);
  wire spill = pack_last & pack_end[7] & (pack_end[6:0] != 7'd0);
  wire push = flush_pending | pack_push;

  wire [127:0] push_data = flush_pending ? buffer : buffer | window[159:32];
  wire         push_last = flush_pending | (pack_last & ~spill);
  wire [6:0]   push_bits = flush_pending ? flush_bits : pack_end[7] ? 7'd0 : pack_end[6:0];
  wire [6:0]   push_tag = flush_pending ? flush_tag : pack_tag;
  wire         push_parity = flush_pending ? flush_parity : pack_parity;

  assign tile_done = flush_pending | (pack_valid & pack_last & ~spill);

  // Hold back a tile's last partial chunk by one cycle when a full chunk goes first
  always @(posedge clk) begin
    if (reset)
      flush_pending <= 1'b0;
    else
      flush_pending <= pack_valid & spill;
  end

  always @(posedge clk) begin
    flush_bits <= pack_end[6:0];
    flush_tag <= pack_tag;
    flush_parity <= pack_parity;
  end

  always @(posedge clk) begin
    if (reset)
      buffer <= 128'd0;
    else if (flush_pending)
      buffer <= window[159:32];
    else if (pack_push)
      buffer <= {window[31:0], 96'd0};
    else if (pack_valid)
      buffer <= buffer | window[159:32];
  end

  // Queue the chunks in a ring
  reg [127:0] entry_data [0:CHUNK_ENTRIES - 1];
  reg         entry_last [0:CHUNK_ENTRIES - 1];
  reg [6:0]   entry_bits [0:CHUNK_ENTRIES - 1];
  reg [6:0]   entry_tag [0:CHUNK_ENTRIES - 1];
  reg         entry_held [0:CHUNK_ENTRIES - 1];
  reg [1:0]   write_pointer;
  reg [1:0]   read_pointer;
  reg [2:0]   chunk_count;

  // Hold a chunk while its tile's header waits for the merger
  wire push_held = header_valid & ~header_taken & (push_parity == newest_parity);

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      chunk_count <= 3'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (chunk_taken)
        read_pointer <= read_pointer + 2'd1;
      chunk_count <= chunk_count + {2'd0, push} - {2'd0, chunk_taken};
    end
  end

  always @(posedge clk) begin
    if (push) begin
      entry_data[write_pointer] <= push_data;
      entry_last[write_pointer] <= push_last;
      entry_bits[write_pointer] <= push_bits;
      entry_tag[write_pointer] <= push_tag;
    end
  end

  always @(posedge clk) begin
    for (i = 0; i < CHUNK_ENTRIES; i = i + 1) begin
      if (push & (write_pointer == i[1:0]))
        entry_held[i] <= push_held;
      else if (header_taken)
        entry_held[i] <= 1'b0;
    end
  end

  assign chunk_valid = (chunk_count != 3'd0) & ~entry_held[read_pointer];
  assign chunk_data = entry_data[read_pointer];
  assign chunk_last = entry_last[read_pointer];
  assign chunk_bits = entry_bits[read_pointer];
  assign chunk_tag = entry_tag[read_pointer];

  // Admit a pixel only while the queue can take every chunk still to come. At most seven
  // pixels are not yet counted in fill. At 32 bits each they complete one chunk, or two once
  // fill reaches 32, and a tile end among them adds the partial chunk of its flush.
  wire [2:0] fill_chunks = (fill >= 7'd32) ? 3'd2 : 3'd1;
  wire [3:0] committed = {1'b0, chunk_count} + {3'd0, pack_push} + {3'd0, tile_end_pending} + {1'b0, fill_chunks};

  assign issue_allowed = committed <= CHUNK_ENTRIES;

endmodule
