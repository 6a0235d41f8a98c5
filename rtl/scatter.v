// Tile bank scatter

module scatter (
  input               clk,
  input               reset,
  input       [2:0]   pixel_group,
  input               pixel_pingpong,
  input       [7:0]   pixel_position,
  input       [7:0]   pixel_write,
  input       [63:0]  pixel_data,
  output      [31:0]  bank_write_enable,
  output      [223:0] bank_write_address,
  output      [2047:0] bank_write_data,
  output      [2047:0] bank_write_mask
);

  localparam BANKS = 32;

  // First stage, beside the address generator
  reg  [7:0]  write_first;
  reg  [2:0]  group_first;
  reg         pingpong_first;
  reg  [4:0]  word_first;
  reg  [2:0]  byte_first;
  reg  [63:0] data_first;

  always @(posedge clk) begin
    if (reset)
      write_first <= 8'd0;
    else
      write_first <= pixel_write;
  end

  always @(posedge clk) begin
    group_first <= pixel_group;
    pingpong_first <= pixel_pingpong;
    word_first <= pixel_position[7:3];
    byte_first <= pixel_position[2:0];
    data_first <= pixel_data;
  end

  // Second stage, beside each bank
  // Bank k takes beamlet place i when k = word + 4i mod 32, so only the
  // banks with k mod 4 = word mod 4 are written and i = (k / 4 - word / 4) mod 8.
  // This stage holds the inverse of each bank input, because every flop in
  // use drives QN alone, which then meets the bank pins with no inverter.
  genvar k;
  generate
    for (k = 0; k < BANKS; k = k + 1) begin : gen_bank
      localparam [4:0] BANK = k;

      wire [2:0] place;
      reg        enable_inverse;
      reg  [6:0] address_inverse;
      reg  [7:0] data_inverse;
      reg  [7:0] lane_inverse;

      assign place = BANK[4:2] - word_first[4:2];

      // Select the write by AND-OR rather than by index
      // word_first has no reset, and an index that is still unknown after
      // reset would make the enable unknown although no write is pending.

      always @(posedge clk) begin
        if (reset)
          enable_inverse <= 1'b1;
        else
          enable_inverse <= ~(|(write_first & (8'd1 << place)) & (word_first[1:0] == BANK[1:0]));
      end

      always @(posedge clk) begin
        address_inverse <= ~{group_first, place, pingpong_first};
        data_inverse <= ~data_first[8*place +: 8];
        lane_inverse <= ~(8'd1 << byte_first);
      end

      // Replicate the byte and its lane
      assign bank_write_enable[k] = ~enable_inverse;
      assign bank_write_address[7*k +: 7] = ~address_inverse;
      assign bank_write_data[64*k +: 64] = ~{8{data_inverse}};
      assign bank_write_mask[64*k +: 64] = ~{{8{lane_inverse[7]}}, {8{lane_inverse[6]}},
                                             {8{lane_inverse[5]}}, {8{lane_inverse[4]}},
                                             {8{lane_inverse[3]}}, {8{lane_inverse[2]}},
                                             {8{lane_inverse[1]}}, {8{lane_inverse[0]}}};
    end
  endgenerate

endmodule
