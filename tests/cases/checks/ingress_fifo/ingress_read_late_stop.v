// Ingress FIFO read side, stopping one edge late

module ingress_read (
  input              clk,
  input              reset_core,
  input              reset_in,
  input      [591:0] fifo_words,
  input      [3:0]   write_pointer_gray,
  output reg         beat_valid,
  output     [15:0]  beat_header,
  output reg [63:0]  beat_data
);

  localparam WORD = 74;

  reg         reset_seen;
  reg  [3:0]  read_pointer;
  reg  [9:0]  header_bits;

  wire [3:0]  write_gray_synchronized;
  wire [3:0]  write_pointer_synchronized;
  wire        not_empty;
  wire [WORD-1:0] read_word;

  // Bring the write pointer across
  synchronizer #(
    .WIDTH (4)
  ) u_write_pointer (
    .clk      (clk),
    .data_in  (write_pointer_gray),
    .data_out (write_gray_synchronized)
  );

  // Convert Gray to binary
  assign write_pointer_synchronized[3] = write_gray_synchronized[3];
  assign write_pointer_synchronized[2] = write_pointer_synchronized[3] ^ write_gray_synchronized[2];
  assign write_pointer_synchronized[1] = write_pointer_synchronized[2] ^ write_gray_synchronized[1];
  assign write_pointer_synchronized[0] = write_pointer_synchronized[1] ^ write_gray_synchronized[0];

  // Select the oldest entry
  assign not_empty = read_pointer != write_pointer_synchronized;
  assign read_word = fifo_words[WORD*read_pointer[2:0] +: WORD];

  // Register the resets for the pointer
  // The pointer is not cleared by a reset, so it sees the resets only
  // through this flop, which is set from the first edge at which either is
  // asserted: every pointer flop then sees a reset on the same edge.
  always @(posedge clk) begin
    reset_seen <= reset_core | reset_in;
  end

  // Pop one beat per cycle
  // While either domain is in reset the pointer follows the synchronized
  // write pointer, which discards every beat that was in the FIFO, and
  // leaves it equal to the write pointer when both pointers were cleared.
  always @(posedge clk) begin
    if (reset_seen) begin
      read_pointer <= write_pointer_synchronized;
      beat_valid <= 1'b0;
    end else begin
      if (not_empty)
        read_pointer <= read_pointer + 4'd1;
      beat_valid <= not_empty;
    end
  end

  // Register the beat
  always @(posedge clk) begin
    if (not_empty) begin
      header_bits <= read_word[WORD-1:64];
      beat_data <= read_word[63:0];
    end
  end

  assign beat_header = {header_bits[9:8], 6'd0, header_bits[7:0]};

endmodule
