// Netlist with 40% SLVT cells across a repeated submodule

module pair (a, b, y);
  input a;
  input b;
  output y;
  wire n;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n));
  INVx2_ASAP7_75t_SL u_inv (.A(n), .Y(y));
  BUFx2_ASAP7_75t_R u_buf (.A(n), .Y());
endmodule

module top (clk, a, b, y);
  input clk;
  input a;
  input b;
  output [1:0] y;
  wire [1:0] p;
  pair u_first (.a(a), .b(b), .y(p[0]));
  pair u_second (.a(b), .b(a), .y(p[1]));
  DFFHQNx1_ASAP7_75t_R \y_reg[0] (.CLK(clk), .D(p[0]), .QN(y[0]));
  DFFHQNx1_ASAP7_75t_R \y_reg[1] (.CLK(clk), .D(p[1]), .QN(y[1]));
  TIELOx1_ASAP7_75t_R u_tie (.L());
  fakeregfile_128x64 u_ram (.rclk(clk));
endmodule
