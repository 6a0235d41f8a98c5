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
  reg [3:0]    write_pointer;
  reg [WORD-1:0] storage [0:DEPTH-1];

  wire         write_enable;
  wire [3:0]   write_pointer_next;

  // Capture the pins
  // Only header bits 15, 14 and 7:0 carry meaning, so bits 13:8 are not kept.
  always @(posedge clk) begin
    capture_valid <= pix_valid & ~reset_in & ~reset_core;
    capture_header <= {pix_header[15:14], pix_header[7:0]};
    capture_data <= pix_data;
  end

  // Write one entry per beat
  assign write_enable = capture_valid & ~reset_in & ~reset_core;
  assign write_pointer_next = write_pointer + 4'd1;

  always @(posedge clk) begin
    if (write_enable)
      storage[write_pointer[2:0]] <= {capture_header, capture_data};
  end

  // Advance the pointers
  // Clear them only while both domains are in reset, so that the Gray
  // pointer seen by the core never moves by more than one bit.
  always @(posedge clk) begin
    if (reset_in & reset_core) begin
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
