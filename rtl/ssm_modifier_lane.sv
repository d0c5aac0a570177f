// Modifier lane
module ssm_modifier_lane
  import ssm_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         accept,
  input  logic         load_read,
  input  logic         load_fetched,
  input  logic         load_first,
  input  logic         load_second,

  input  logic         lfsr_we,
  input  logic [2:0]   lfsr_lane,
  input  logic [31:0]  lfsr_wdata,
  output logic [31:0]  lfsr_state,

  input  logic [38:0]  record,
  input  logic [15:0]  sequence_low,
  input  logic [127:0] list_row,

  output logic [15:0]  value,
  output logic [31:0]  select
);

  // record fields
  logic [1:0]  kind;
  logic [4:0]  offset;
  logic [31:0] parameter_word;

  // LFSR words of the decisions in header fetch
  logic [15:0] lfsr_taken;
  logic [15:0] lfsr_reading;
  logic [15:0] lfsr_fetched;

  // first stage
  logic [7:0][15:0] list_words;
  logic [15:0]      random_value;
  logic [15:0]      list_value;
  logic [1:0]       kind_first;
  logic [4:0]       offset_first;
  logic [15:0]      increment_low;
  logic [7:0]       increment_high;
  logic [15:0]      other_value;

  // Split the record
  assign kind           = record[1:0];
  assign offset         = record[6:2];
  assign parameter_word = record[38:7];

  // Set the LFSR, or step it once per decision
  // A write wins over the step of a decision in the same cycle; that decision keeps the old state.
  always_ff @(posedge clk) begin
    if (rst) begin
      lfsr_state <= 32'd0;
    end else if (lfsr_we && lfsr_lane == 3'(LANE)) begin
      lfsr_state <= lfsr_wdata;
    end else if (accept) begin
      lfsr_state <= (lfsr_state >> 1) ^ (lfsr_state[0] ? LFSR_TAPS : 32'd0);
    end
  end

  // Carry the decision's LFSR word through header fetch
  always_ff @(posedge clk) begin
    if (accept) begin
      lfsr_taken <= lfsr_state[15:0];
    end
    if (load_read) begin
      lfsr_reading <= lfsr_taken;
    end
    if (load_fetched) begin
      lfsr_fetched <= lfsr_reading;
    end
  end

  // Mix parameter and LFSR bits
  assign random_value = (parameter_word[31:16] & ~parameter_word[15:0])
                      | (lfsr_fetched & parameter_word[15:0]);

  // Pick the list word
  // List word 0 is row bits 127:112, so word i is the packed element 7 - i.
  assign list_words = list_row;
  assign list_value = list_words[3'd7 - parameter_word[2:0]];

  // Register the first stage
  // The 16 by 16 low product is split by the low and high bytes of the sequence.
  always_ff @(posedge clk) begin
    if (load_first) begin
      kind_first     <= kind;
      offset_first   <= offset;
      increment_low  <= parameter_word[15:0] + parameter_word[31:16] * {8'd0, sequence_low[7:0]};
      increment_high <= parameter_word[23:16] * sequence_low[15:8];
      other_value    <= (kind == MOD_LFSR) ? random_value : list_value;
    end
  end

  // Register the value and the word select
  always_ff @(posedge clk) begin
    if (load_second) begin
      if (kind_first == MOD_INC) begin
        value <= increment_low + {increment_high, 8'd0};
      end else begin
        value <= other_value;
      end
      if (kind_first == MOD_OFF) begin
        select <= 32'd0;
      end else begin
        select <= 32'd1 << offset_first;
      end
    end
  end

endmodule
