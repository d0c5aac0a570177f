// Pipit-SSM header bus monitor
module ssm_header_monitor
  import pipit_ssm_bench_pkg::*;
(
  input  logic         clk,
  input  logic         hdr_valid,
  input  logic [511:0] hdr_data,
  input  logic [63:0]  hdr_desc,
  output logic         hdr_ready
);

  logic         early_valid;
  logic [511:0] early_data;
  logic [63:0]  early_desc;
  logic         held;
  logic [511:0] held_data;
  logic [63:0]  held_desc;

  initial begin
    hdr_ready = 1'b0;
    held = 1'b0;
    early_valid = 1'b0;
    early_data = '0;
    early_desc = '0;
    held_data = '0;
    held_desc = '0;
  end

  // sample the bus half a cycle before the edge, then choose ready for that edge
  always @(negedge clk) begin
    early_valid = hdr_valid;
    early_data = hdr_data;
    early_desc = hdr_desc;
    case (ready_mode)
      READY_LOW:    hdr_ready = 1'b0;
      READY_RANDOM: hdr_ready = (random_below(100) < ready_percent);
      default:      hdr_ready = 1'b1;
    endcase
  end

  // the edge: hold rules, then the transfer
  always @(posedge clk) begin
    cycle++;
    if (window_open) begin
      window_cycles++;
    end
    if (checking) begin
      if (hdr_valid !== 1'b0 && hdr_valid !== 1'b1) begin
        fail("hdr_valid is unknown");
      end

      // valid, data and descriptor must not follow ready within the cycle
      if (hdr_valid !== early_valid || (hdr_valid === 1'b1 && (hdr_data !== early_data || hdr_desc !== early_desc))) begin
        fail("hdr_valid, hdr_data or hdr_desc changed between the falling edge and the rising edge, with hdr_ready");
      end

      // a header not taken holds until it is
      if (held && !core_reset_window) begin
        if (hdr_valid !== 1'b1) begin
          fail($sformatf("hdr_valid fell while a header waited for hdr_ready (desc %016h)", held_desc));
        end else if (hdr_data !== held_data || hdr_desc !== held_desc) begin
          fail($sformatf("header changed while it waited for hdr_ready: desc %016h became %016h", held_desc, hdr_desc));
        end
      end

      if (core_quiet && hdr_valid === 1'b1) begin
        fail("hdr_valid is 1 while the core is in reset or idle after it");
      end

      if (hdr_valid === 1'b1 && hdr_ready === 1'b1) begin
        check_header(hdr_data, hdr_desc);
      end
      if (hdr_valid === 1'b1 && hdr_ready === 1'b0) begin
        stall_total++;
      end
      held = (hdr_valid === 1'b1 && hdr_ready === 1'b0);
      held_data = hdr_data;
      held_desc = hdr_desc;
    end else begin
      held = 1'b0;
    end
  end

endmodule
