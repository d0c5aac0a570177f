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
  always_ff @(posedge clk) begin
    if (rst || clear_all) begin
      displacement <= '0;
    end else if (write_valid) begin
      displacement[write_stream] <= write_value;
    end
  end

endmodule
