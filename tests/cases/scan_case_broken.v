// Scan chain test netlist with a broken chain
module pipit_ssm(clk, ring_clk, rst_n, hdr_data, hdr_desc, hdr_valid, hdr_ready, port_start,
    port_stop, time_tick, ring_in_vld, ring_in_sop, ring_in_dat, ring_out_vld, ring_out_sop, ring_out_dat,
    scan_en, test_mode, scan_in, scan_out);
  input clk;
  input ring_clk;
  input rst_n;
  output [511:0] hdr_data;
  output [63:0] hdr_desc;
  output hdr_valid;
  input hdr_ready;
  input port_start;
  input port_stop;
  input time_tick;
  input ring_in_vld;
  input ring_in_sop;
  input [31:0] ring_in_dat;
  output ring_out_vld;
  output ring_out_sop;
  output [31:0] ring_out_dat;
  input scan_en;
  input test_mode;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire clk_leaf;
  wire clk_gated;
  wire low;
  wire data_0;
  wire core_q_0;
  wire core_q_1;
  wire core_q_1_hold;
  wire core_q_2;
  wire core_q_3;
  wire core_q_4;
  wire ring_q_0;
  wire ring_q_1;
  wire ring_q_2;
  wire ring_q_3;
  wire fast_q_0;
  wire fast_q_1;
  wire fast_q_2;

  TIELOx1_ASAP7_75t_L tie_low (
    .L(low)
  );
  BUFx4_ASAP7_75t_L clkbuf_leaf (
    .Y(clk_leaf),
    .A(clk)
  );
  ICGx1_ASAP7_75t_L clock_gate (
    .GCLK(clk_gated),
    .ENA(port_start),
    .SE(scan_en),
    .CLK(clk_leaf)
  );
  NAND2xp5_ASAP7_75t_L data_gate (
    .Y(data_0),
    .A(hdr_ready),
    .B(core_q_4)
  );

  // chain 0 on clk through a clock buffer and a clock gate, with a hold buffer
  SDFHx1_ASAP7_75t_L \u_case.core[0]$_DFF_P_  (
    .QN(core_q_0),
    .CLK(clk_leaf),
    .D(data_0),
    .SE(scan_en),
    .SI(scan_in[0])
  );
  SDFHx1_ASAP7_75t_L \u_case.core[1]$_DFF_P_  (
    .QN(core_q_1),
    .CLK(clk_leaf),
    .D(core_q_0),
    .SE(scan_en),
    .SI(core_q_0)
  );
  BUFx2_ASAP7_75t_L hold_buffer (
    .Y(core_q_1_hold),
    .A(core_q_1)
  );
  SDFHx2_ASAP7_75t_L \u_case.core[2]$_DFF_P_  (
    .QN(core_q_2),
    .CLK(clk_gated),
    .D(core_q_1),
    .SE(scan_en),
    .SI(core_q_1_hold)
  );
  // Take the scan input of core[3] from core[1], so chain 0 is one flop short
  SDFHx1_ASAP7_75t_L \u_case.core[3]$_DFF_P_  (
    .QN(core_q_3),
    .CLK(clk_leaf),
    .D(core_q_2),
    .SE(scan_en),
    .SI(core_q_1)
  );
  SDFHx1_ASAP7_75t_L \u_case.core[4]$_DFF_P_  (
    .QN(core_q_4),
    .CLK(clk_gated),
    .D(core_q_3),
    .SE(scan_en),
    .SI(core_q_3)
  );

  // chain 1 on ring_clk
  SDFHx1_ASAP7_75t_L \u_case.ring[0]$_DFF_P_  (
    .QN(ring_q_0),
    .CLK(ring_clk),
    .D(ring_in_vld),
    .SE(scan_en),
    .SI(scan_in[1])
  );
  SDFHx1_ASAP7_75t_L \u_case.ring[1]$_DFF_P_  (
    .QN(ring_q_1),
    .CLK(ring_clk),
    .D(ring_q_0),
    .SE(scan_en),
    .SI(ring_q_0)
  );
  SDFHx1_ASAP7_75t_L \u_case.ring[2]$_DFF_P_  (
    .QN(ring_q_2),
    .CLK(ring_clk),
    .D(ring_q_1),
    .SE(scan_en),
    .SI(ring_q_1)
  );
  SDFHx1_ASAP7_75t_L \u_case.ring[3]$_DFF_P_  (
    .QN(ring_q_3),
    .CLK(ring_clk),
    .D(ring_q_2),
    .SE(scan_en),
    .SI(ring_q_2)
  );

  // chain 2 on clk in SLVT cells
  SDFHx1_ASAP7_75t_SL \u_case.fast[0]$_DFF_P_  (
    .QN(fast_q_0),
    .CLK(clk),
    .D(time_tick),
    .SE(scan_en),
    .SI(scan_in[2])
  );
  SDFHx1_ASAP7_75t_SL \u_case.fast[1]$_DFF_P_  (
    .QN(fast_q_1),
    .CLK(clk),
    .D(fast_q_0),
    .SE(scan_en),
    .SI(fast_q_0)
  );
  SDFHx1_ASAP7_75t_SL \u_case.fast[2]$_DFF_P_  (
    .QN(fast_q_2),
    .CLK(clk),
    .D(fast_q_1),
    .SE(scan_en),
    .SI(fast_q_1)
  );

  BUFx4_ASAP7_75t_L scan_out_buffer_0 (
    .Y(scan_out[0]),
    .A(core_q_4)
  );
  BUFx4_ASAP7_75t_L scan_out_buffer_1 (
    .Y(scan_out[1]),
    .A(ring_q_3)
  );
  BUFx4_ASAP7_75t_L scan_out_buffer_2 (
    .Y(scan_out[2]),
    .A(fast_q_2)
  );
  assign scan_out[3] = low;
  assign scan_out[4] = low;
  assign scan_out[5] = low;
  assign scan_out[6] = low;
  assign scan_out[7] = low;
  assign scan_out[8] = low;
  assign scan_out[9] = low;
  assign scan_out[10] = low;
  assign scan_out[11] = low;
  assign scan_out[12] = low;
  assign scan_out[13] = low;
  assign scan_out[14] = low;
  assign scan_out[15] = low;
endmodule
