// Stream displacement flops
module ssm_displacement (
  input  logic       clk,
  input  logic       rst,
  input  logic       clear_all,

  input  logic [9:0] read_stream,
  output logic [4:0] read_value,

  input  logic       write_valid,
  input  logic [9:0] write_stream,
  input  logic [4:0] write_value
);

  // slots by which each stream was placed after its schedule
  logic [1023:0][4:0] displacement;

  // read the stream at the issue stage
  assign read_value = displacement[read_stream];

  // write a placement, clear all when the wheel empties
  // The stream decoder is written out: a write at a variable index of a packed
  // array is simulated wrongly after some netlist writers.
  always_ff @(posedge clk) begin
    if (rst || clear_all) begin
      displacement <= '0;
    end else begin
      for (int stream = 0; stream < 1024; stream++) begin
        if (write_valid && (write_stream == 10'(stream))) begin
          displacement[stream] <= write_value;
        end
      end
    end
  end

endmodule
