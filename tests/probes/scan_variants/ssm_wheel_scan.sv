// Probe of the line-rate structures named for release 2.0 (design review, DR-24)
//
// Not part of the design. scripts/scan_variant.py puts this wheel scan into a
// copy of release 1.1's sources, with small edits to the occupancy array, the
// reinsertion and the scheduler's wiring, and sets the macros below for each
// variant. With every macro at its default it behaves as release 1.1's scan,
// cycle for cycle (the calibration variant).
//
//   QD         due-queue entries (release 1.1: 8)
//   PAIR_RULE  0: one slot a read, as release 1.1
//              1: a second slot whenever the lag and credits allow
//              2: DR-23 in its simplest form: no second slot while a visit lies
//                 between its due test and its calendar write, or while the
//                 read in flight may hold a due entry (occupancy set)
//              3: a second slot only while nothing lies between a gap add and
//                 its calendar write (calendar writes stay ahead of the scan,
//                 DR-1; visits before their gap add may see the scan further
//                 on than a one-slot scan, which DR-23 forbids)
//              5: an oracle bound, not a design: DR-23 held exactly for the bench's
//                 gap-8 stream (stream 0, whose entries lie in slots 0 mod 8) and
//                 DR-1 for every placement; other visits may see the scan on
//              4: DR-23 at the gap add, DR-1 at the write: no second slot while
//                 a visit lies between its due test and its gap add (compare
//                 stage, due queue, E2 and E3 registers, a waiting retry) or the
//                 read in flight may hold a due entry; a placement between its
//                 gap add and its write allows one only while its search start
//                 stays ahead of the scan after the pair (4 slots at the gap
//                 add, 3 a cycle later)
//   CL         late-insert clamp, scan + CL (release 1.1: 3)
//   LEAD       the scan's lead bound over a waiting visit (release 1.1: 27)
//   RA         slots that the scan may read ahead of now (release 1.1: 0)
//   RES        a second slot only while the scan lags now by more than RES slots
//   NORECOVER  (defined) no recovery hold (release 1.1 holds the scan a cycle for
//              an issued visit displaced by 8 or more while the visit FIFO runs short)
//   NEWEST     (defined) the due queue offers its newest visit first, and a due
//              visit of the compare stage before any queued one; the lead bound
//              still counts from the oldest waiting visit
//
// Paired reads take slots scan and scan + 1 in two banks; the second slot is
// compared with its own lap (DR-25). Credits count both slots' occupancy.
`ifndef QD
`define QD 8
`endif
`ifndef PAIR_RULE
`define PAIR_RULE 0
`endif
`ifndef CL
`define CL 3
`endif
`ifndef RA
`define RA 0
`endif
`ifndef RES
`define RES 0
`endif
`ifndef LEAD
`define LEAD 27
`endif
module ssm_wheel_scan (
  input  logic             clk,
  input  logic             rst,
  input  logic             running,
  input  logic             begin_seeding,
  input  logic             tick,
  output logic [3:0]       cal_ren,
  output logic [3:0][6:0]  cal_raddr,
  input  logic [3:0][63:0] cal_rdata,
  output logic [8:0]       snapshot_slot,
  input  logic [3:0]       snapshot_bits,
  output logic [8:0]       snapshot_slot2,
  input  logic [3:0]       snapshot_bits2,
  output logic [8:0]       clear_slot,
  output logic [3:0]       clear_mask,
  output logic [8:0]       clear_slot2,
  output logic [3:0]       clear_mask2,
  input  logic             write_valid,
  input  logic [14:0]      write_slot,
  input  logic [1:0]       write_entry,
  input  logic             issue_visit,
  input  logic [4:0]       issue_displacement,
  input  logic [4:0]       visit_fifo_count_next,
  input  logic             pop_allowed,
  input  logic             visit_busy,     // a visit from E2 to its calendar write
  input  logic             placement_busy, // a gap add, pick or write (E4 to E6)
  input  logic             before_gap_add, // a visit at E2 or E3, or a retry waiting
  input  logic             placement_clear, // every placement stays ahead after a pair
  input  logic             stream0_busy,    // stream 0's visit from E2 to its calendar write (oracle)
  output logic             visit_avail,
  output logic [9:0]       visit_stream,
  output logic [14:0]      visit_found,
  input  logic             visit_take,
  output logic [14:0]      now,
  output logic [14:0]      scan,
  output logic [14:0]      scan_ahead,
  output logic [1:0]       scan_step,
  output logic             ev_lost_tick,
  output logic             idle
);
  localparam int QD = `QD;
  localparam int QB = $clog2(QD);
  localparam logic [9:0] LAG_LIMIT = 10'd257 + 10'd`RA;
  localparam logic [14:0] SCAN_LEAD = 15'd`LEAD;
  localparam logic [4:0] LATE_DISPLACEMENT = 5'd8;
  localparam logic [4:0] RECOVER_FIFO = 5'd2;

  logic [9:0] lag;   // now - scan + 1 + RA
  logic        address_valid, address_pair;
  logic [14:0] address_slot;
  logic        compare_valid, compare_pair;
  logic [14:0] compare_slot, compare_slot2;
  logic [7:0]  snapshot;
  logic [QD-1:0][9:0]  queue_stream;
  logic [QD-1:0][14:0] queue_found;
  logic [QB-1:0] queue_head, queue_tail;
  logic [QB:0]   queue_count, queue_count_next;
  logic queue_empty;
  logic tick_taken, read_go, pair_go, room, room2;
  logic [1:0][63:0] rows;
  logic [7:0][9:0] entry_stream;
  logic [7:0][14:0] entry_found;
  logic [7:0] due;
  logic [2:0] first_due;
  logic bypass, pop;
  logic [7:0] push_mask;
  logic [3:0] push_count;
  logic [7:0][3:0] push_rank;
  logic [3:0] landing, landing2;

  assign compare_slot2 = compare_slot + 15'd1;
  assign rows[0] = cal_rdata[compare_slot[1:0]];
  assign rows[1] = cal_rdata[compare_slot2[1:0]];

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      entry_stream[e] = rows[e/4][16*(e%4)+6 +: 10];
      entry_found[e]  = (e < 4) ? compare_slot : compare_slot2;
    end
    for (int e = 0; e < 4; e++) begin
      due[e]   = compare_valid & snapshot[e] & (rows[0][16*e +: 6] == compare_slot[14:9]);
      due[e+4] = compare_valid & compare_pair & snapshot[e+4] & (rows[1][16*e +: 6] == compare_slot2[14:9]);
    end
  end
  always_comb begin
    first_due = 3'd0;
    for (int e = 7; e >= 0; e--) if (due[e]) first_due = 3'(e);
  end
  assign queue_empty  = (queue_count == '0);
  assign visit_avail  = ~queue_empty | (|due);
`ifdef NEWEST
  logic [QB-1:0] queue_newest;
  assign queue_newest = queue_tail - QB'(1);
  assign visit_stream = (|due) ? entry_stream[first_due] : queue_stream[queue_newest];
  assign visit_found  = (|due) ? entry_found[first_due] : queue_found[queue_newest];
  assign bypass = (|due) & visit_take;
  assign pop    = ~(|due) & ~queue_empty & visit_take;
`else
  assign visit_stream = queue_empty ? entry_stream[first_due] : queue_stream[queue_head];
  assign visit_found  = queue_empty ? entry_found[first_due] : queue_found[queue_head];
  assign bypass = queue_empty & visit_take;
  assign pop    = ~queue_empty & visit_take;
`endif
  always_comb begin
    for (int e = 0; e < 8; e++) push_mask[e] = due[e] & ~(bypass && (first_due == 3'(e)));
    push_count = 4'd0;
    for (int e = 0; e < 8; e++) begin
      push_rank[e] = push_count;
      push_count = push_count + {3'b000, push_mask[e]};
    end
  end
  assign queue_count_next = queue_count - (QB+1)'(pop) + (QB+1)'(push_count);

  logic [3:0] address_credits;
  logic lead_ok, recover, pops_held;
  always_comb begin
    address_credits = 4'd0;
    for (int e = 0; e < 4; e++) address_credits = address_credits + {3'b000, snapshot_bits[e] & ~landing[e]};
    if (address_pair)
      for (int e = 0; e < 4; e++) address_credits = address_credits + {3'b000, snapshot_bits2[e] & ~landing2[e]};
  end
  assign room  = (32'(queue_count_next) + 32'(address_valid ? address_credits : 4'd0) + 4) <= QD;
  assign room2 = (32'(queue_count_next) + 32'(address_valid ? address_credits : 4'd0) + 8) <= QD;
  assign lead_ok = queue_empty | ((scan - queue_found[queue_head]) < SCAN_LEAD);
  assign pops_held = ~pop_allowed & ~queue_empty;
`ifdef NORECOVER
  assign recover = 1'b0;
`else
  assign recover = issue_visit & (issue_displacement >= LATE_DISPLACEMENT) & (visit_fifo_count_next < RECOVER_FIFO);
`endif
  assign read_go = running & (lag != 10'd0) & room & lead_ok & ~pops_held & ~recover;

  // pair rule
  logic [14:0] address_slot2;
  assign address_slot2 = address_slot + 15'd1;
  logic pair_ok;
  logic stream0_waiting;
  logic stream0_read;
  // a read in flight, or the new pair's first slot, may hold stream 0's entry
  assign stream0_read = (address_valid & ((address_slot[2:0] == 3'd0) | (address_pair & (address_slot2[2:0] == 3'd0))))
                      | (scan[2:0] == 3'd0);
  always_comb begin
    stream0_waiting = 1'b0;
    for (int p = 0; p < QD; p++) begin
      if ((QB'(p - int'(queue_head)) < QB'(queue_count)) || (queue_count == (QB+1)'(QD)))
        stream0_waiting = stream0_waiting | (queue_stream[p] == 10'd0);
    end
    for (int e = 0; e < 8; e++) stream0_waiting = stream0_waiting | (due[e] & (entry_stream[e] == 10'd0));
    case (`PAIR_RULE)
      1: pair_ok = 1'b1;                                   // free pairs
      3: pair_ok = ~placement_busy;                  // DR-1 only: nothing between gap add and write
      5: pair_ok = ~stream0_busy & ~stream0_waiting & ~stream0_read & placement_clear;
      4: pair_ok = ~before_gap_add & placement_clear & ~(|due) & queue_empty &
                   ~(address_valid & ((|(snapshot_bits & ~landing)) | (address_pair & (|(snapshot_bits2 & ~landing2)))));
      2: pair_ok = ~visit_busy & ~(|due) & queue_empty &   // DR-23 simplest
                   ~(address_valid & ((|(snapshot_bits & ~landing)) | (address_pair & (|(snapshot_bits2 & ~landing2)))));
      default: pair_ok = 1'b0;
    endcase
  end
  assign pair_go = read_go & (lag >= 10'd3 + 10'd`RES + 10'd`RA) & room2 & pair_ok;
  assign scan_step = pair_go ? 2'd2 : (read_go ? 2'd1 : 2'd0);

  assign tick_taken = tick & (lag != LAG_LIMIT);
  always_ff @(posedge clk) begin
    if (rst || begin_seeding) begin
      now <= 15'd0; scan <= 15'd0; scan_ahead <= 15'd`CL; lag <= 10'd1 + 10'd`RA; ev_lost_tick <= 1'b0;
    end else begin
      if (tick_taken) now <= now + 15'd1;
      scan       <= scan + {13'd0, scan_step};
      scan_ahead <= scan_ahead + {13'd0, scan_step};
      lag <= lag + {9'd0, tick_taken} - {8'd0, scan_step};
      ev_lost_tick <= tick & ~tick_taken;
    end
  end
  logic [14:0] scan1;
  assign scan1 = scan + 15'd1;
  always_ff @(posedge clk) begin
    if (rst) begin
      address_valid <= 1'b0; compare_valid <= 1'b0; cal_ren <= 4'b0000; address_pair <= 1'b0; compare_pair <= 1'b0;
    end else begin
      address_valid <= read_go;
      address_pair  <= pair_go;
      compare_valid <= address_valid;
      compare_pair  <= address_valid & address_pair;
      for (int b = 0; b < 4; b++) cal_ren[b] <= (read_go & (scan[1:0] == 2'(b))) | (pair_go & (scan1[1:0] == 2'(b)));
    end
  end
  assign snapshot_slot  = address_slot[8:0];
  assign snapshot_slot2 = address_slot2[8:0];
  assign landing  = (write_valid && (write_slot[8:0] == address_slot[8:0])) ? (4'b0001 << write_entry) : 4'b0000;
  assign landing2 = (write_valid && (write_slot[8:0] == address_slot2[8:0])) ? (4'b0001 << write_entry) : 4'b0000;
  always_ff @(posedge clk) begin
    if (read_go) address_slot <= scan;
    for (int b = 0; b < 4; b++) begin
      if (read_go && (scan[1:0] == 2'(b))) cal_raddr[b] <= scan[8:2];
      if (pair_go && (scan1[1:0] == 2'(b))) cal_raddr[b] <= scan1[8:2];
    end
    if (address_valid) begin
      compare_slot <= address_slot;
      snapshot     <= {(address_pair ? (snapshot_bits2 & ~landing2) : 4'b0000), snapshot_bits & ~landing};
    end
  end
  assign clear_slot  = compare_slot[8:0];
  assign clear_mask  = due[3:0];
  assign clear_slot2 = compare_slot2[8:0];
  assign clear_mask2 = due[7:4];
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0; queue_tail <= '0; queue_count <= '0;
    end else begin
`ifdef NEWEST
      // the oldest stays at the head until the queue empties
      queue_tail  <= queue_tail - QB'(pop) + QB'(push_count);
      if (queue_count_next == '0) queue_head <= queue_tail - QB'(pop) + QB'(push_count);
`else
      queue_head  <= queue_head + QB'(pop);
      queue_tail  <= queue_tail + QB'(push_count);
`endif
      queue_count <= queue_count_next;
    end
  end
  always_ff @(posedge clk) begin
    for (int p = 0; p < QD; p++)
      for (int e = 0; e < 8; e++)
`ifdef NEWEST
        if (push_mask[e] && ((queue_tail - QB'(pop) + QB'(push_rank[e])) == QB'(p))) begin
`else
        if (push_mask[e] && ((queue_tail + QB'(push_rank[e])) == QB'(p))) begin
`endif
          queue_stream[p] <= entry_stream[e];
          queue_found[p]  <= entry_found[e];
        end
  end
  assign idle = ~address_valid & ~compare_valid & queue_empty;

  assert_due_queue_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) queue_count_next <= (QB+1)'(QD));
  logic [14:0] last_read;
  assign last_read = scan - 15'd1;
  assert_no_write_behind_scan: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    write_valid |-> !((write_slot[14:9] == last_read[14:9]) && (write_slot[8:0] <= last_read[8:0])));

  // Run totals, printed at the end of the simulation
  longint probe_pairs;
  longint probe_lagging;
  longint probe_held;
  initial begin
    probe_pairs = 0;
    probe_lagging = 0;
    probe_held = 0;
  end
  always_ff @(posedge clk) begin
    if (running && lag > 10'd1 + 10'd`RA) begin
      probe_lagging <= probe_lagging + 1;
      if (!read_go) probe_held <= probe_held + 1;
    end
    if (pair_go) probe_pairs <= probe_pairs + 1;
  end
  final $display("PROBE scan variant QD=%0d PAIR_RULE=%0d CL=%0d LEAD=%0d RA=%0d RES=%0d: %0d cycles lagging, %0d of them without a read, %0d paired reads",
                 `QD, `PAIR_RULE, `CL, `LEAD, `RA, `RES, probe_lagging, probe_held, probe_pairs);
endmodule
