// Header CRC words and checksums
module ssm_checksum (
  input  logic             clk,
  input  logic             load_first,
  input  logic             load_sum,

  input  logic [511:0]     header,
  input  logic [3:0][18:0] template_sum,
  input  logic [3:0][15:0] template_l4,
  input  logic [31:0]      crc,

  input  logic [4:0]       sum_ipv4_offset,
  input  logic [4:0]       sum_l4_offset,
  input  logic [4:0]       sum_signature_offset,
  input  logic             sum_signature_enable,

  input  logic [4:0]       out_ipv4_offset,
  input  logic             out_ipv4_enable,
  input  logic [4:0]       out_l4_offset,
  input  logic [1:0]       out_l4_kind,

  output logic [511:0]     header_out
);

  // L4 kinds
  localparam logic [1:0] KIND_UDP = 2'd1;
  localparam logic [1:0] KIND_TCP = 2'd2;

  // template side of the L4 update
  logic [15:0]       template_old;
  logic [21:0]       template_total;

  // stage beside the first CRC stage
  logic [511:0]      first_header;
  logic [21:0]       first_total;
  logic [15:0]       first_old;

  // first sum stage
  logic [31:0][15:0] crc_words;
  logic [4:0]        crc_high_word;
  logic [4:0]        crc_low_word;
  logic [31:0]       ipv4_select;
  logic [31:0]       l4_cover;
  logic [3:0][18:0]  ipv4_quarter;
  logic [3:0][18:0]  l4_quarter;
  logic [31:0][15:0] summed_words;
  logic [3:0][18:0]  ipv4_partial;
  logic [3:0][18:0]  l4_partial;
  logic [21:0]       summed_total;
  logic [15:0]       summed_old;

  // second sum stage
  logic [20:0]       ipv4_total;
  logic [22:0]       l4_total;
  logic [15:0]       ipv4_checksum;
  logic [15:0]       l4_checksum;
  logic [15:0]       l4_value;
  logic [4:0]        ipv4_checksum_word;
  logic [31:0][15:0] out_words;

  // Fold the carries above bit 15 back in
  // Two steps suffice for these sums; the result is zero only for a zero total.
  function automatic logic [15:0] fold(logic [22:0] total);
    logic [16:0] once;
    once = {1'b0, total[15:0]} + {10'd0, total[22:16]};
    return once[15:0] + {15'd0, once[16]};
  endfunction

  // Add the quarters' template sums and the inverted old checksum
  always_comb begin
    template_old   = template_l4[0] | template_l4[1] | template_l4[2] | template_l4[3];
    template_total = {3'd0, template_sum[0]} + {3'd0, template_sum[1]}
                   + {3'd0, template_sum[2]} + {3'd0, template_sum[3]}
                   + {6'd0, ~template_old};
  end

  // Register the header and the template side beside the CRC partials
  always_ff @(posedge clk) begin
    if (load_first) begin
      first_header <= header;
      first_total  <= template_total;
      first_old    <= template_old;
    end
  end

  // Write the CRC words
  // Word w is the packed element 31 - w.
  assign crc_high_word = sum_signature_offset + 5'd3;
  assign crc_low_word  = sum_signature_offset + 5'd4;
  always_comb begin
    crc_words = first_header;
    if (sum_signature_enable) begin
      crc_words[5'd31 - crc_high_word] = crc[31:16];
      crc_words[5'd31 - crc_low_word]  = crc[15:0];
    end
  end

  // Select the IPv4 header words and the L4 coverage
  // IPv4 words are IO to IO + 9 without IO + 5; L4 words are IO + 6 to 31 without LO.
  always_comb begin
    for (int word = 0; word < 32; word++) begin
      ipv4_select[word]  = 6'(word) >= {1'b0, sum_ipv4_offset}
                        && 6'(word) <= {1'b0, sum_ipv4_offset} + 6'd9
                        && 5'(word) != sum_ipv4_offset + 5'd5;
      l4_cover[word] = 6'(word) >= {1'b0, sum_ipv4_offset} + 6'd6
                        && 5'(word) != sum_l4_offset;
    end
  end

  // Sum the selected words of each quarter
  // Masked terms in one sum let synthesis build a single adder tree.
  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      ipv4_quarter[quarter]  = 19'd0;
      l4_quarter[quarter] = 19'd0;
      for (int word = 8 * quarter; word < 8 * quarter + 8; word++) begin
        ipv4_quarter[quarter]  = ipv4_quarter[quarter]
                               + {3'd0, crc_words[31 - word] & {16{ipv4_select[word]}}};
        l4_quarter[quarter] = l4_quarter[quarter]
                               + {3'd0, crc_words[31 - word] & {16{l4_cover[word]}}};
      end
    end
  end

  // Register the header with its CRC and the partial sums
  always_ff @(posedge clk) begin
    if (load_sum) begin
      summed_words  <= crc_words;
      ipv4_partial  <= ipv4_quarter;
      l4_partial <= l4_quarter;
      summed_total  <= first_total;
      summed_old    <= first_old;
    end
  end

  // Complete the IPv4 checksum
  always_comb begin
    ipv4_total = {2'd0, ipv4_partial[0]} + {2'd0, ipv4_partial[1]}
               + {2'd0, ipv4_partial[2]} + {2'd0, ipv4_partial[3]};
    ipv4_checksum = ~fold({2'd0, ipv4_total});
  end

  // Complete the L4 checksum update
  // UDP keeps a template checksum of zero and sends a result of zero as 0xFFFF.
  always_comb begin
    l4_total = {4'd0, l4_partial[0]} + {4'd0, l4_partial[1]}
                + {4'd0, l4_partial[2]} + {4'd0, l4_partial[3]}
                + {1'd0, summed_total};
    l4_checksum   = ~fold(l4_total);
    l4_value = l4_checksum;
    if (out_l4_kind == KIND_UDP) begin
      if (summed_old == 16'd0) begin
        l4_value = 16'd0;
      end else if (l4_checksum == 16'd0) begin
        l4_value = 16'hFFFF;
      end
    end
  end

  // Write the IPv4 checksum, then the L4 checksum
  assign ipv4_checksum_word = out_ipv4_offset + 5'd5;
  always_comb begin
    out_words = summed_words;
    if (out_ipv4_enable) begin
      out_words[5'd31 - ipv4_checksum_word] = ipv4_checksum;
    end
    if (out_l4_kind == KIND_UDP || out_l4_kind == KIND_TCP) begin
      out_words[5'd31 - out_l4_offset] = l4_value;
    end
  end

  assign header_out = out_words;

endmodule
