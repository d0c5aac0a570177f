// Register ring node
module ssm_ring_node
  import ssm_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_in_vld,
  input  logic        ring_in_sop,
  input  logic [31:0] ring_in_dat,
  output logic        ring_out_vld,
  output logic        ring_out_sop,
  output logic [31:0] ring_out_dat,
  output logic        rx_push,
  output logic [34:0] rx_wdata,
  input  logic        rx_full,
  input  logic        tx_valid,
  input  logic [35:0] tx_rdata,
  output logic        tx_pop
);

  // input register
  logic        in_valid;
  logic        in_sop;
  logic [31:0] in_data;

  // header fields
  logic [3:0]  header_hop;
  logic        header_done;
  logic        header_read;
  logic [5:0]  header_count_less_one;
  logic [3:0]  header_wait;
  logic        header_word;
  logic        header_taken;

  // taken packet in progress
  logic        active;
  logic        active_read;
  logic        served;
  logic        all_filled;
  logic [3:0]  wait_left;
  logic [6:0]  slot_left;

  // word kinds inside a taken packet
  logic        packet_word;
  logic        data_word;
  logic        wait_word;
  logic        slot_word;
  logic        status_word;

  // read tags and slots
  logic [3:0]  read_tag;
  logic        tag_step;
  logic [3:0]  tx_tag;
  logic [31:0] tx_word;
  logic        stale;
  logic [6:0]  owed;
  logic        fill;
  logic        drop;
  logic        slot_missed;

  // pushes into the ring to core FIFO
  logic        cut;
  logic        cut_push;
  logic        word_push;
  logic [1:0]  push_tag;
  logic [31:0] push_data;
  logic        lost;

  // output word
  logic [31:0] out_data;

  // Register the ring input
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_vld;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_sop  <= ring_in_sop;
    in_data <= ring_in_dat;
  end

  // Split the header word
  assign header_hop            = in_data[31:28];
  assign header_done           = in_data[27];
  assign header_read           = in_data[26];
  assign header_count_less_one = in_data[25:20];
  assign header_wait           = in_data[19:16];

  // Classify the word
  assign header_word  = in_valid & in_sop;
  assign header_taken = header_word & ~header_done & (header_hop == 4'd0);
  assign packet_word  = in_valid & ~in_sop & active;
  assign data_word    = packet_word & ~active_read;
  assign wait_word    = packet_word & active_read & (wait_left != 4'd0);
  assign slot_word    = packet_word & active_read & (wait_left == 4'd0) & (slot_left != 7'd0);
  assign status_word  = packet_word & active_read & (wait_left == 4'd0) & (slot_left == 7'd0);

  // Detect a header inside a taken packet
  assign cut = header_word & active;

  // Tag each read
  // A taken read header steps the tag and carries the new tag to the core in its hop
  // count field, which is 0 in every taken header; the core sends the read's words
  // with it. A header inside a taken read ends that read and steps the tag too. So a
  // word whose tag is not the node's belongs to a read that is over: it is stale and
  // dropped as it arrives, one a ring_clk cycle, and the core need not send the rest
  // of such a read. The core stops sending a read's words once a later ring word
  // reaches it, within a ring cycle of the step at the rated clk, so at most 9 words
  // are stale (the FIFO's 8 and the core's output register), and the last of them
  // goes about 12 ring cycles after the step. The tag steps at most once a ring cycle,
  // so its 16 values keep a stale word from matching a later read; that would take
  // clk stopped while 16 read headers pass.
  assign tag_step = header_word & ((header_taken & header_read) | (active & active_read));
  assign tx_tag   = tx_rdata[35:32];
  assign tx_word  = tx_rdata[31:0];
  assign stale    = tx_valid & (tx_tag != read_tag);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      read_tag <= 4'd0;
    end else if (tag_step) begin
      read_tag <= read_tag + 4'd1;
    end
  end

  // Fill a slot only when no earlier slot of the read owes a word
  assign fill        = slot_word & served & tx_valid & ~stale & (owed == 7'd0);
  assign slot_missed = slot_word & served & ~fill;

  // Drop stale words, and words of this read whose slots have passed
  assign drop   = stale | (tx_valid & (owed != 7'd0));
  assign tx_pop = fill | drop;

  // Count the words that this read owes: its missed slots, at most 64
  // A new tag starts the count again, as the words of the read before are stale.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      owed <= 7'd0;
    end else if (tag_step) begin
      owed <= 7'd0;
    end else begin
      owed <= owed + 7'(slot_missed) - 7'(drop & ~stale);
    end
  end

  // Track the taken packet
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      active <= 1'b0;
    end else if (header_word) begin
      active <= header_taken;
    end else if (data_word) begin
      active <= (slot_left != 7'd1);
    end else if (status_word) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header_taken) begin
      active_read <= header_read;
      wait_left   <= header_wait;
      slot_left   <= {1'b0, header_count_less_one} + 7'd1;
    end else begin
      if (wait_word) begin
        wait_left <= wait_left - 4'd1;
      end
      if (data_word | slot_word) begin
        slot_left <= slot_left - 7'd1;
      end
    end
  end

  // Serve a read only when its header reached the FIFO
  // The core answers no read whose header was lost, so its slots pass and nothing is owed.
  always_ff @(posedge ring_clk) begin
    if (header_taken) begin
      served     <= ~rx_full;
      all_filled <= ~rx_full;
    end else if (slot_word & ~fill) begin
      all_filled <= 1'b0;
    end
  end

  // Push taken headers and write data
  assign word_push = header_taken | data_word;
  assign push_tag  = header_taken ? RX_HEADER : RX_DATA;

  // Push each cut in the cycle of the header that makes it, so no cut waits for a free cycle
  // A taken header carries its cut in its done bit, 0 in every taken header (cut is 0 on data words);
  // a header that is not taken pushes nothing, so its cut goes as a word of its own.
  // A taken header's hop count (0) is replaced by the read tag that it steps to.
  assign cut_push  = cut & ~header_taken;
  assign push_data = {header_taken ? read_tag + 4'd1 : in_data[31:28], in_data[27] | cut, in_data[26:0]};

  assign rx_push  = word_push | cut_push;
  assign rx_wdata = cut_push ? {lost, RX_CUT, 32'd0} : {lost, push_tag, push_data};

  // Mark the next pushed word after a loss to a full FIFO
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      lost <= 1'b0;
    end else if (rx_push) begin
      lost <= rx_full;
    end
  end

  // Edit the passing word
  always_comb begin
    out_data = in_data;
    if (header_word & ~header_done) begin
      if (header_hop == 4'd0) begin
        out_data[27] = 1'b1;
      end else begin
        out_data[31:28] = header_hop - 4'd1;
      end
    end else if (fill) begin
      out_data = tx_word;
    end else if (status_word) begin
      out_data = {31'd0, all_filled};
    end
  end

  // Register the ring output
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_vld <= 1'b0;
    end else begin
      ring_out_vld <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_sop <= in_sop;
    ring_out_dat <= out_data;
  end

endmodule
