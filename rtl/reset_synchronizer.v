// Reset synchronizer

module reset_synchronizer (
  input  clk,
  input  reset_n,
  output reset
);

  reg stage_first;
  reg stage_second;

  // Assert at once, release two edges after the pin rises
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_second <= stage_first;
    end
  end

  assign reset = ~stage_second;

endmodule
