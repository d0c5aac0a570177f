// Configuration master
module ssm_cfg_master
  import ssm_pkg::*;
#(
  parameter int NUM_MOD = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rx_valid,
  input  logic [34:0]           rx_rdata,
  output logic                  rx_pop,
  input  logic                  tx_full,
  output logic                  tx_push,
  output logic [35:0]           tx_wdata,
  output logic                  sch_req,
  output logic                  sch_we,
  output logic                  sch_sel_st,
  output logic [9:0]            sch_addr,
  output logic [127:0]          sch_wdata,
  input  logic                  sch_ack,
  input  logic                  sch_refused,
  input  logic                  sch_rvalid,
  input  logic [127:0]          sch_rdata,
  output logic                  hmem_req,
  output logic                  hmem_we,
  output logic [1:0]            hmem_sel,
  output logic [9:0]            hmem_addr,
  output logic [127:0]          hmem_wdata,
  output logic                  hmem_late,
  input  logic                  hmem_ack,
  input  logic                  hmem_rvalid,
  input  logic                  hmem_rmiss,
  input  logic [127:0]          hmem_rdata,
  output logic                  lfsr_we,
  output logic [2:0]            lfsr_lane,
  output logic [31:0]           lfsr_wdata,
  input  logic [NUM_MOD*32-1:0] lfsr_state,
  input  logic [1:0]            port_state,
  input  logic                  start_held,
  input  logic [14:0]           now,
  input  logic [14:0]           scan,
  input  logic                  ev_visit,
  input  logic                  ev_spill1,
  input  logic                  ev_spill2,
  input  logic                  ev_spill3,
  input  logic                  ev_overflow,
  input  logic                  ev_late,
  input  logic                  ev_lost_tick,
  input  logic                  ev_ignored_start,
  input  logic                  ev_frame,
  input  logic                  ev_ready_stall
);

  // address regions
  localparam logic [3:0] REGION_NONE    = 4'd0;
  localparam logic [3:0] REGION_ID      = 4'd1;
  localparam logic [3:0] REGION_STATUS  = 4'd2;
  localparam logic [3:0] REGION_TIME    = 4'd3;
  localparam logic [3:0] REGION_SCRATCH = 4'd4;
  localparam logic [3:0] REGION_LFSR    = 4'd5;
  localparam logic [3:0] REGION_COUNTER = 4'd6;
  localparam logic [3:0] REGION_CFG     = 4'd7;
  localparam logic [3:0] REGION_TPL     = 4'd8;
  localparam logic [3:0] REGION_DSC     = 4'd9;
  localparam logic [3:0] REGION_LST     = 4'd10;
  localparam logic [3:0] REGION_ST      = 4'd11;

  // states
  localparam logic [1:0] STATE_IDLE         = 2'd0;
  localparam logic [1:0] STATE_WRITE_MEMORY = 2'd1;
  localparam logic [1:0] STATE_READ         = 2'd2;
  localparam logic [1:0] STATE_READ_MEMORY  = 2'd3;

  localparam logic [31:0] ID_VALUE = 32'h5353_0000 + 32'(NUM_MOD);

  // popped ring word
  logic        in_valid;
  logic        in_lost;
  logic [1:0]  in_tag;
  logic [31:0] in_data;
  logic        in_header;
  logic        in_write_data;
  logic        in_cut;

  // packet
  logic [1:0]  state;
  logic [15:0] address;
  logic        write_active;
  logic [6:0]  words_left;
  logic [6:0]  header_count;
  logic [3:0]  read_tag;

  // decoded address
  logic [3:0]  region;
  logic [3:0]  counter_index;
  logic        counter_high;
  logic [1:0]  word_index;
  logic        row_last;
  logic        region_memory;
  logic        region_sch;
  logic [1:0]  region_hmem_sel;
  logic [9:0]  row_address;

  // write step
  logic        write_step;
  logic        write_register;
  logic        write_refused;
  logic        write_row;
  logic        gap_bad;
  logic        stage_select_cfg;
  logic        stage_select_tpl;
  logic        stage_select_dsc;
  logic        stage_select_lst;
  logic        stage_select_st;

  // row staging, one buffer for each memory
  logic [127:0] stage_cfg;
  logic [127:0] stage_tpl;
  logic [127:0] stage_dsc;
  logic [127:0] stage_lst;
  logic [63:0]  stage_st;

  // read step
  logic        read_step;
  logic        read_request;
  logic        read_hit;
  logic [31:0] read_value;
  logic [31:0] register_value;
  logic [31:0] row_word;
  logic        row_valid;
  logic [127:0] row_data;
  logic        out_valid;
  logic        memory_open;
  logic        memory_ack;
  logic        memory_rvalid;
  logic        memory_rmiss;
  logic        read_give_up;
  logic        read_over;
  logic [127:0] memory_rdata;
  logic        request_on_sch;

  // registers and counters
  logic [31:0] scratch;
  logic [47:0] counter [NUM_COUNTERS];
  logic [15:0] holding;
  logic [47:0] counter_value;
  logic [31:0] lane_value;
  logic [NUM_COUNTERS-1:0] count_event;
  logic [NUM_COUNTERS-1:0] counter_clear;
  logic [NUM_COUNTERS-1:0] clear_request;
  logic        ring_error_double;
  logic        error_lost;
  logic        error_other;

  // Pop a word whenever the last one is taken
  assign rx_pop = rx_valid & (~in_valid | (state == STATE_IDLE));

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else if (rx_pop) begin
      in_valid <= 1'b1;
    end else if (state == STATE_IDLE) begin
      in_valid <= 1'b0;
    end
  end

  // The FIFO word crosses from the ring clock here, behind rx_valid.
  always_ff @(posedge clk) begin
    if (rx_pop) begin
      in_lost <= rx_rdata[34];
      in_tag  <= rx_rdata[33:32];
      in_data <= rx_rdata[31:0];
    end
  end

  // Classify the word taken in this cycle
  assign in_header     = in_valid & (state == STATE_IDLE) & (in_tag == RX_HEADER);
  assign in_write_data = in_valid & (state == STATE_IDLE) & (in_tag == RX_DATA) & write_active;
  // A cut comes as a cut word, or as the done bit of the taken header that made it (0 in other headers).
  assign in_cut        = (in_valid & (state == STATE_IDLE) & (in_tag == RX_CUT)) | (in_header & in_data[27]);
  assign header_count  = {1'b0, in_data[25:20]} + 7'd1;

  // Decode the word address
  always_comb begin
    region = REGION_NONE;
    if (address[15:2] == 14'd0) begin
      case (address[1:0])
        2'd0:    region = REGION_ID;
        2'd1:    region = REGION_STATUS;
        2'd2:    region = REGION_TIME;
        default: region = REGION_SCRATCH;
      endcase
    end else if ((address[15:3] == 13'h0002) && (32'(address[2:0]) < NUM_MOD)) begin
      region = REGION_LFSR;
    end else if ((address[15:5] == 11'h001) && (32'(address[4:1]) < NUM_COUNTERS)) begin
      region = REGION_COUNTER;
    end else if (address[15:12] == 4'h1) begin
      region = REGION_CFG;
    end else if (address[15:12] == 4'h2) begin
      region = REGION_TPL;
    end else if (address[15:11] == 5'b0_0110) begin
      region = REGION_DSC;
    end else if (address[15:10] == 6'b00_1110) begin
      region = REGION_LST;
    end else if (address[15:11] == 5'b0_1000) begin
      region = REGION_ST;
    end
  end

  assign counter_index = address[4:1];
  assign counter_high  = address[0];
  assign region_sch    = (region == REGION_CFG) | (region == REGION_ST);
  assign region_memory = region_sch | (region == REGION_TPL) | (region == REGION_DSC) | (region == REGION_LST);

  // Locate the word in its row
  assign word_index = (region == REGION_ST) ? {1'b0, address[0]} : address[1:0];
  assign row_last   = (region == REGION_ST) ? address[0] : (address[1:0] == 2'd3);

  // Form the row address of the memory port
  always_comb begin
    row_address     = address[11:2];
    region_hmem_sel = HMEM_TPL;
    case (region)
      REGION_DSC: begin
        row_address     = {address[10:3], 1'b0, address[2]};
        region_hmem_sel = HMEM_DSC;
      end
      REGION_LST: begin
        row_address     = {address[9:2], 2'b00};
        region_hmem_sel = HMEM_LST;
      end
      REGION_ST: begin
        row_address = address[10:1];
      end
      default: begin
      end
    endcase
  end

  // Take a write data word
  assign write_step       = in_write_data & ~in_lost;
  assign stage_select_cfg = write_step & (region == REGION_CFG);
  assign stage_select_tpl = write_step & (region == REGION_TPL);
  assign stage_select_dsc = write_step & (region == REGION_DSC);
  assign stage_select_lst = write_step & (region == REGION_LST);
  assign stage_select_st  = write_step & (region == REGION_ST);

  // Check the staged gap before a stream configuration row is written
  assign gap_bad = (stage_cfg[15:1] == 15'd0) | (stage_cfg[15:1] > 15'(MAX_GAP));

  // Refuse writes to read-only and unmapped words
  assign write_register = (region == REGION_SCRATCH) | (region == REGION_LFSR) | (region == REGION_COUNTER);
  assign write_row      = write_step & region_memory & row_last & ~((region == REGION_CFG) & gap_bad);
  assign write_refused  = write_step & ~region_memory & ~write_register;

  // Stage row words
  // Each word has its own enable: a write at a variable part-select offset
  // is simulated wrongly after some netlist writers, so the offset stays constant.
  always_ff @(posedge clk) begin
    for (int word = 0; word < 4; word++) begin
      if (stage_select_cfg && (word_index == 2'(word))) begin
        stage_cfg[32*word +: 32] <= in_data;
      end
      if (stage_select_tpl && (word_index == 2'(word))) begin
        stage_tpl[32*word +: 32] <= in_data;
      end
      if (stage_select_dsc && (word_index == 2'(word))) begin
        stage_dsc[32*word +: 32] <= in_data;
      end
      if (stage_select_lst && (word_index == 2'(word))) begin
        stage_lst[32*word +: 32] <= in_data;
      end
    end
    for (int word = 0; word < 2; word++) begin
      if (stage_select_st && (address[0] == 1'(word))) begin
        stage_st[32*word +: 32] <= in_data;
      end
    end
  end

  // Drive write data from the staging buffers
  assign sch_wdata  = sch_sel_st ? {64'd0, stage_st} : stage_cfg;
  assign hmem_wdata = (hmem_sel == HMEM_TPL) ? stage_tpl : ((hmem_sel == HMEM_DSC) ? stage_dsc : stage_lst);

  // Write the scratch register
  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= 32'd0;
    end else if (write_step & (region == REGION_SCRATCH)) begin
      scratch <= in_data;
    end
  end

  // Write an LFSR lane
  always_ff @(posedge clk) begin
    if (rst) begin
      lfsr_we <= 1'b0;
    end else begin
      lfsr_we <= write_step & (region == REGION_LFSR);
    end
  end

  always_ff @(posedge clk) begin
    if (write_step & (region == REGION_LFSR)) begin
      lfsr_lane  <= address[2:0];
      lfsr_wdata <= in_data;
    end
  end

  // Track the packet
  // A data word marked lost ends the write, as the words after a loss would land at the wrong addresses.
  // A header ends any packet; a cut only counts.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_active <= 1'b0;
    end else if (in_header) begin
      write_active <= ~in_data[26];
    end else if (in_write_data) begin
      write_active <= ~in_lost & (words_left != 7'd1);
    end
  end

  // Step the address and the word count
  always_ff @(posedge clk) begin
    if (in_header) begin
      address    <= in_data[15:0];
      words_left <= header_count;
      read_tag   <= in_data[31:28];
    end else if (write_step | read_step) begin
      address    <= address + 16'd1;
      words_left <= words_left - 7'd1;
    end
  end

  // End a read that is over
  // While a read runs, the popped word (in_valid) and the FIFO (rx_valid) hold only words that
  // the node took after the read's header: after its status word, or as the header that ended
  // it. Its slots have passed, and the node drops every word still sent with its tag, so the
  // read stops at once and later ring words are taken. A row that the header fetch gives up
  // (after hmem_late, for the same reason) ends the read the same way.
  assign read_over    = (state == STATE_READ) & (in_valid | rx_valid);
  assign read_give_up = memory_rvalid & memory_rmiss & (state == STATE_READ_MEMORY);

  // Read a word when the output register is free
  assign tx_push      = out_valid & ~tx_full;
  assign read_hit     = ~region_memory | row_valid;
  assign read_step    = (state == STATE_READ) & ~read_over & (words_left != 7'd0) & (~out_valid | ~tx_full)
                      & read_hit;
  assign read_request = (state == STATE_READ) & ~read_over & (words_left != 7'd0) & ~read_hit;

  // Select the addressed counter and lane
  always_comb begin
    counter_value = 48'd0;
    for (int index = 0; index < NUM_COUNTERS; index++) begin
      if (counter_index == 4'(index)) begin
        counter_value = counter[index];
      end
    end
  end

  always_comb begin
    lane_value = 32'd0;
    for (int lane = 0; lane < NUM_MOD; lane++) begin
      if (address[2:0] == 3'(lane)) begin
        lane_value = lfsr_state[32*lane +: 32];
      end
    end
  end

  // Select a register value
  always_comb begin
    case (region)
      REGION_ID:      register_value = ID_VALUE;
      REGION_STATUS:  register_value = {29'd0, start_held, port_state};
      REGION_TIME:    register_value = {1'b0, scan, 1'b0, now};
      REGION_SCRATCH: register_value = scratch;
      REGION_LFSR:    register_value = lane_value;
      REGION_COUNTER: register_value = counter_high ? {16'd0, holding} : counter_value[31:0];
      default:        register_value = 32'd0;
    endcase
  end

  assign row_word   = row_data[32*word_index +: 32];
  assign read_value = region_memory ? row_word : register_value;

  // Load the output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (read_step) begin
      out_valid <= 1'b1;
    end else if (tx_push) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_step) begin
      tx_wdata <= {read_tag, read_value};
    end
  end

  // Capture the high half on a low read
  always_ff @(posedge clk) begin
    if (rst) begin
      holding <= 16'd0;
    end else if (read_step & (region == REGION_COUNTER) & ~counter_high) begin
      holding <= counter_value[47:32];
    end
  end

  // Keep the row while the read stays in it
  // Words of one row come from one memory read; a new header or the row's last word drops the copy.
  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
    end else if (in_header) begin
      row_valid <= 1'b0;
    end else if (memory_rvalid & ~memory_rmiss & (state == STATE_READ_MEMORY)) begin
      row_valid <= 1'b1;
    end else if (read_step & region_memory & row_last) begin
      row_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (memory_rvalid & (state == STATE_READ_MEMORY)) begin
      row_data <= memory_rdata;
    end
  end

  // Give up a header memory row read once a later ring word waits
  // While a read runs, the popped word (in_valid) and the FIFO (rx_valid) hold only words that
  // the node took after the read's header, so its slots have passed; the header fetch returns
  // the row as missed if the header pipeline still holds.
  always_ff @(posedge clk) begin
    if (rst) begin
      hmem_late <= 1'b0;
    end else begin
      hmem_late <= (state == STATE_READ_MEMORY) & ~request_on_sch & (in_valid | rx_valid);
    end
  end

  // Follow the port of the open request
  assign memory_ack    = (sch_req & sch_ack) | (hmem_req & hmem_ack);
  assign memory_rvalid = request_on_sch ? sch_rvalid : hmem_rvalid;
  assign memory_rdata  = request_on_sch ? sch_rdata : hmem_rdata;
  assign memory_rmiss  = ~request_on_sch & hmem_rmiss;

  // Open a memory request
  assign memory_open = write_row | read_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      sch_req  <= 1'b0;
      hmem_req <= 1'b0;
    end else if (memory_open) begin
      sch_req  <= region_sch;
      hmem_req <= ~region_sch;
    end else if (memory_ack) begin
      sch_req  <= 1'b0;
      hmem_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (memory_open) begin
      request_on_sch <= region_sch;
      if (region_sch) begin
        sch_we     <= write_row;
        sch_sel_st <= (region == REGION_ST);
        sch_addr   <= row_address;
      end else begin
        hmem_we   <= write_row;
        hmem_sel  <= region_hmem_sel;
        hmem_addr <= row_address;
      end
    end
  end

  // Step the state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (in_header & in_data[26]) begin
            state <= STATE_READ;
          end else if (write_row) begin
            state <= STATE_WRITE_MEMORY;
          end
        end
        STATE_WRITE_MEMORY: begin
          if (memory_ack) begin
            state <= STATE_IDLE;
          end
        end
        STATE_READ: begin
          if (read_over) begin
            state <= STATE_IDLE;
          end else if (read_request) begin
            state <= STATE_READ_MEMORY;
          end else if (words_left == 7'd0) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          if (read_give_up) begin
            state <= STATE_IDLE;
          end else if (memory_rvalid) begin
            state <= STATE_READ;
          end
        end
      endcase
    end
  end

  // Gather ring errors, at most two in a cycle
  assign error_lost  = in_valid & (state == STATE_IDLE) & in_lost;
  assign error_other = in_cut | write_refused | (write_step & (region == REGION_CFG) & row_last & gap_bad)
                     | ((state == STATE_WRITE_MEMORY) & sch_req & sch_ack & sch_refused);

  // Register events, errors and clears ahead of the counters
  always_ff @(posedge clk) begin
    if (rst) begin
      count_event       <= '0;
      ring_error_double <= 1'b0;
      counter_clear     <= '0;
    end else begin
      count_event[CNT_FRAMES]      <= ev_frame;
      count_event[CNT_VISITS]      <= ev_visit;
      count_event[CNT_SPILL1]      <= ev_spill1;
      count_event[CNT_SPILL2]      <= ev_spill2;
      count_event[CNT_SPILL3]      <= ev_spill3;
      count_event[CNT_OVERFLOWS]   <= ev_overflow;
      count_event[CNT_LATE]        <= ev_late;
      count_event[CNT_LOST_TICKS]  <= ev_lost_tick;
      count_event[CNT_READY_STALL] <= ev_ready_stall;
      count_event[CNT_RING_ERRORS] <= error_lost ^ error_other;
      count_event[CNT_IGN_STARTS]  <= ev_ignored_start;
      ring_error_double            <= error_lost & error_other;
      counter_clear                <= clear_request;
    end
  end

  // Decode a counter clear
  always_comb begin
    for (int index = 0; index < NUM_COUNTERS; index++) begin
      clear_request[index] = write_step & (region == REGION_COUNTER) & (counter_index == 4'(index));
    end
  end

  // Count, a clear winning over a count in the same cycle
  for (genvar index = 0; index < NUM_COUNTERS; index++) begin : g_counter
    logic [1:0] amount;

    if (index == CNT_RING_ERRORS) begin : g_ring_errors
      assign amount = {ring_error_double, count_event[index]};
    end else begin : g_event
      assign amount = {1'b0, count_event[index]};
    end

    ssm_event_counter u_counter (
      .clk    (clk),
      .rst    (rst),
      .clear  (counter_clear[index]),
      .amount (amount),
      .value  (counter[index])
    );
  end

endmodule
