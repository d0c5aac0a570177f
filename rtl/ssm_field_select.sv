// Header field word selects
module ssm_field_select (
  input  logic             clk,
  input  logic             load,

  input  logic [4:0]       ipv4_offset,
  input  logic [4:0]       l4_offset,
  input  logic [4:0]       signature_offset,
  input  logic             signature_enable,

  output logic [2:0][31:0] signature_select,
  output logic [31:0]      l4_cover,
  output logic [31:0]      l4_select
);

  // Register the signature word selects
  always_ff @(posedge clk) begin
    if (load) begin
      for (int field = 0; field < 3; field++) begin
        if (signature_enable) begin
          signature_select[field] <= 32'd1 << (signature_offset + 5'(field));
        end else begin
          signature_select[field] <= 32'd0;
        end
      end
    end
  end

  // Register the L4 coverage and checksum word
  // The L4 kind is not needed here: the template sum is only used when a kind is set.
  always_ff @(posedge clk) begin
    if (load) begin
      for (int word = 0; word < 32; word++) begin
        l4_cover[word] <= 6'(word) >= {1'b0, ipv4_offset} + 6'd6 && 5'(word) != l4_offset;
      end
      l4_select <= 32'd1 << l4_offset;
    end
  end

endmodule
