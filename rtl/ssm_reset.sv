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
  logic ring_clear;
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

  // Hold the core request until the ring's registers were seen cleared
  // A domain leaves reset only after the other domain's registers have been cleared, so a pulse that one
  // domain alone samples still resets both, and neither domain takes a FIFO pointer from the other before
  // that pointer was cleared. The core is in reset while either hold is set; the ring while its own hold
  // is set, and at one edge for the core's hold.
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

  // Clear the ring's registers on its own hold, and once on the core's hold
  // The core's hold, as the synchroniser gives it, clears the ring's registers at the next edge with no
  // register stage between: before the core's cleared FIFO pointers reach the ring's logic. It clears
  // them at that one edge only, so the ring node leaves reset within 48 ns of the release even for a
  // pulse that the core samples late in a ring_clk period; the core's registers were cleared before its
  // hold reached the ring, and stay so until the core has seen the ring's registers cleared.
  assign ring_clear = ring_hold | (ring_sees_core_hold & ~ring_reset);

  // Record that the ring's registers have been cleared
  // ring_reset is set at the edge at which the ring's registers clear, and holds while the ring sees the
  // core's hold; the core leaves reset only after it has seen ring_reset, so never while the ring side of
  // a FIFO still holds an old pointer.
  always_ff @(posedge ring_clk) begin
    ring_reset <= ring_clear | (ring_reset & ring_sees_core_hold);
  end

  // Bypass the handshake in test mode
  assign core_rst = test_mode ? ~rst_n : core_reset;
  assign ring_rst = test_mode ? ~rst_n : ring_clear;

endmodule
