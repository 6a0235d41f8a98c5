// Behavioural model of OR2x2_ASAP7_75t_R

module OR2x2_ASAP7_75t_R (
  output Y,
  input  A,
  input  B
);

  assign Y = A | B;

endmodule
