// Pipit-SSM register ring master
module ssm_ring_master
  import pipit_ssm_bench_pkg::*;
(
  input  logic        ring_clk,
  output logic        ring_vld,
  output logic        ring_sop,
  output logic [31:0] ring_dat
);

  logic [31:0] words [$];
  int          next_word;

  initial begin
    ring_vld = 1'b0;
    ring_sop = 1'b0;
    ring_dat = 32'hFFFF_FFFF;
    next_word = 0;
  end

  // one word a cycle, half a cycle before the edge; packets queued back to back
  always @(negedge ring_clk) begin
    if (next_word >= words.size() && ring_requests.size() > 0) begin
      words = ring_requests.pop_front();
      next_word = 0;
    end
    if (next_word < words.size()) begin
      ring_vld = 1'b1;
      ring_sop = (next_word == 0);
      ring_dat = words[next_word];
      next_word++;
      if (next_word == words.size()) begin
        ring_sent++;
      end
    end else begin
      ring_vld = 1'b0;
      ring_sop = 1'b0;
      ring_dat = 32'hFFFF_FFFF;
    end
  end

endmodule
