// Reset control
module ssm_reset (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic core_rst,
  output logic ring_rst
);

  // core domain
  logic core_request_n;
  logic core_request;
  logic core_hold;
  logic core_reset;
  logic core_sees_ring_hold;
  logic core_sees_ring_reset;

  // ring domain
  logic ring_request_n;
  logic ring_request;
  logic ring_hold;
  logic ring_reset;
  logic ring_sees_core_hold;
  logic ring_sees_core_reset;

  // Synchronise the reset request into each domain
  ssm_sync u_core_request (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (core_request_n)
  );

  ssm_sync u_ring_request (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (ring_request_n)
  );

  assign core_request = ~core_request_n;
  assign ring_request = ~ring_request_n;

  // Synchronise each domain's hold into the other
  ssm_sync u_core_sees_ring_hold (
    .clk (clk),
    .rst (1'b0),
    .d   (ring_hold),
    .q   (core_sees_ring_hold)
  );

  ssm_sync u_ring_sees_core_hold (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (core_hold),
    .q   (ring_sees_core_hold)
  );

  // Synchronise each domain's reset into the other
  ssm_sync u_core_sees_ring_reset (
    .clk (clk),
    .rst (1'b0),
    .d   (ring_reset),
    .q   (core_sees_ring_reset)
  );

  ssm_sync u_ring_sees_core_reset (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (core_reset),
    .q   (ring_sees_core_reset)
  );

  // Hold the core request until the ring was seen in reset
  // A domain leaves reset only after the other was seen in reset, so a pulse that one domain alone
  // samples still resets both; each domain is in reset while either hold is set.
  always_ff @(posedge clk) begin
    if (core_request) begin
      core_hold <= 1'b1;
    end else if (core_sees_ring_reset) begin
      core_hold <= 1'b0;
    end
  end

  // Register the core reset
  always_ff @(posedge clk) begin
    core_reset <= core_hold | core_sees_ring_hold;
  end

  // Hold the ring request until the core was seen in reset
  always_ff @(posedge ring_clk) begin
    if (ring_request) begin
      ring_hold <= 1'b1;
    end else if (ring_sees_core_reset) begin
      ring_hold <= 1'b0;
    end
  end

  // Register the ring reset
  always_ff @(posedge ring_clk) begin
    ring_reset <= ring_hold | ring_sees_core_hold;
  end

  // Bypass the handshake in test mode
  assign core_rst = test_mode ? ~rst_n : core_reset;
  assign ring_rst = test_mode ? ~rst_n : ring_reset;

endmodule
