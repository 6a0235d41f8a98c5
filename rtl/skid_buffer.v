// Two-entry output skid buffer

module skid_buffer #(
  parameter WIDTH = 144,
  parameter RESET_WIDTH = 16
) (
  input                  clk,
  input                  reset,

  input                  in_valid,
  input      [WIDTH-1:0] in_data,
  output                 in_ready,

  output reg             out_valid,
  output reg [WIDTH-1:0] out_data,
  input                  out_ready
);

  reg             spare_valid;
  reg [WIDTH-1:0] spare_data;

  // Accept only while the spare entry is empty, so the ready is registered
  assign in_ready = ~spare_valid;

  wire in_fire = in_valid & ~spare_valid;

  // Prepare both next values from registers, so the late out_ready only
  // makes the final select
  wire             source_valid = spare_valid | in_valid;
  wire [WIDTH-1:0] source_data = spare_valid ? spare_data : in_data;
  wire [WIDTH-1:0] data_if_ready = source_valid ? source_data : out_data;
  wire [WIDTH-1:0] data_if_stalled = out_valid ? out_data : data_if_ready;

  // Refill the output register, spare entry first
  always @(posedge clk) begin
    if (reset)
      out_valid <= 1'b0;
    else if (out_ready)
      out_valid <= spare_valid | in_fire;
    else
      out_valid <= out_valid | in_fire;
  end

  always @(posedge clk) begin
    if (reset)
      out_data[RESET_WIDTH-1:0] <= {RESET_WIDTH{1'b0}};
    else if (out_ready)
      out_data[RESET_WIDTH-1:0] <= data_if_ready[RESET_WIDTH-1:0];
    else
      out_data[RESET_WIDTH-1:0] <= data_if_stalled[RESET_WIDTH-1:0];
  end

  always @(posedge clk) begin
    if (out_ready)
      out_data[WIDTH-1:RESET_WIDTH] <= data_if_ready[WIDTH-1:RESET_WIDTH];
    else
      out_data[WIDTH-1:RESET_WIDTH] <= data_if_stalled[WIDTH-1:RESET_WIDTH];
  end

  // Park a beat in the spare entry while the output is stalled
  always @(posedge clk) begin
    if (reset)
      spare_valid <= 1'b0;
    else if (out_ready || !out_valid)
      spare_valid <= 1'b0;
    else if (in_fire)
      spare_valid <= 1'b1;
  end

  // Copy every accepted beat into the spare entry, to keep out_ready off
  // its enables; the copy only counts when spare_valid is set
  always @(posedge clk) begin
    if (in_fire)
      spare_data <= in_data;
  end

endmodule
