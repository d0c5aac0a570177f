// Modifier apply, one header quarter
module ssm_apply_quarter #(
  parameter int NUM_MOD = 4
) (
  input  logic                     clk,
  input  logic                     load_template,
  input  logic                     load_header,

  input  logic [127:0]             template_rdata,
  output logic [127:0]             template_row,

  input  logic [NUM_MOD-1:0][15:0] modifier_value,
  input  logic [NUM_MOD-1:0][7:0]  modifier_select,
  input  logic [9:0]               stream,
  input  logic [31:0]              sequence_number,
  input  logic [2:0][7:0]          signature_select,
  input  logic [7:0]               l4_cover,
  input  logic [7:0]               l4_select,

  output logic [127:0]             header,
  output logic [18:0]              template_sum,
  output logic [15:0]              template_l4
);

  // words of this quarter, word 0 in the high bits
  logic [7:0][15:0] template_words;
  logic [7:0][15:0] header_words;
  logic [2:0][15:0] signature_value;
  logic [18:0]      covered_sum;
  logic [15:0]      l4_word;

  // Register the template row
  always_ff @(posedge clk) begin
    if (load_template) begin
      template_row <= template_rdata;
    end
  end

  // Name the signature words
  assign signature_value[0] = {6'd0, stream};
  assign signature_value[1] = sequence_number[31:16];
  assign signature_value[2] = sequence_number[15:0];

  // Apply modifiers, then the signature
  // The packed element 7 - word is quarter word "word"; a later lane wins over an earlier one.
  assign template_words = template_row;
  always_comb begin
    for (int word = 0; word < 8; word++) begin
      header_words[7 - word] = template_words[7 - word];
      for (int lane = 0; lane < NUM_MOD; lane++) begin
        if (modifier_select[lane][word]) begin
          header_words[7 - word] = modifier_value[lane];
        end
      end
      for (int field = 0; field < 3; field++) begin
        if (signature_select[field][word]) begin
          header_words[7 - word] = signature_value[field];
        end
      end
    end
  end

  // Sum the inverted template words of the L4 coverage
  // Masked terms in one sum let synthesis build a single adder tree.
  always_comb begin
    covered_sum = 19'd0;
    for (int word = 0; word < 8; word++) begin
      covered_sum = covered_sum + {3'd0, ~template_words[7 - word] & {16{l4_cover[word]}}};
    end
  end

  // Pick the template's L4 checksum word
  always_comb begin
    l4_word = 16'd0;
    for (int word = 0; word < 8; word++) begin
      if (l4_select[word]) begin
        l4_word = l4_word | template_words[7 - word];
      end
    end
  end

  // Register the quarter results
  always_ff @(posedge clk) begin
    if (load_header) begin
      header       <= header_words;
      template_sum <= covered_sum;
      template_l4  <= l4_word;
    end
  end

endmodule
