// Lane Golomb coder

module lane_coder (
  input             clk,
  input             reset,
  input             coder_valid,
  input             coder_parity,
  input             coder_last,
  input      [11:0] coder_a,
  input      [5:0]  coder_b,
  input      [5:0]  coder_n,
  input      [7:0]  coder_error,
  input             newest_parity,
  input      [5:0]  newest_limit,
  input      [5:0]  older_limit,
  output reg        code_valid,
  output reg        code_parity,
  output reg        code_last,
  output reg [5:0]  code_length,
  output reg [12:0] code_value
);

  integer i;

  // Find the least k with N x 2^k >= A
  reg [11:0] covers;
  reg [3:0]  parameter_k;

  always @(*) begin
    for (i = 0; i < 12; i = i + 1)
      covers[i] = ({12'd0, coder_n} << i) >= {6'd0, coder_a};
  end

  always @(*) begin
    parameter_k = 4'd12;
    for (i = 11; i >= 0; i = i - 1) begin
      if (covers[i])
        parameter_k = i[3:0];
    end
  end

  // Map the error, using the swapped order when 2B <= -N at k = 0
  wire [7:0] twice_b_plus_n = {coder_b[5], coder_b, 1'b0} + {2'd0, coder_n};
  wire       bias_low = twice_b_plus_n[7] | (twice_b_plus_n == 8'd0);
  wire       swapped = (parameter_k == 4'd0) & bias_low;
  wire [7:0] mapped = {coder_error[6:0] ^ {7{coder_error[7]}}, coder_error[7] ^ swapped};

  reg        split_valid;
  reg        split_parity;
  reg        split_last;
  reg [3:0]  split_k;
  reg [7:0]  split_mapped;
  reg [5:0]  split_limit;

  always @(posedge clk) begin
    if (reset)
      split_valid <= 1'b0;
    else
      split_valid <= coder_valid;
  end

  always @(posedge clk) begin
    split_parity <= coder_parity;
    split_last <= coder_last;
    split_k <= parameter_k;
    split_mapped <= mapped;
    split_limit <= (coder_parity == newest_parity) ? newest_limit : older_limit;
  end

  // Form the code word, or the escape of LIMIT bits
  wire [7:0]  quotient = split_mapped >> split_k;
  wire [5:0]  unary_limit = split_limit - 6'd9;
  wire        escape = quotient >= {2'd0, unary_limit};
  wire [5:0]  plain_length = quotient[5:0] + {2'd0, split_k} + 6'd1;
  wire [12:0] low_mask = (13'd1 << split_k) - 13'd1;
  wire [12:0] plain_value = (13'd1 << split_k) | ({5'd0, split_mapped} & low_mask);
  wire [7:0]  escape_byte = split_mapped - 8'd1;
  wire [12:0] escape_value = {4'd0, 1'b1, escape_byte};

  always @(posedge clk) begin
    if (reset)
      code_valid <= 1'b0;
    else
      code_valid <= split_valid;
  end

  always @(posedge clk) begin
    code_parity <= split_parity;
    code_last <= split_last;
    code_length <= escape ? split_limit : plain_length;
    code_value <= escape ? escape_value : plain_value;
  end

endmodule
