// List index remainder steps
module ssm_list_modulo #(
  parameter int STEPS = 4
) (
  input  logic [7:0]       remainder_in,
  input  logic [STEPS-1:0] dividend_bits,
  input  logic [8:0]       divisor,
  output logic [7:0]       remainder_out
);

  logic [8:0] partial;

  // restoring division, one dividend bit a step, most significant first
  always_comb begin
    partial = {1'b0, remainder_in};
    for (int step = STEPS - 1; step >= 0; step--) begin
      partial = {partial[7:0], dividend_bits[step]};
      if (partial >= divisor) begin
        partial = partial - divisor;
      end
    end
    remainder_out = partial[7:0];
  end

endmodule
