// Scheduler wheel scan and due queue
module ssm_wheel_scan (
  input  logic             clk,
  input  logic             rst,
  input  logic             running,
  input  logic             begin_seeding,
  input  logic             tick,

  // calendar read port
  output logic [3:0]       cal_ren,
  output logic [3:0][6:0]  cal_raddr,
  input  logic [3:0][63:0] cal_rdata,

  // occupancy of the slot read, and due entries leaving it
  output logic [8:0]       snapshot_slot,
  input  logic [3:0]       snapshot_bits,
  output logic [8:0]       clear_slot,
  output logic [3:0]       clear_mask,

  // calendar write captured on the next edge
  input  logic             write_valid,
  input  logic [14:0]      write_slot,
  input  logic [1:0]       write_entry,

  // the visit issued at E2 (one cycle a visit), its stream's displacement, the
  // visit FIFO's count after this edge, and the reinsertion's registered flag
  // that lets the due queue pop (release 1.1: recovery hold, held pops)
  input  logic             issue_visit,
  input  logic [4:0]       issue_displacement,
  input  logic [4:0]       visit_fifo_count_next,
  input  logic             pop_allowed,

  // oldest due visit
  output logic             visit_avail,
  output logic [9:0]       visit_stream,
  output logic [14:0]      visit_found,
  input  logic             visit_take,

  // slot time
  output logic [14:0]      now,
  output logic [14:0]      scan,
  output logic [14:0]      scan_ahead,
  output logic             scan_step,
  output logic             ev_lost_tick,
  output logic             idle
);

  localparam int         QUEUE_DEPTH = 8;
  localparam logic [8:0] LAG_LIMIT   = 9'd257;

  // The scan reads only while it is fewer than SCAN_LEAD slots past the
  // due-queue head's found slot, so that it is never more than SCAN_LEAD slots
  // past a waiting visit: less than the displacement absorbs (31, less the
  // 3-slot clamp) (release 1.1, DR-18).
  localparam logic [14:0] SCAN_LEAD = 15'd27;

  // A displacement above a retry's 4 slots and a spill's 3 comes from a late
  // insert.
  localparam logic [4:0] LATE_DISPLACEMENT = 5'd8;

  // The recovery hold is taken only while the visit FIFO will hold fewer
  // visits than this, when the frame expander is about to run short anyway.
  localparam logic [4:0] RECOVER_FIFO = 5'd2;

  // slots the scan may read: now - scan + 1, from 0 to 257
  logic [8:0] lag;

  // read whose address is registered
  logic        address_valid;
  logic [14:0] address_slot;

  // read whose row is at the calendar output
  logic        compare_valid;
  logic [14:0] compare_slot;
  logic [3:0]  snapshot;

  // due queue
  logic [QUEUE_DEPTH-1:0][9:0]  queue_stream;
  logic [QUEUE_DEPTH-1:0][14:0] queue_found;
  logic [2:0]                   queue_head;
  logic [2:0]                   queue_tail;
  logic [3:0]                   queue_count;
  logic [3:0]                   queue_count_next;
  logic                         queue_empty;

  logic            tick_taken;
  logic            read_go;
  logic            room;
  logic [63:0]     cal_row;
  logic [3:0][9:0] entry_stream;
  logic [3:0]      due;
  logic [1:0]      first_due;
  logic            bypass;
  logic            pop;
  logic [3:0]      push_mask;
  logic [2:0]      push_count;
  logic [3:0][2:0] push_rank;
  logic [3:0]      landing;

  // select the bank of the slot read
  assign cal_row = cal_rdata[compare_slot[1:0]];

  // compare lap tags on the macro output
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      entry_stream[entry] = cal_row[16*entry+6 +: 10];
      due[entry] = compare_valid & snapshot[entry] & (cal_row[16*entry +: 6] == compare_slot[14:9]);
    end
  end

  // find the first due entry
  always_comb begin
    first_due = 2'd0;
    for (int entry = 3; entry >= 0; entry--) begin
      if (due[entry]) begin
        first_due = 2'(entry);
      end
    end
  end

  // offer the queue head, or the first due entry when the queue is empty
  assign queue_empty  = (queue_count == 4'd0);
  assign visit_avail  = ~queue_empty | (|due);
  assign visit_stream = queue_empty ? entry_stream[first_due] : queue_stream[queue_head];
  assign visit_found  = queue_empty ? compare_slot : queue_found[queue_head];

  // a taken visit passes the queue when it is empty
  assign bypass = queue_empty & visit_take;
  assign pop    = ~queue_empty & visit_take;

  // rank the entries that enter the queue, in entry order
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      push_mask[entry] = due[entry] & ~(bypass && (first_due == 2'(entry)));
    end
    push_count = 3'd0;
    for (int entry = 0; entry < 4; entry++) begin
      push_rank[entry] = push_count;
      push_count = push_count + {2'b00, push_mask[entry]};
    end
  end

  assign queue_count_next = queue_count - {3'b000, pop} + {1'b0, push_count};

  // Credits (release 1.1, DR-19). A new read may bring four due entries. The
  // read whose address is registered brings at most the entries of its
  // occupancy snapshot, less the entry that a calendar write captured on that
  // read's own edge sets (never due in this lap, DR-1). A pick or write still
  // in the reinsertion registers reaches the calendar after that edge, so it
  // is never due to that read either. The compare stage's due entries are in
  // queue_count_next. Release 1.0 took four credits for every read in flight,
  // so with a read in flight the scan read again only into an empty queue.
  logic [2:0] address_credits;
  logic       lead_ok;
  logic       recover;

  always_comb begin
    address_credits = 3'd0;
    for (int entry = 0; entry < 4; entry++) begin
      address_credits = address_credits + {2'b00, snapshot_bits[entry] & ~landing[entry]};
    end
  end

  assign room = ({1'b0, queue_count_next} + {2'b00, (address_valid ? address_credits : 3'd0)}) <= 5'd4;

  // the scan stays within SCAN_LEAD slots of the oldest waiting visit
  assign lead_ok = queue_empty | ((scan - queue_found[queue_head]) < SCAN_LEAD);

  // Held pops. While the reinsertion holds the due queue's pops (the visit FIFO
  // lacks room, or a retry waits) and a visit waits, the scan does not read: the
  // line then has the FIFO's visits of work, and a read would only move the scan
  // further past the waiting visit, which the displacement then carries.
  logic pops_held;
  assign pops_held = ~pop_allowed & ~queue_empty;

  // Recovery hold. A visit that waited while the scan read on is placed late
  // by as many slots as the scan moved on, and while the scan reads every
  // cycle its displacement carries that lateness from visit to visit: four
  // burst-1 gap-8 streams that share a slot would each gain a slot a visit
  // until the displacement saturates and the schedule slips. While a visit
  // whose displacement came from a late insert is issued, the scan holds one
  // cycle, so that its gap add sees the scan one slot nearer and its
  // displacement shrinks by one; only while the frame expander is about to
  // run short of visits, since a held read costs a decision when the line is
  // full.
  assign recover = issue_visit & (issue_displacement >= LATE_DISPLACEMENT) & (visit_fifo_count_next < RECOVER_FIFO);

  // read while the scan is not after now
  assign read_go   = running & (lag != 9'd0) & room & lead_ok & ~pops_held & ~recover;
  assign scan_step = read_go;

  // a tick that would take now more than 256 slots ahead is lost
  assign tick_taken = tick & (lag != LAG_LIMIT);

  // slot time
  always_ff @(posedge clk) begin
    if (rst || begin_seeding) begin
      now          <= 15'd0;
      scan         <= 15'd0;
      scan_ahead   <= 15'd3;
      lag          <= 9'd1;
      ev_lost_tick <= 1'b0;
    end else begin
      if (tick_taken) begin
        now <= now + 15'd1;
      end
      if (read_go) begin
        scan       <= scan + 15'd1;
        scan_ahead <= scan_ahead + 15'd1;
      end
      lag          <= lag + {8'd0, tick_taken} - {8'd0, read_go};
      ev_lost_tick <= tick & ~tick_taken;
    end
  end

  // read controls
  always_ff @(posedge clk) begin
    if (rst) begin
      address_valid <= 1'b0;
      compare_valid <= 1'b0;
      cal_ren       <= 4'b0000;
    end else begin
      address_valid <= read_go;
      compare_valid <= address_valid;
      for (int bank = 0; bank < 4; bank++) begin
        cal_ren[bank] <= read_go & (scan[1:0] == 2'(bank));
      end
    end
  end

  // drop the entry that a calendar write sets on the read's own edge
  assign snapshot_slot = address_slot[8:0];
  assign landing = (write_valid && (write_slot[8:0] == address_slot[8:0])) ? (4'b0001 << write_entry) : 4'b0000;

  // read addresses and the occupancy snapshot
  always_ff @(posedge clk) begin
    if (read_go) begin
      address_slot <= scan;
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (read_go && (scan[1:0] == 2'(bank))) begin
        cal_raddr[bank] <= scan[8:2];
      end
    end
    if (address_valid) begin
      compare_slot <= address_slot;
      snapshot     <= snapshot_bits & ~landing;
    end
  end

  // due entries leave the occupancy array
  assign clear_slot = compare_slot[8:0];
  assign clear_mask = due;

  // queue pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= 3'd0;
      queue_tail  <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      queue_head  <= queue_head + {2'b00, pop};
      queue_tail  <= queue_tail + push_count;
      queue_count <= queue_count_next;
    end
  end

  // write due entries at the tail
  always_ff @(posedge clk) begin
    for (int position = 0; position < QUEUE_DEPTH; position++) begin
      for (int entry = 0; entry < 4; entry++) begin
        if (push_mask[entry] && ((queue_tail + push_rank[entry]) == 3'(position))) begin
          queue_stream[position] <= entry_stream[entry];
          queue_found[position]  <= compare_slot;
        end
      end
    end
  end

  assign idle = ~address_valid & ~compare_valid & queue_empty;

  // DR-2: the due queue never overflows
  assert_due_queue_no_overflow: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    queue_count_next <= 4'(QUEUE_DEPTH)
  );

  // DR-1: no calendar write for the scan's lap lands in a slot read, or read on the same edge
  logic [14:0] last_read;
  assign last_read = scan - 15'd1;

  assert_no_write_behind_scan: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    write_valid |-> !((write_slot[14:9] == last_read[14:9]) && (write_slot[8:0] <= last_read[8:0]))
  );

endmodule
