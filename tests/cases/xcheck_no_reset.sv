// Top with an unreset header valid
module pipit_ssm #(
  parameter int NUM_MOD = 4
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,

  output logic [511:0] hdr_data,
  output logic [63:0]  hdr_desc,
  output logic         hdr_valid,
  input  logic         hdr_ready,

  input  logic         port_start,
  input  logic         port_stop,
  input  logic         time_tick,

  input  logic         ring_in_vld,
  input  logic         ring_in_sop,
  input  logic [31:0]  ring_in_dat,
  output logic         ring_out_vld,
  output logic         ring_out_sop,
  output logic [31:0]  ring_out_dat,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Hold the header valid from start to stop, with its reset missing
  always_ff @(posedge clk) begin
    if (port_stop) begin
      hdr_valid <= 1'b0;
    end else if (port_start) begin
      hdr_valid <= 1'b1;
    end
  end

  // Register the ring outputs with their reset
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_vld <= 1'b0;
      ring_out_sop <= 1'b0;
    end else begin
      ring_out_vld <= ring_in_vld;
      ring_out_sop <= ring_in_sop;
    end
  end

  assign hdr_data     = '0;
  assign hdr_desc     = '0;
  assign ring_out_dat = '0;
  assign scan_out     = '0;

endmodule
