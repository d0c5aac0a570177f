// Scheduler frame expander
module ssm_frame_expander (
  input  logic        clk,
  input  logic        rst,

  // visit leaving reinsertion
  input  logic        push,
  input  logic [9:0]  push_stream,
  input  logic [31:0] push_sequence,
  input  logic [7:0]  push_list_index,
  input  logic [7:0]  push_list_last,
  input  logic [7:0]  push_list_base,
  input  logic [2:0]  push_burst_last,
  input  logic [7:0]  push_template,
  input  logic [7:0]  push_dscset,
  input  logic [13:0] push_frame_len,
  output logic [4:0]  count_next,

  // frame decisions
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [9:0]  dec_stream,
  output logic [31:0] dec_seq,
  output logic [7:0]  dec_list_row,
  output logic [7:0]  dec_template,
  output logic [7:0]  dec_dscset,
  output logic [13:0] dec_frame_len,

  output logic        idle
);

  localparam int DEPTH = 16;

  // visit FIFO
  logic [DEPTH-1:0][9:0]  fifo_stream;
  logic [DEPTH-1:0][31:0] fifo_sequence;
  logic [DEPTH-1:0][7:0]  fifo_list_index;
  logic [DEPTH-1:0][7:0]  fifo_list_last;
  logic [DEPTH-1:0][7:0]  fifo_list_base;
  logic [DEPTH-1:0][2:0]  fifo_burst_last;
  logic [DEPTH-1:0][7:0]  fifo_template;
  logic [DEPTH-1:0][7:0]  fifo_dscset;
  logic [DEPTH-1:0][13:0] fifo_frame_len;
  logic [3:0]             fifo_head;
  logic [3:0]             fifo_tail;
  logic [4:0]             fifo_count;
  logic                   fifo_empty;

  // visit being expanded
  logic        visit_valid;
  logic [2:0]  visit_left;
  logic [9:0]  visit_stream;
  logic [31:0] visit_sequence;
  logic [7:0]  visit_list_index;
  logic [7:0]  visit_list_last;
  logic [7:0]  visit_list_base;
  logic [7:0]  visit_template;
  logic [7:0]  visit_dscset;
  logic [13:0] visit_frame_len;

  logic output_load;
  logic emit;
  logic visit_last;
  logic visit_load;

  assign fifo_empty = (fifo_count == 5'd0);

  // the output register takes a decision when empty or taken
  assign output_load = ~dec_valid | dec_ready;
  assign emit        = output_load & visit_valid;
  assign visit_last  = (visit_left == 3'd0);

  // take the next visit as the last frame of this one leaves
  assign visit_load = ~fifo_empty & (~visit_valid | (emit & visit_last));
  assign count_next = fifo_count + {4'd0, push} - {4'd0, visit_load};

  // FIFO pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_head  <= 4'd0;
      fifo_tail  <= 4'd0;
      fifo_count <= 5'd0;
    end else begin
      fifo_head  <= fifo_head + {3'd0, visit_load};
      fifo_tail  <= fifo_tail + {3'd0, push};
      fifo_count <= count_next;
    end
  end

  // store a visit
  // Each entry has its own enable: a write at a variable index of a packed
  // array is simulated wrongly after some netlist writers.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (push && (fifo_tail == 4'(entry))) begin
        fifo_stream[entry]     <= push_stream;
        fifo_sequence[entry]   <= push_sequence;
        fifo_list_index[entry] <= push_list_index;
        fifo_list_last[entry]  <= push_list_last;
        fifo_list_base[entry]  <= push_list_base;
        fifo_burst_last[entry] <= push_burst_last;
        fifo_template[entry]   <= push_template;
        fifo_dscset[entry]     <= push_dscset;
        fifo_frame_len[entry]  <= push_frame_len;
      end
    end
  end

  // visit stage valid
  always_ff @(posedge clk) begin
    if (rst) begin
      visit_valid <= 1'b0;
    end else if (visit_load) begin
      visit_valid <= 1'b1;
    end else if (emit && visit_last) begin
      visit_valid <= 1'b0;
    end
  end

  // load a visit, or step sequence and list index after each frame
  always_ff @(posedge clk) begin
    if (visit_load) begin
      visit_left       <= fifo_burst_last[fifo_head];
      visit_stream     <= fifo_stream[fifo_head];
      visit_sequence   <= fifo_sequence[fifo_head];
      visit_list_index <= fifo_list_index[fifo_head];
      visit_list_last  <= fifo_list_last[fifo_head];
      visit_list_base  <= fifo_list_base[fifo_head];
      visit_template   <= fifo_template[fifo_head];
      visit_dscset     <= fifo_dscset[fifo_head];
      visit_frame_len  <= fifo_frame_len[fifo_head];
    end else if (emit) begin
      visit_left     <= visit_left - 3'd1;
      visit_sequence <= visit_sequence + 32'd1;
      if (visit_list_index == visit_list_last) begin
        visit_list_index <= 8'd0;
      end else begin
        visit_list_index <= visit_list_index + 8'd1;
      end
    end
  end

  // output register, held while not taken
  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
    end else if (output_load) begin
      dec_valid <= visit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      dec_stream    <= visit_stream;
      dec_seq       <= visit_sequence;
      dec_list_row  <= visit_list_base + visit_list_index;
      dec_template  <= visit_template;
      dec_dscset    <= visit_dscset;
      dec_frame_len <= visit_frame_len;
    end
  end

  assign idle = fifo_empty & ~visit_valid & ~dec_valid;

  // the visit FIFO never overflows
  assert_visit_fifo_no_overflow: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    count_next <= 5'(DEPTH)
  );

endmodule
