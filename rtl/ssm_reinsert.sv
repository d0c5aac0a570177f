// Scheduler reinsertion
module ssm_reinsert (
  input  logic              clk,
  input  logic              rst,

  // row read issued (E2)
  input  logic              visit_take,
  input  logic              issue_visit,
  input  logic              issue_seed,
  input  logic              issue_access,
  input  logic [9:0]        issue_stream,
  input  logic [14:0]       issue_found,
  input  logic              issue_epoch,
  input  logic              seed_epoch,

  // displacement of the issued stream, and the one written
  input  logic [4:0]        issue_displacement,
  output logic              displacement_write,
  output logic [9:0]        displacement_stream,
  output logic [4:0]        displacement_value,

  // configuration and stream state macro outputs
  input  logic [3:0][127:0] cfg_rdata,
  input  logic [7:0][63:0]  st_rdata,
  output logic [127:0]      cfg_row,
  output logic [63:0]       st_row,

  // scan position
  input  logic [14:0]       scan,
  input  logic [14:0]       scan_ahead,
  input  logic              scan_step,

  // occupancy of the search window, and the entry placed
  output logic [8:0]        window_start,
  input  logic [3:0][6:0]   window_row,
  input  logic [3:0][3:0]   window_bits,
  output logic              set_valid,
  output logic [8:0]        set_slot,
  output logic [1:0]        set_entry,

  // calendar write pins, a register set for each bank
  output logic [3:0]        cal_wen,
  output logic [3:0][6:0]   cal_waddr,
  output logic [3:0][15:0]  cal_wentry,
  output logic [3:0][3:0]   cal_wmask,
  output logic              write_valid,
  output logic [14:0]       write_slot,
  output logic [1:0]        write_entry,

  // stream state write pins
  output logic [7:0]        st_wen,
  output logic [6:0]        st_waddr,
  output logic [63:0]       st_wdata,
  input  logic              st_write_go,
  input  logic [9:0]        st_write_stream,
  input  logic [63:0]       st_write_data,

  // visit to the frame expander
  output logic              visit_push,
  output logic [9:0]        visit_stream,
  output logic [31:0]       visit_sequence,
  output logic [7:0]        visit_list_index,
  output logic [7:0]        visit_list_last,
  output logic [7:0]        visit_list_base,
  output logic [2:0]        visit_burst_last,
  output logic [7:0]        visit_template,
  output logic [7:0]        visit_dscset,
  output logic [13:0]       visit_frame_len,
  input  logic [4:0]        visit_fifo_count_next,

  // due-queue pops
  output logic              pop_allowed,

  // seeding
  output logic              seed_hold,
  output logic              seed_fail,
  output logic              seed_resume,
  output logic [9:0]        seed_resume_stream,
  output logic              seed_busy,

  // events
  output logic              ev_visit,
  output logic              ev_spill1,
  output logic              ev_spill2,
  output logic              ev_spill3,
  output logic              ev_overflow,
  output logic              ev_late,

  output logic              idle
);

  // E3: rows read, displacement registered

  logic        e3_visit;
  logic        e3_seed;
  logic        e3_access;
  logic [9:0]  e3_stream;
  logic [14:0] e3_found;
  logic        e3_epoch;
  logic [4:0]  e3_displacement;

  always_ff @(posedge clk) begin
    if (rst) begin
      e3_visit  <= 1'b0;
      e3_seed   <= 1'b0;
      e3_access <= 1'b0;
    end else begin
      e3_visit  <= issue_visit;
      e3_seed   <= issue_seed;
      e3_access <= issue_access;
    end
  end

  always_ff @(posedge clk) begin
    e3_stream       <= issue_stream;
    e3_found        <= issue_found;
    e3_epoch        <= issue_epoch;
    e3_displacement <= issue_displacement;
  end

  // schedule slot, and its distance from the scan of the next cycle
  logic [14:0] schedule;
  logic [14:0] schedule_lead;

  assign schedule      = e3_found - {10'd0, e3_displacement};
  assign schedule_lead = schedule + ~scan + {14'd0, ~scan_step};

  // E4: rows registered, banks selected after

  logic                  e4_visit;
  logic                  e4_seed;
  logic [9:0]            e4_stream;
  logic [14:0]           e4_schedule;
  logic [14:0]           e4_lead;
  logic                  e4_epoch;
  logic [3:0][127:0]     cfg_data;
  logic [7:0][63:0]      st_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      e4_visit <= 1'b0;
      e4_seed  <= 1'b0;
    end else begin
      e4_visit <= e3_visit;
      e4_seed  <= e3_seed;
    end
  end

  always_ff @(posedge clk) begin
    e4_stream   <= e3_stream;
    e4_schedule <= schedule;
    e4_lead     <= schedule_lead;
    e4_epoch    <= e3_epoch;
    if (e3_visit || e3_seed || e3_access) begin
      cfg_data <= cfg_rdata;
      st_data  <= st_rdata;
    end
  end

  // E4 to E5: gap add, clamp, search window

  logic        enable;
  logic [14:0] gap;
  logic [23:0] fraction_gap;
  logic [2:0]  burst_last;
  logic [7:0]  template_number;
  logic [7:0]  dscset;
  logic [7:0]  list_base;
  logic [7:0]  list_last;
  logic [8:0]  start_slot;
  logic [13:0] frame_len;
  logic [7:0]  list_index;
  logic [23:0] fraction;
  logic [31:0] sequence_number;

  // select the stream's banks
  assign cfg_row = cfg_data[e4_stream[9:8]];
  assign st_row  = st_data[e4_stream[9:7]];

  // row fields (Pipit-SSM interface, Memories)
  assign enable          = cfg_row[0];
  assign gap             = cfg_row[15:1];
  assign fraction_gap    = cfg_row[39:16];
  assign burst_last      = cfg_row[42:40];
  assign template_number = cfg_row[50:43];
  assign dscset          = cfg_row[58:51];
  assign list_base       = cfg_row[66:59];
  assign list_last       = cfg_row[74:67];
  assign start_slot      = cfg_row[83:75];
  assign frame_len       = cfg_row[97:84];
  assign list_index      = st_row[7:0];
  assign fraction        = st_row[31:8];
  assign sequence_number = st_row[63:32];

  // add the fraction gap
  logic        carry;
  logic [23:0] fraction_next;

  assign {carry, fraction_next} = {1'b0, fraction} + {1'b0, fraction_gap};

  // add the gap for either carry, select when the carry is known
  logic [14:0] target_plain;
  logic [14:0] target_carry;
  logic [14:0] lead_plain;
  logic        late_plain;
  logic        late_carry;
  logic [14:0] target;
  logic        late;
  logic [14:0] visit_start;

  assign target_plain = e4_schedule + gap;
  assign target_carry = e4_schedule + gap + 15'd1;
  assign lead_plain   = e4_lead + gap;

  // a target less than 3 slots after the scan, or behind it, is late; the
  // schedule is behind the scan, so a target lies at most 32,000 slots ahead
  assign late_plain = (lead_plain < 15'd3) | (lead_plain > 15'd32001);
  assign late_carry = (lead_plain < 15'd2) | (lead_plain > 15'd32000);

  assign target      = carry ? target_carry : target_plain;
  assign late        = carry ? late_carry : late_plain;
  assign visit_start = late ? scan_ahead : target;

  // Clamp a retry: a start less than 3 slots after the scan, or in the lap
  // behind it (a wrapped distance of 32,256 or more), is late. A first search
  // starts at most 32,000 slots ahead, but each retry starts four slots past a
  // search that found four full slots, 16 entries of other streams: at most 63
  // such windows, so a retry starts at most 32,252 slots ahead, which the
  // first search's bound of 32,001 would take as behind (interface,
  // Reinsertion). The lap's top bits replace that compare: no deeper.
  logic        retry_ready;
  logic [9:0]  retry_stream;
  logic [14:0] retry_target;
  logic [14:0] retry_next;
  logic [14:0] retry_lead;
  logic        retry_behind;
  logic        retry_late;
  logic [14:0] retry_start;

  assign retry_lead   = retry_next - scan;
  assign retry_behind = &retry_lead[14:9];
  assign retry_late   = (retry_lead < 15'd3) | retry_behind;
  assign retry_start  = retry_late ? scan_ahead : retry_next;

  // seeding probe
  logic        probe_active;
  logic [9:0]  probe_stream;
  logic [14:0] probe_start;

  // choose the search of this cycle
  logic        take_visit;
  logic        take_seed;
  logic        take_probe;
  logic        take_retry;
  logic [14:0] other_start;
  logic [14:0] search_start;

  assign take_visit = e4_visit & enable;
  assign take_seed  = e4_seed & enable & (e4_epoch == seed_epoch);
  assign take_probe = probe_active;
  assign take_retry = retry_ready & ~e4_visit & ~probe_active;

  always_comb begin
    if (take_seed) begin
      other_start = {6'd0, start_slot};
    end else if (take_probe) begin
      other_start = probe_start;
    end else begin
      other_start = retry_start;
    end
  end

  assign search_start = e4_visit ? visit_start : other_start;
  assign window_start = search_start[8:0];

  // divide for the list indexes, high steps
  logic [8:0] list_length;
  logic [8:0] list_sum;
  logic [7:0] first_partial;
  logic [7:0] stored_partial;

  assign list_length = {1'b0, list_last} + 9'd1;
  assign list_sum    = {1'b0, list_index} + {6'd0, burst_last} + 9'd1;

  ssm_list_modulo #(.STEPS(4)) u_first_high (
    .remainder_in  (8'd0),
    .dividend_bits (list_index[7:4]),
    .divisor       (list_length),
    .remainder_out (first_partial)
  );

  ssm_list_modulo #(.STEPS(4)) u_stored_high (
    .remainder_in  (8'd0),
    .dividend_bits (list_sum[8:5]),
    .divisor       (list_length),
    .remainder_out (stored_partial)
  );

  // E5: search window registered

  logic            e5_visit;
  logic            e5_seed;
  logic            e5_probe;
  logic            e5_retry;
  logic [9:0]      e5_stream;
  logic [14:0]     e5_target;
  logic [14:0]     e5_start;
  logic            e5_late;
  logic [3:0][6:0] e5_row;
  logic [3:0][3:0] e5_bits;

  // visit record and state update
  logic [31:0] e5_sequence;
  logic [31:0] e5_sequence_next;
  logic [23:0] e5_fraction_next;
  logic [7:0]  e5_first_partial;
  logic [3:0]  e5_first_low;
  logic [7:0]  e5_stored_partial;
  logic [4:0]  e5_stored_low;
  logic [8:0]  e5_list_length;
  logic [7:0]  e5_list_last;
  logic [7:0]  e5_list_base;
  logic [2:0]  e5_burst_last;
  logic [7:0]  e5_template;
  logic [7:0]  e5_dscset;
  logic [13:0] e5_frame_len;

  always_ff @(posedge clk) begin
    if (rst) begin
      e5_visit <= 1'b0;
      e5_seed  <= 1'b0;
      e5_probe <= 1'b0;
      e5_retry <= 1'b0;
    end else begin
      e5_visit <= take_visit;
      e5_seed  <= take_seed;
      e5_probe <= take_probe;
      e5_retry <= take_retry;
    end
  end

  always_ff @(posedge clk) begin
    e5_start <= search_start;
    e5_row   <= window_row;
    e5_bits  <= window_bits;
    if (e4_visit) begin
      e5_stream <= e4_stream;
      e5_target <= target;
      e5_late   <= late;
    end else if (take_seed) begin
      e5_stream <= e4_stream;
    end else if (take_probe) begin
      e5_stream <= probe_stream;
    end else begin
      e5_stream <= retry_stream;
      e5_target <= retry_target;
    end
  end

  always_ff @(posedge clk) begin
    if (take_visit) begin
      e5_sequence       <= sequence_number;
      e5_sequence_next  <= sequence_number + {28'd0, burst_last} + 32'd1;
      e5_fraction_next  <= fraction_next;
      e5_first_partial  <= first_partial;
      e5_first_low      <= list_index[3:0];
      e5_stored_partial <= stored_partial;
      e5_stored_low     <= list_sum[4:0];
      e5_list_length    <= list_length;
      e5_list_last      <= list_last;
      e5_list_base      <= list_base;
      e5_burst_last     <= burst_last;
      e5_template       <= template_number;
      e5_dscset         <= dscset;
      e5_frame_len      <= frame_len;
    end
  end

  // E5 to E6: spill pick

  logic [3:0][3:0] occupied;
  logic [3:0]      slot_room;
  logic            pick_found;
  logic [1:0]      pick_depth;
  logic [1:0]      pick_bank;
  logic [1:0]      pick_entry;
  logic [14:0]     pick_slot;
  logic [3:0]      pick_free;

  // add the entry placed on the last edge, which the window missed
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      occupied[bank] = e5_bits[bank];
      for (int entry = 0; entry < 4; entry++) begin
        if (write_valid && (write_slot[1:0] == 2'(bank)) && (write_slot[8:2] == e5_row[bank]) && (write_entry == 2'(entry))) begin
          occupied[bank][entry] = 1'b1;
        end
      end
    end
  end

  // find the first slot with a free entry
  always_comb begin
    for (int depth = 0; depth < 4; depth++) begin
      slot_room[depth] = ~&occupied[e5_start[1:0] + 2'(depth)];
    end
    pick_depth = 2'd0;
    for (int depth = 3; depth >= 0; depth--) begin
      if (slot_room[depth]) begin
        pick_depth = 2'(depth);
      end
    end
  end

  assign pick_found = |slot_room;
  assign pick_bank  = e5_start[1:0] + pick_depth;
  assign pick_slot  = e5_start + {13'd0, pick_depth};
  assign pick_free  = ~occupied[pick_bank];

  // find its first free entry
  always_comb begin
    pick_entry = 2'd0;
    for (int entry = 3; entry >= 0; entry--) begin
      if (pick_free[entry]) begin
        pick_entry = 2'(entry);
      end
    end
  end

  // pick outcome
  logic        pick_visit;
  logic        pick_seed;
  logic        pick_probe;
  logic        place;
  logic [14:0] placed_offset;

  // a seeding search left behind by a failed pick, or by a finished probe, is dropped
  assign pick_visit = e5_visit;
  assign pick_seed  = e5_seed & ~probe_active;
  assign pick_probe = e5_probe & probe_active;
  assign place      = (pick_visit | pick_seed | pick_probe | e5_retry) & pick_found;

  // store the placed slot less the target, at most 31
  assign placed_offset = pick_slot - e5_target;

  assign displacement_write  = (e5_visit | e5_retry) & pick_found;
  assign displacement_stream = e5_stream;
  assign displacement_value  = (placed_offset > 15'd31) ? 5'd31 : placed_offset[4:0];

  // set occupancy with the write registers
  assign set_valid = place;
  assign set_slot  = pick_slot[8:0];
  assign set_entry = pick_entry;

  // a failed seed starts a probe; a placed probe resumes the walk
  assign seed_fail          = pick_seed & ~pick_found;
  assign seed_resume        = pick_probe & pick_found;
  assign seed_resume_stream = e5_stream;
  assign seed_hold          = probe_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      probe_active <= 1'b0;
    end else if (seed_fail) begin
      probe_active <= 1'b1;
    end else if (seed_resume) begin
      probe_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (seed_fail) begin
      probe_stream <= e5_stream;
      probe_start  <= e5_start + 15'd4;
    end else if (take_probe) begin
      probe_start <= probe_start + 15'd4;
    end
  end

  // retry queue
  logic       retry_empty;
  logic [3:0] retry_count_next;

  ssm_retry_queue u_retry (
    .clk             (clk),
    .rst             (rst),
    .push            (e5_visit & ~pick_found),
    .push_stream     (e5_stream),
    .push_target     (e5_target),
    .push_start      (e5_start + 15'd4),
    .head_ready      (retry_ready),
    .head_stream     (retry_stream),
    .head_target     (retry_target),
    .head_start      (retry_next),
    .head_take       (take_retry),
    .head_placed     (e5_retry & pick_found),
    .head_missed     (e5_retry & ~pick_found),
    .head_next_start (e5_start + 15'd4),
    .count_next      (retry_count_next),
    .empty           (retry_empty)
  );

  // divide for the list indexes, low steps
  logic [7:0] first_index;
  logic [7:0] stored_index;

  ssm_list_modulo #(.STEPS(4)) u_first_low (
    .remainder_in  (e5_first_partial),
    .dividend_bits (e5_first_low),
    .divisor       (e5_list_length),
    .remainder_out (first_index)
  );

  ssm_list_modulo #(.STEPS(5)) u_stored_low (
    .remainder_in  (e5_stored_partial),
    .dividend_bits (e5_stored_low),
    .divisor       (e5_list_length),
    .remainder_out (stored_index)
  );

  // E6: write registers, captured at E7

  always_ff @(posedge clk) begin
    if (rst) begin
      cal_wen     <= 4'b0000;
      write_valid <= 1'b0;
    end else begin
      cal_wen     <= place ? (4'b0001 << pick_bank) : 4'b0000;
      write_valid <= place;
    end
  end

  always_ff @(posedge clk) begin
    if (place) begin
      write_slot  <= pick_slot;
      write_entry <= pick_entry;
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (place && (pick_bank == 2'(bank))) begin
        cal_waddr[bank]  <= pick_slot[8:2];
        cal_wentry[bank] <= {e5_stream, pick_slot[14:9]};
        cal_wmask[bank]  <= 4'b0001 << pick_entry;
      end
    end
  end

  // write the visit's state, or a ring write while idle
  always_ff @(posedge clk) begin
    if (rst) begin
      st_wen <= 8'h00;
    end else if (pick_visit) begin
      st_wen <= 8'h01 << e5_stream[9:7];
    end else if (st_write_go) begin
      st_wen <= 8'h01 << st_write_stream[9:7];
    end else begin
      st_wen <= 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_visit) begin
      st_waddr <= e5_stream[6:0];
      st_wdata <= {e5_sequence_next, e5_fraction_next, stored_index};
    end else if (st_write_go) begin
      st_waddr <= st_write_stream[6:0];
      st_wdata <= st_write_data;
    end
  end

  // visit record
  assign visit_push       = pick_visit;
  assign visit_stream     = e5_stream;
  assign visit_sequence   = e5_sequence;
  assign visit_list_index = first_index;
  assign visit_list_last  = e5_list_last;
  assign visit_list_base  = e5_list_base;
  assign visit_burst_last = e5_burst_last;
  assign visit_template   = e5_template;
  assign visit_dscset     = e5_dscset;
  assign visit_frame_len  = e5_frame_len;

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_visit    <= 1'b0;
      ev_spill1   <= 1'b0;
      ev_spill2   <= 1'b0;
      ev_spill3   <= 1'b0;
      ev_overflow <= 1'b0;
      ev_late     <= 1'b0;
    end else begin
      ev_visit    <= pick_visit;
      ev_spill1   <= pick_visit & pick_found & (pick_depth == 2'd1);
      ev_spill2   <= pick_visit & pick_found & (pick_depth == 2'd2);
      ev_spill3   <= pick_visit & pick_found & (pick_depth == 2'd3);
      ev_overflow <= pick_visit & ~pick_found;
      ev_late     <= pick_visit & e5_late;
    end
  end

  // due-queue pops stop by registered flags

  logic       retry_pending;
  logic       visit_room;
  logic [2:0] visits_in_flight;

  // count visits in E2 to E5 after this edge
  assign visits_in_flight = {2'b00, visit_take} + {2'b00, issue_visit} + {2'b00, e3_visit} + {2'b00, e4_visit};

  // Pops stop while any retry waits, not only above three entries: under a
  // visit every cycle a retry would never find a free search cycle, and one
  // that waits past the clamp's window is written behind the scan.
  always_ff @(posedge clk) begin
    if (rst) begin
      retry_pending <= 1'b0;
      visit_room    <= 1'b1;
    end else begin
      retry_pending <= (retry_count_next != 4'd0);
      visit_room    <= (({1'b0, visit_fifo_count_next} + {3'b000, visits_in_flight}) <= 6'd15);
    end
  end

  assign pop_allowed = ~retry_pending & visit_room;

  assign seed_busy = e3_seed | e4_seed | e5_seed | e5_probe | probe_active | write_valid;

  assign idle = ~e3_visit & ~e3_seed & ~e3_access & ~e4_visit & ~e4_seed
              & ~e5_visit & ~e5_seed & ~e5_retry & ~probe_active
              & ~write_valid & ~(|st_wen) & retry_empty;

endmodule
