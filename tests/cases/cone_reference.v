// Key-point comparison case (scripts/feco_cones.py compare): the reference
module cone_case(clk, a, b, c, en, scan_en, y);
  input clk;
  input a;
  input b;
  input c;
  input en;
  input scan_en;
  output y;
  wire gclk, n1, n2, n3, q0, q1;
  ICGx1_ASAP7_75t_L clockgate_1 (.CLK(clk), .ENA(en), .SE(scan_en), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_L r0 (.D(n1), .CLK(gclk), .QN(q0));
  DFFHQNx1_ASAP7_75t_L r1 (.D(n3), .CLK(clk), .QN(q1));
  AND2x2_ASAP7_75t_L g1 (.A(a), .B(b), .Y(n1));
  XOR2x2_ASAP7_75t_L g2 (.A(a), .B(b), .Y(n2));
  XOR2x2_ASAP7_75t_L g3 (.A(n2), .B(c), .Y(n4));
  XOR2x2_ASAP7_75t_L g4 (.A(n4), .B(q0), .Y(n3));
  OR2x2_ASAP7_75t_L g5 (.A(q0), .B(q1), .Y(y));
endmodule
