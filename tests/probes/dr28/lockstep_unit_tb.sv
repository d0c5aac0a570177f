// Lockstep probe at unit level (design review, DR-28).
//
// The wheel scan and the occupancy array as they are, beside release 1.1's
// wheel scan (ssm_wheel_scan_1_1), on random stimulus. The reference takes its
// occupancy snapshot as release 1.1 did, from a copy of the array kept here
// (cleared and set as the array is) at its own address register. Every output
// of the two must be equal in every cycle outside reset.
//
// The stimulus keeps the rules that the scheduler keeps: no placement behind
// the scan in its lap (DR-1), the calendar write registered one edge after the
// placement, a visit taken only when one is offered, the wheel emptied only
// when a drain ends, seeding begun only while idle. Within them it reaches
// what the bench's runs do not: placements that land on the slot read on the
// read's own edge (for the next lap), full due rows, reads held by every term
// of the decision, and seeding that begins anew. The run fails if the two part,
// or if it drew no landing placement or no read held by one of the terms
// (room, lead, held pops, recovery; read from the reference for the counts).
//
// Run by make (tests/probes/dr28/dr28.mk, target dr28-lockstep-unit):
//   poppy sim --top lockstep_unit_tb --seed N <sources> +cycles=N
`timescale 1ns/1ps

module lockstep_unit_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // ---------------------------------------------------------------- inputs

  logic             running;
  logic             visiting;
  logic             begin_seeding;
  logic             tick;
  logic             clear_all;
  logic [3:0][63:0] cal_rdata;
  logic             set_valid;
  logic [14:0]      set_place;
  logic [1:0]       set_entry;
  logic             write_valid;
  logic [14:0]      write_slot;
  logic [1:0]       write_entry;
  logic             issue_visit;
  logic [4:0]       issue_displacement;
  logic [4:0]       visit_fifo_count_next;
  logic             pop_allowed;
  logic             access_go;
  logic             visit_take;

  // ------------------------------------------------------- the design's pair

  logic [3:0]       cal_ren;
  logic [3:0][6:0]  cal_raddr;
  logic [8:0]       snapshot_slot;
  logic [3:0]       snapshot_bits;
  logic [8:0]       clear_slot;
  logic [3:0]       clear_mask;
  logic             visit_avail;
  logic [9:0]       visit_stream;
  logic [14:0]      visit_found;
  logic [14:0]      now;
  logic [14:0]      scan;
  logic [14:0]      scan_ahead;
  logic             scan_step;
  logic             ev_lost_tick;
  logic             idle;
  logic [3:0][6:0]  window_row;
  logic [3:0][3:0]  window_bits;

  ssm_occupancy u_occ (
    .clk           (clk),
    .rst           (rst),
    .clear_all     (clear_all),
    .scan_slot     (scan[8:0]),
    .scan_read     (scan_step),
    .snapshot_slot (snapshot_slot),
    .snapshot_bits (snapshot_bits),
    .window_start  (scan[8:0]),
    .window_row    (window_row),
    .window_bits   (window_bits),
    .set_valid     (set_valid),
    .set_slot      (set_place[8:0]),
    .set_entry     (set_entry),
    .clear_slot    (clear_slot),
    .clear_mask    (clear_mask)
  );

  ssm_wheel_scan u_ws (
    .clk                   (clk),
    .rst                   (rst),
    .running               (running),
    .begin_seeding         (begin_seeding),
    .tick                  (tick),
    .cal_ren               (cal_ren),
    .cal_raddr             (cal_raddr),
    .cal_rdata             (cal_rdata),
    .snapshot_slot         (snapshot_slot),
    .snapshot_bits         (snapshot_bits),
    .clear_slot            (clear_slot),
    .clear_mask            (clear_mask),
    .write_valid           (write_valid),
    .write_slot            (write_slot),
    .write_entry           (write_entry),
    .issue_visit           (issue_visit),
    .issue_displacement    (issue_displacement),
    .visit_fifo_count_next (visit_fifo_count_next),
    .pop_allowed           (pop_allowed),
    .visit_avail           (visit_avail),
    .visit_stream          (visit_stream),
    .visit_found           (visit_found),
    .visit_take            (visit_take),
    .now                   (now),
    .scan                  (scan),
    .scan_ahead            (scan_ahead),
    .scan_step             (scan_step),
    .ev_lost_tick          (ev_lost_tick),
    .idle                  (idle)
  );

  // ------------------------------------------------------------ reference

  // release 1.1's occupancy: clear the due entries, then set the placed one
  logic [511:0][3:0] occupancy;

  always_ff @(posedge clk) begin
    if (rst || clear_all) begin
      occupancy <= '0;
    end else begin
      for (int slot = 0; slot < 512; slot++) begin
        logic [3:0] bits;
        bits = occupancy[slot];
        if (clear_slot == 9'(slot)) begin
          bits = bits & ~clear_mask;
        end
        if (set_valid && (set_place[8:0] == 9'(slot))) begin
          bits[set_entry] = 1'b1;
        end
        occupancy[slot] <= bits;
      end
    end
  end

  logic [3:0]       ref_cal_ren;
  logic [3:0][6:0]  ref_cal_raddr;
  logic [8:0]       ref_snapshot_slot;
  logic [3:0]       ref_snapshot_bits;
  logic [8:0]       ref_clear_slot;
  logic [3:0]       ref_clear_mask;
  logic             ref_visit_avail;
  logic [9:0]       ref_visit_stream;
  logic [14:0]      ref_visit_found;
  logic [14:0]      ref_now;
  logic [14:0]      ref_scan;
  logic [14:0]      ref_scan_ahead;
  logic             ref_scan_step;
  logic             ref_ev_lost_tick;
  logic             ref_idle;

  assign ref_snapshot_bits = occupancy[ref_snapshot_slot];

  ssm_wheel_scan_1_1 u_ref (
    .clk                   (clk),
    .rst                   (rst),
    .running               (running),
    .begin_seeding         (begin_seeding),
    .tick                  (tick),
    .cal_ren               (ref_cal_ren),
    .cal_raddr             (ref_cal_raddr),
    .cal_rdata             (cal_rdata),
    .snapshot_slot         (ref_snapshot_slot),
    .snapshot_bits         (ref_snapshot_bits),
    .clear_slot            (ref_clear_slot),
    .clear_mask            (ref_clear_mask),
    .write_valid           (write_valid),
    .write_slot            (write_slot),
    .write_entry           (write_entry),
    .issue_visit           (issue_visit),
    .issue_displacement    (issue_displacement),
    .visit_fifo_count_next (visit_fifo_count_next),
    .pop_allowed           (pop_allowed),
    .visit_avail           (ref_visit_avail),
    .visit_stream          (ref_visit_stream),
    .visit_found           (ref_visit_found),
    .visit_take            (visit_take),
    .now                   (ref_now),
    .scan                  (ref_scan),
    .scan_ahead            (ref_scan_ahead),
    .scan_step             (ref_scan_step),
    .ev_lost_tick          (ref_ev_lost_tick),
    .idle                  (ref_idle)
  );

  // ------------------------------------------------------------- stimulus

  // a visit is taken only when one is offered, as the row issue does
  assign visit_take = visiting & pop_allowed & visit_avail & ~access_go;

  // the issue stage and the calendar write registers follow their sources
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_visit <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      issue_visit <= visit_take;
      write_valid <= set_valid;
    end
    if (set_valid) begin
      write_slot  <= set_place;
      write_entry <= set_entry;
    end
  end

  typedef enum logic [1:0] {RUN, DRAIN, IDLE, SEED} phase_t;

  phase_t phase;
  int     phase_left;
  int     cycles;
  int     reads;
  int     landings;
  int     full_rows;
  int     restarts;
  int     percent_due;
  int     percent_pop;
  int     percent_access;

  // how often each term of release 1.1's read decision held a read back
  int     held_room;
  int     held_lead;
  int     held_pops;
  int     held_recover;

  function automatic int below(int limit);
    return int'($urandom_range(limit - 1, 0));
  endfunction

  // Draw the next cycle's inputs after each edge. Placements go ahead of the
  // scan in its lap, or to the scan's own slot in the next lap (a landing
  // placement when the scan reads on that edge), into a free entry.
  task automatic draw();
    logic [14:0] place;
    logic [3:0]  taken;

    begin_seeding = 1'b0;
    clear_all     = 1'b0;
    case (phase)
      RUN: begin
        running  = 1'b1;
        visiting = 1'b1;
        if (phase_left == 0) begin
          phase      = DRAIN;
          phase_left = 0;
        end
      end
      DRAIN: begin
        running  = 1'b0;
        visiting = 1'b1;
        if (idle && !set_valid && !write_valid) begin
          clear_all  = 1'b1;
          phase      = IDLE;
          phase_left = 2 + below(4);
        end
      end
      IDLE: begin
        running  = 1'b0;
        visiting = 1'b0;
        if (phase_left == 0) begin
          begin_seeding = 1'b1;
          phase         = SEED;
          phase_left    = 4 + below(40);
          restarts++;
        end
      end
      SEED: begin
        running  = 1'b0;
        visiting = 1'b0;
        if (phase_left == 0) begin
          phase      = RUN;
          phase_left = 2000 + below(10000);
          percent_due = 20 + below(80);
          percent_pop = 50 + below(51);
          percent_access = (below(2) == 0) ? 70 + below(30) : below(5);
        end
      end
    endcase
    if (phase_left > 0) begin
      phase_left--;
    end

    tick                  = running && (below(100) < 97);
    pop_allowed           = below(100) < percent_pop;
    access_go             = below(100) < percent_access;
    issue_displacement    = 5'(below(32));
    visit_fifo_count_next = (below(2) == 0) ? 5'(below(3)) : 5'(below(17));

    // calendar rows: tags mostly of the lap being compared
    for (int bank = 0; bank < 4; bank++) begin
      for (int entry = 0; entry < 4; entry++) begin
        cal_rdata[bank][16*entry +: 6]     = (below(100) < percent_due) ? scan[14:9] : 6'(below(64));
        cal_rdata[bank][16*entry+6 +: 10]  = 10'(below(1024));
      end
    end

    // a placement
    set_valid = 1'b0;
    set_place = '0;
    set_entry = '0;
    if ((phase == RUN || phase == SEED) && !begin_seeding && below(100) < 70) begin
      if (phase == SEED) begin
        place = 15'(1 + below(511));
      end else if (below(100) < 15) begin
        place = {scan[14:9] + 6'd1, scan[8:0]};
      end else begin
        place = scan + 15'(1 + below(600));
      end
      taken = occupancy[place[8:0]];
      for (int entry = 0; entry < 4; entry++) begin
        if (!set_valid && !taken[entry]) begin
          set_valid = 1'b1;
          set_place = place;
          set_entry = 2'(entry);
        end
      end
    end
  endtask

  // --------------------------------------------------------------- checks

  logic [127:0] ours;
  logic [127:0] theirs;

  assign ours = {cal_ren, cal_raddr, snapshot_slot, clear_slot, clear_mask, visit_avail, visit_stream,
                 visit_found, now, scan, scan_ahead, scan_step, ev_lost_tick, idle};
  assign theirs = {ref_cal_ren, ref_cal_raddr, ref_snapshot_slot, ref_clear_slot, ref_clear_mask,
                   ref_visit_avail, ref_visit_stream, ref_visit_found, ref_now, ref_scan, ref_scan_ahead,
                   ref_scan_step, ref_ev_lost_tick, ref_idle};

  always @(posedge clk) begin
    if (!rst) begin
      if (ours !== theirs) begin
        $error("lockstep unit: outputs part at cycle %0d: ours %h, release 1.1 %h", cycles, ours, theirs);
        $fatal(1, "LOCKSTEP UNIT FAIL");
      end
      if (scan_step && set_valid && (set_place[8:0] == scan[8:0])) begin
        landings++;
      end
      if (clear_mask == 4'b1111) begin
        full_rows++;
      end
      if (scan_step) begin
        reads++;
      end
      // the reference's own terms, read for the counts alone
      if (u_ref.running && (u_ref.lag != 9'd0)) begin
        held_room    += int'(!u_ref.room);
        held_lead    += int'(!u_ref.lead_ok);
        held_pops    += int'(u_ref.pops_held);
        held_recover += int'(u_ref.recover);
      end
    end
  end

  initial begin
    int total;

    total = 200000;
    void'($value$plusargs("cycles=%d", total));
    phase      = IDLE;
    phase_left = 3;
    percent_due = 70;
    percent_pop = 90;
    percent_access = 4;
    running    = 1'b0;
    visiting   = 1'b0;
    set_valid  = 1'b0;
    draw();
    repeat (4) @(posedge clk);
    #0.1 rst = 1'b0;
    for (cycles = 0; cycles < total; cycles++) begin
      @(posedge clk);
      #0.1 draw();
    end
    $display("LOCKSTEP UNIT: %0d cycles, %0d reads, %0d landing placements, %0d full due rows, %0d restarts",
             total, reads, landings, full_rows, restarts);
    $display("LOCKSTEP UNIT: reads held by room %0d, lead %0d, held pops %0d, recovery %0d cycles",
             held_room, held_lead, held_pops, held_recover);
    if (landings == 0 || held_room == 0 || held_lead == 0 || held_pops == 0 || held_recover == 0) begin
      $fatal(1, "LOCKSTEP UNIT FAIL: a case was never drawn (landing placement, or a term that holds the read)");
    end
    $display("LOCKSTEP UNIT PASS");
    $finish;
  end

endmodule
