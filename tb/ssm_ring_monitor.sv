// Pipit-SSM register ring monitor
module ssm_ring_monitor
  import pipit_ssm_bench_pkg::*;
(
  input logic        ring_clk,
  input logic        in_vld,
  input logic        in_sop,
  input logic [31:0] in_dat,
  input logic        out_vld,
  input logic        out_sop,
  input logic [31:0] out_dat
);

  // what the node does with a word
  localparam int KEEP    = 0;
  localparam int REPLACE = 1;
  localparam int SLOT    = 2;
  localparam int STATUS  = 3;

  // parse states of the node
  localparam int P_OUTSIDE = 0;
  localparam int P_WDATA   = 1;
  localparam int P_WAIT    = 2;
  localparam int P_SLOT    = 3;
  localparam int P_STATUS  = 4;

  typedef struct {
    logic        vld;
    logic        sop;
    logic [31:0] dat;
    logic [31:0] expected;
    int          action;
  } forward_t;

  forward_t history [2];
  int       parse_state;
  int       words_left;
  int       slots_left;
  bit       packet_open;
  bit       node_in_reset;

  read_result_t  read_open;
  taken_packet_t taken_open;

  initial begin
    parse_state = P_OUTSIDE;
    words_left = 0;
    slots_left = 0;
    packet_open = 1'b0;
    node_in_reset = 1'b0;
    for (int k = 0; k < 2; k++) begin
      history[k].vld = 1'b0;
      history[k].sop = 1'b0;
      history[k].dat = '0;
      history[k].expected = '0;
      history[k].action = KEEP;
    end
  end

  // close a taken packet that a new header or a reset ends early
  function automatic void cut_open_packet(bit counts);
    if (packet_open) begin
      if (counts) begin
        ring_errors_expected++;
      end
    end
    packet_open = 1'b0;
    parse_state = P_OUTSIDE;
  endfunction

  // the node's treatment of one arriving word (Pipit-SSM interface, Register ring)
  function automatic forward_t parse(logic vld, logic sop, logic [31:0] dat);
    forward_t f;
    f.vld = vld;
    f.sop = sop;
    f.dat = dat;
    f.expected = dat;
    f.action = KEEP;
    if (!vld) begin
      return f;
    end

    // packet header
    if (sop) begin
      cut_open_packet(1'b1);
      if (dat[27]) begin
        return f;
      end
      if (dat[31:28] != 4'd0) begin
        f.expected = {dat[31:28] - 4'd1, dat[27:0]};
        f.action = REPLACE;
        return f;
      end
      f.expected = dat | 32'h0800_0000;
      f.action = REPLACE;
      packet_open = 1'b1;
      if (log_taken) begin
        taken_open.header = dat;
        taken_open.data.delete();
        taken_log.push_back(taken_open);
      end
      if (dat[26]) begin
        read_open.words.delete();
        read_open.status = '0;
        slots_left = int'(dat[25:20]) + 1;
        words_left = int'(dat[19:16]);
        parse_state = (words_left > 0) ? P_WAIT : P_SLOT;
      end else begin
        words_left = int'(dat[25:20]) + 1;
        parse_state = P_WDATA;
      end
      return f;
    end

    // words of a taken packet
    case (parse_state)
      P_WDATA: begin
        if (log_taken && taken_log.size() > 0) begin
          taken_log[taken_log.size() - 1].data.push_back(dat);
        end
        words_left--;
        if (words_left == 0) begin
          packet_open = 1'b0;
          parse_state = P_OUTSIDE;
        end
      end
      P_WAIT: begin
        words_left--;
        if (words_left == 0) begin
          parse_state = P_SLOT;
        end
      end
      P_SLOT: begin
        f.action = SLOT;
        slots_left--;
        if (slots_left == 0) begin
          parse_state = P_STATUS;
        end
      end
      P_STATUS: begin
        f.action = STATUS;
        packet_open = 1'b0;
        parse_state = P_OUTSIDE;
      end
      default: ;
    endcase
    return f;
  endfunction

  // compare the word leaving now with the word that arrived two cycles before
  function automatic void check_out(forward_t f);
    if (out_vld !== f.vld) begin
      fail($sformatf("ring_out_vld %b, expected %b (word %08h arrived two cycles before)", out_vld, f.vld, f.dat));
      return;
    end
    if (!f.vld) begin
      return;
    end
    if (out_sop !== f.sop) begin
      fail($sformatf("ring_out_sop %b, expected %b", out_sop, f.sop));
    end
    case (f.action)
      SLOT: begin
        read_open.words.push_back(out_dat);
      end
      STATUS: begin
        if (out_dat !== 32'd0 && out_dat !== 32'd1) begin
          fail($sformatf("read status word %08h is neither 0 nor 1", out_dat));
        end
        read_open.status = out_dat;
        read_results.push_back(read_open);
      end
      default: begin
        if (out_dat !== f.expected) begin
          fail($sformatf("ring word %08h left as %08h, expected %08h", f.dat, out_dat, f.expected));
        end
      end
    endcase
  endfunction

  // each edge: the word leaving now is the word that arrived two edges before
  always @(posedge ring_clk) begin
    forward_t f;
    if (checking) begin
      if (node_in_reset) begin
        // the first word forwarded after a reset is the first one the node took
        if (out_vld === 1'b1) begin
          node_in_reset = 1'b0;
          ring_release_time = $realtime;
          if (log_taken) begin
            taken_log.delete();
          end
          parse_state = P_OUTSIDE;
          packet_open = 1'b0;
          f = parse(history[0].vld, history[0].sop, history[0].dat);
          check_out(f);
        end
      end else if (ring_reset_window && out_vld === 1'b0 && history[0].vld === 1'b1) begin
        // a dropped word: the node is in reset
        node_in_reset = 1'b1;
        ring_drops++;
        ring_drop_time = $realtime;
        cut_open_packet(1'b0);
      end else begin
        f = parse(history[0].vld, history[0].sop, history[0].dat);
        check_out(f);
      end
    end
    history[0] = history[1];
    history[1].vld = in_vld;
    history[1].sop = in_sop;
    history[1].dat = in_dat;
  end

endmodule
