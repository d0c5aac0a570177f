// Scan shift bench
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int MAX_CYCLES = 1 << 16;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic [15:0]  scan_in = 16'h0000;
  logic [15:0]  scan_out;
  logic [511:0] hdr_data;
  logic [63:0]  hdr_desc;
  logic         hdr_valid;
  logic         ring_out_vld;
  logic         ring_out_sop;
  logic [31:0]  ring_out_dat;
  logic [15:0]  stimulus [0:MAX_CYCLES-1];
  string        stimulus_file;
  string        response_file;
  int           cycles;
  int           response;

  // Run both clocks in phase at the 10 ns shift period
  always #5ns clk = ~clk;
  always #5ns ring_clk = ~ring_clk;

  // Hold shift mode with reset released
  pipit_ssm dut (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .rst_n        (1'b1),
    .hdr_data     (hdr_data),
    .hdr_desc     (hdr_desc),
    .hdr_valid    (hdr_valid),
    .hdr_ready    (1'b0),
    .port_start   (1'b0),
    .port_stop    (1'b0),
    .time_tick    (1'b0),
    .ring_in_vld  (1'b0),
    .ring_in_sop  (1'b0),
    .ring_in_dat  (32'h0000_0000),
    .ring_out_vld (ring_out_vld),
    .ring_out_sop (ring_out_sop),
    .ring_out_dat (ring_out_dat),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial begin
    // Read the arguments
    if (!$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("response=%s", response_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan flush: +stimulus=, +response= and +cycles= are needed");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan flush: %0d cycles asked, at most %0d", cycles, MAX_CYCLES);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    $display("scan flush: shifting %0d cycles", cycles);

    // Record scan_out, apply the next scan_in bits, then let one edge pass
    // Line t of the response holds scan_out after t rising edges.
    #1ns;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fdisplay(response, "%04h", scan_out);
      scan_in = stimulus[cycle];
      @(negedge clk);
      if (cycle % 1000 == 999) begin
        $display("scan flush: %0d cycles", cycle + 1);
      end
    end
    $fdisplay(response, "%04h", scan_out);
    $fclose(response);
    $display("scan flush: done");
    $finish;
  end

endmodule
