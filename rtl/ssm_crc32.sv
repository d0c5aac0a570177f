// Header CRC-32, two stages
module ssm_crc32 (
  input  logic         clk,
  input  logic         load_partial,

  input  logic [511:0] header,
  input  logic [4:0]   ipv4_offset,
  input  logic         ipv4_enable,
  input  logic [4:0]   l4_offset,
  input  logic [1:0]   l4_kind,
  input  logic [4:0]   signature_offset,
  input  logic         signature_enable,

  output logic [31:0]  crc
);

  // zlib CRC-32, reflected
  localparam logic [31:0] POLY = 32'hEDB8_8320;

  typedef logic [31:0][511:0] crc_matrix_t;

  // Map every header bit to the CRC bits it flips
  // Bytes go in order, least significant bit first; byte n bit b is header bit 504 - 8n + b.
  // Row i of the result lists the header bits whose XOR is CRC bit i, before the constant.
  function automatic crc_matrix_t crc_matrix();
    crc_matrix_t  state;
    logic [511:0] feedback;
    for (int i = 0; i < 32; i++) begin
      state[i] = 512'd0;
    end
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        feedback = state[0];
        feedback[504 - 8 * byte_index + bit_index] = ~feedback[504 - 8 * byte_index + bit_index];
        for (int i = 0; i < 31; i++) begin
          state[i] = state[i + 1] ^ (POLY[i] ? feedback : 512'd0);
        end
        state[31] = POLY[31] ? feedback : 512'd0;
      end
    end
    return state;
  endfunction

  // Compute the CRC of 64 zero bytes
  // With all ones at the start and at the end, the CRC of any header is this constant
  // XOR the linear part of the matrix.
  function automatic logic [31:0] crc_of_zeros();
    logic [31:0] state;
    state = 32'hFFFF_FFFF;
    for (int step = 0; step < 512; step++) begin
      state = (state >> 1) ^ (state[0] ? POLY : 32'd0);
    end
    return ~state;
  endfunction

  localparam crc_matrix_t CRC_MATRIX = crc_matrix();
  localparam logic [31:0] CRC_ZERO   = crc_of_zeros();

  // masked header and quarter partials
  logic [31:0]       zero_words;
  logic [511:0]      masked;
  logic [3:0][31:0]  partial;

  // Find the checksum and CRC words
  always_comb begin
    for (int word = 0; word < 32; word++) begin
      zero_words[word] = (ipv4_enable && 5'(word) == ipv4_offset + 5'd5)
                      || (l4_kind inside {2'd1, 2'd2} && 5'(word) == l4_offset)
                      || (signature_enable && 5'(word) == signature_offset + 5'd3)
                      || (signature_enable && 5'(word) == signature_offset + 5'd4);
    end
  end

  // Zero those words
  always_comb begin
    for (int word = 0; word < 32; word++) begin
      masked[511 - 16 * word -: 16] = header[511 - 16 * word -: 16] & {16{~zero_words[word]}};
    end
  end

  // Register a partial CRC for each quarter
  always_ff @(posedge clk) begin
    if (load_partial) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        for (int i = 0; i < 32; i++) begin
          partial[quarter][i] <= ^(masked[511 - 128 * quarter -: 128]
                                   & CRC_MATRIX[i][511 - 128 * quarter -: 128]);
        end
      end
    end
  end

  // Join the partials
  // This second stage is registered with the header that takes the CRC words.
  assign crc = partial[0] ^ partial[1] ^ partial[2] ^ partial[3] ^ CRC_ZERO;

endmodule
