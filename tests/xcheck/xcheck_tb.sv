// Reset unknown-value bench
`timescale 1ns/1ps

module xcheck_tb;

  // Hold rst_n low this long, far more than the 24 ns minimum, so both domains are in reset.
  localparam realtime RESET_LOW = 200ns;

  // Judge from this time on: each domain passes its reset request through two
  // synchroniser stages, a hold flop and a reset register before the output
  // registers see it, five ring_clk edges (40 ns) at most.
  localparam realtime JUDGE_START = 100ns;

  localparam realtime RUN_AFTER_RELEASE = 3000ns;
  localparam int REPORT_LIMIT = 5;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [511:0] hdr_data;
  logic [63:0]  hdr_desc;
  logic         hdr_valid;
  logic         hdr_ready = 1'b0;
  logic         ring_out_vld;
  logic         ring_out_sop;
  logic [31:0]  ring_out_dat;
  logic [15:0]  scan_out;
  logic         judging = 1'b0;
  int           core_samples = 0;
  int           ring_samples = 0;
  int           unknown_count = 0;

  // Run both clocks
  always #0.588ns clk = ~clk;
  always #4ns ring_clk = ~ring_clk;

  // Keep the port idle, since reset leaves the memories unwritten
  pipit_ssm dut (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .rst_n        (rst_n),
    .hdr_data     (hdr_data),
    .hdr_desc     (hdr_desc),
    .hdr_valid    (hdr_valid),
    .hdr_ready    (hdr_ready),
    .port_start   (1'b0),
    .port_stop    (1'b0),
    .time_tick    (1'b0),
    .ring_in_vld  (1'b0),
    .ring_in_sop  (1'b0),
    .ring_in_dat  (32'h0000_0000),
    .ring_out_vld (ring_out_vld),
    .ring_out_sop (ring_out_sop),
    .ring_out_dat (ring_out_dat),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  // Drive hdr_ready with known random values
  always @(negedge clk) begin
    hdr_ready <= 1'($urandom_range(1));
  end

  // Record one unknown sample
  task automatic report_unknown(input string name, input logic value);
    unknown_count++;
    if (unknown_count <= REPORT_LIMIT) begin
      $display("xcheck: %s is %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  // Sample the core output at every clk edge
  always @(posedge clk) begin
    if (judging) begin
      core_samples++;
      if ($isunknown(hdr_valid)) begin
        report_unknown("hdr_valid", hdr_valid);
      end
    end
  end

  // Sample the ring outputs at every ring_clk edge
  always @(posedge ring_clk) begin
    if (judging) begin
      ring_samples++;
      if ($isunknown(ring_out_vld)) begin
        report_unknown("ring_out_vld", ring_out_vld);
      end
      if ($isunknown(ring_out_sop)) begin
        report_unknown("ring_out_sop", ring_out_sop);
      end
    end
  end

  initial begin
    $display("xcheck: rst_n low, both clocks running");

    // Start judging once reset has acted
    #(JUDGE_START);
    judging = 1'b1;
    $display("xcheck: judging from %0.1f ns", $realtime);

    // Release reset
    #(RESET_LOW - JUDGE_START);
    rst_n = 1'b1;
    $display("xcheck: rst_n released at %0.1f ns", $realtime);

    // Run with idle inputs
    #(RUN_AFTER_RELEASE);
    $display("xcheck: %0d clk and %0d ring_clk samples judged", core_samples, ring_samples);
    if (unknown_count == 0) begin
      $display("xcheck: PASS");
    end else begin
      $display("xcheck: FAIL, %0d unknown samples", unknown_count);
    end
    $finish;
  end

endmodule
