// Scheduler port control
module ssm_port_ctrl
  import ssm_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  input  logic       port_start,
  input  logic       port_stop,
  input  logic       time_tick,

  input  logic       seeding_done,
  input  logic       drain_done,

  output logic [1:0] port_state,
  output logic       start_held,
  output logic       tick,
  output logic       begin_seeding,
  output logic       clear_wheel,
  output logic       ev_ignored_start
);

  logic start_pin;
  logic stop_pin;
  logic tick_pin;

  // register the pins before use
  always_ff @(posedge clk) begin
    if (rst) begin
      start_pin <= 1'b0;
      stop_pin  <= 1'b0;
      tick_pin  <= 1'b0;
    end else begin
      start_pin <= port_start;
      stop_pin  <= port_stop;
      tick_pin  <= time_tick;
    end
  end

  // a start in idle, or a held one, begins seeding unless a stop comes with it
  assign begin_seeding = (port_state == PORT_IDLE) & (start_pin | start_held) & ~stop_pin;

  // empty the wheel once draining finds everything idle
  assign clear_wheel = (port_state == PORT_DRAINING) & drain_done;

  // ticks count only while running
  assign tick = tick_pin & (port_state == PORT_RUNNING);

  // state machine
  always_ff @(posedge clk) begin
    if (rst) begin
      port_state       <= PORT_IDLE;
      start_held       <= 1'b0;
      ev_ignored_start <= 1'b0;
    end else begin
      ev_ignored_start <= 1'b0;

      unique case (port_state)
        PORT_IDLE: begin
          if (stop_pin) begin
            start_held <= 1'b0;
          end else if (begin_seeding) begin
            start_held <= 1'b0;
            port_state <= PORT_SEEDING;
          end
        end

        PORT_SEEDING: begin
          if (stop_pin) begin
            port_state <= PORT_DRAINING;
          end else begin
            ev_ignored_start <= start_pin;
            if (seeding_done) begin
              port_state <= PORT_RUNNING;
            end
          end
        end

        PORT_RUNNING: begin
          if (stop_pin) begin
            port_state <= PORT_DRAINING;
          end else begin
            ev_ignored_start <= start_pin;
          end
        end

        PORT_DRAINING: begin
          if (stop_pin) begin
            start_held <= 1'b0;
          end else if (start_pin) begin
            start_held <= 1'b1;
          end
          if (drain_done) begin
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

endmodule
