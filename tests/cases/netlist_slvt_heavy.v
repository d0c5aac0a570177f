// Netlist with too many SLVT cells
module pipit_ssm (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  NAND2x1_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
  NAND2x1_ASAP7_75t_SL u2 (.A(n1), .B(b), .Y(n2));
  INVx1_ASAP7_75t_L u3 (.A(n2), .Y(y));
endmodule
