// Key-point comparison case: the reference's functions built otherwise (an AND
// as NAND and inverter, the XOR chain grouped the other way, a renamed clock gate)
module cone_case(clk, a, b, c, en, scan_en, y);
  input clk;
  input a;
  input b;
  input c;
  input en;
  input scan_en;
  output y;
  wire gclk, n1, n2, n3, n5, q0, q1;
  ICGx1_ASAP7_75t_L clockgate_7 (.CLK(clk), .ENA(en), .SE(scan_en), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_L r0 (.D(n1), .CLK(gclk), .QN(q0));
  DFFHQNx1_ASAP7_75t_L r1 (.D(n3), .CLK(clk), .QN(q1));
  NAND2x1_ASAP7_75t_L g1 (.A(b), .B(a), .Y(n5));
  INVx1_ASAP7_75t_L g6 (.A(n5), .Y(n1));
  XNOR2x2_ASAP7_75t_L g2 (.A(c), .B(q0), .Y(n2));
  XOR2x2_ASAP7_75t_L g3 (.A(a), .B(b), .Y(n4));
  XNOR2x2_ASAP7_75t_L g4 (.A(n4), .B(n2), .Y(n3));
  NOR2x1_ASAP7_75t_L g5 (.A(q1), .B(q0), .Y(n6));
  INVx1_ASAP7_75t_L g7 (.A(n6), .Y(y));
endmodule
