// Round-robin arbiter

module round_robin_arbiter #(
  parameter WIDTH = 12
) (
  input              clk,
  input              reset,
  input  [WIDTH-1:0] request,
  input  [WIDTH-1:0] last_grant,
  output [WIDTH-1:0] grant
);

  reg [WIDTH-1:0] after_last;

  // Prefer requesters after the last grant
  wire [WIDTH-1:0] request_after = request & after_last;
  wire             any_after = |request_after;

  // Isolate the lowest request of each set
  wire [WIDTH-1:0] first_after = request_after & (~request_after + 1'b1);
  wire [WIDTH-1:0] first_any = request & (~request + 1'b1);

  assign grant = any_after ? first_after : first_any;

  // Move the priority past the registered grant, a cycle late to keep
  // the update off the request path
  always @(posedge clk) begin
    if (reset)
      after_last <= {WIDTH{1'b1}};
    else if (|last_grant)
      after_last <= ~(last_grant | (last_grant - 1'b1));
  end

endmodule
