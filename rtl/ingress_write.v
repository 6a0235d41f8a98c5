// Ingress FIFO write side

module ingress_write (
  input              clk,
  input              reset_in,
  input              reset_core,
  input              pix_valid,
  input      [15:0]  pix_header,
  input      [63:0]  pix_data,
  output     [591:0] fifo_words,
  output reg [3:0]   write_pointer_gray
);

  localparam DEPTH = 8;
  localparam WORD = 74;

  reg          capture_valid;
  reg [9:0]    capture_header;
  reg [63:0]   capture_data;
  reg          reset_in_seen;
  reg          reset_core_seen;
  reg [3:0]    write_pointer;
  reg [WORD-1:0] storage [0:DEPTH-1];

  wire         write_enable;
  wire         pointer_clear;
  wire [3:0]   write_pointer_next;

  // Capture the pins
  // Only header bits 15, 14 and 7:0 carry meaning, so bits 13:8 are not kept.
  // The capture flop is the only one here whose next state the resets reach:
  // they are asserted asynchronously, and it is cleared while either is set.
  always @(posedge clk) begin
    capture_valid <= pix_valid & ~reset_in & ~reset_core;
    capture_header <= {pix_header[15:14], pix_header[7:0]};
    capture_data <= pix_data;
  end

  // Register the resets for the pointers
  // The pointers and the storage are not cleared by a reset of one domain, so
  // they take the resets only from flops of this clock: every one of them then
  // sees a reset on the same edge, and the Gray pointer moves by one step at a
  // time or, while both domains are in reset, to 0.
  always @(posedge clk) begin
    reset_in_seen <= reset_in;
    reset_core_seen <= reset_core;
  end

  // Write one entry per captured beat
  // A beat captured on the last edge before a reset asserts is still written;
  // the read side, which is then in reset too, discards it.
  assign write_enable = capture_valid;
  assign pointer_clear = reset_in_seen & reset_core_seen;
  assign write_pointer_next = write_pointer + 4'd1;

  always @(posedge clk) begin
    if (write_enable)
      storage[write_pointer[2:0]] <= {capture_header, capture_data};
  end

  // Advance the pointers
  // Clear them only while both domains are in reset, when the read side
  // follows the write pointer and sees no false count.
  always @(posedge clk) begin
    if (pointer_clear) begin
      write_pointer <= 4'd0;
      write_pointer_gray <= 4'd0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Flatten the storage
  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : gen_word
      assign fifo_words[WORD*i +: WORD] = storage[i];
    end
  endgenerate

endmodule
