diff -ruN a/model/ssm_model_pkg.sv b/model/ssm_model_pkg.sv
--- a/model/ssm_model_pkg.sv
+++ b/model/ssm_model_pkg.sv
@@ -11,8 +11,11 @@
   localparam int LATE_DIST    = 3;
   localparam int MAX_LANES    = 6;
 
-  // how far the scan may run on past a visit that waits in the due queue
-  localparam int SCAN_LEAD    = 100;
+  // how far past a visit's found slot the clamp can reach: the scan reads
+  // only while fewer than 27 slots past the oldest waiting visit, moves on at
+  // most two more slots before that visit's gap add, and the clamp adds 3
+  // (release 1.1; release 1.0's scan had no such bound, and this was 100)
+  localparam int SCAN_LEAD    = 32;
 
   localparam logic [31:0] LFSR_TAPS = 32'h8020_0003;
   localparam logic [31:0] ID_BASE   = 32'h5353_0000;
diff -ruN a/rtl/ssm_scheduler.sv b/rtl/ssm_scheduler.sv
--- a/rtl/ssm_scheduler.sv
+++ b/rtl/ssm_scheduler.sv
@@ -190,6 +190,10 @@
     .write_valid   (write_valid),
     .write_slot    (write_slot),
     .write_entry   (write_entry),
+    .issue_visit        (issue_visit),
+    .issue_displacement (issue_displacement),
+    .visit_fifo_count_next (visit_fifo_count_next),
+    .pop_allowed   (pop_allowed),
     .visit_avail   (visit_avail),
     .visit_stream  (visit_stream),
     .visit_found   (visit_found),
diff -ruN a/rtl/ssm_wheel_scan.sv b/rtl/ssm_wheel_scan.sv
--- a/rtl/ssm_wheel_scan.sv
+++ b/rtl/ssm_wheel_scan.sv
@@ -22,6 +22,14 @@
   input  logic [14:0]      write_slot,
   input  logic [1:0]       write_entry,
 
+  // the visit issued at E2 (one cycle a visit), its stream's displacement, the
+  // visit FIFO's count after this edge, and the reinsertion's registered flag
+  // that lets the due queue pop (release 1.1: recovery hold, held pops)
+  input  logic             issue_visit,
+  input  logic [4:0]       issue_displacement,
+  input  logic [4:0]       visit_fifo_count_next,
+  input  logic             pop_allowed,
+
   // oldest due visit
   output logic             visit_avail,
   output logic [9:0]       visit_stream,
@@ -40,6 +48,20 @@
   localparam int         QUEUE_DEPTH = 8;
   localparam logic [8:0] LAG_LIMIT   = 9'd257;
 
+  // The scan reads only while it is fewer than SCAN_LEAD slots past the
+  // due-queue head's found slot, so that it is never more than SCAN_LEAD slots
+  // past a waiting visit: less than the displacement absorbs (31, less the
+  // 3-slot clamp) (release 1.1, DR-18).
+  localparam logic [14:0] SCAN_LEAD = 15'd27;
+
+  // A displacement above a retry's 4 slots and a spill's 3 comes from a late
+  // insert.
+  localparam logic [4:0] LATE_DISPLACEMENT = 5'd8;
+
+  // The recovery hold is taken only while the visit FIFO will hold fewer
+  // visits than this, when the frame expander is about to run short anyway.
+  localparam logic [4:0] RECOVER_FIFO = 5'd2;
+
   // slots the scan may read: now - scan + 1, from 0 to 257
   logic [8:0] lag;
 
@@ -120,11 +142,51 @@
 
   assign queue_count_next = queue_count - {3'b000, pop} + {1'b0, push_count};
 
-  // keep four queue entries for every read in flight (the four-credit rule)
-  assign room = address_valid ? (queue_count_next == 4'd0) : (queue_count_next <= 4'd4);
+  // Credits (release 1.1, DR-19). A new read may bring four due entries. The
+  // read whose address is registered brings at most the entries of its
+  // occupancy snapshot, less the entry that a calendar write captured on that
+  // read's own edge sets (never due in this lap, DR-1). A pick or write still
+  // in the reinsertion registers reaches the calendar after that edge, so it
+  // is never due to that read either. The compare stage's due entries are in
+  // queue_count_next. Release 1.0 took four credits for every read in flight,
+  // so with a read in flight the scan read again only into an empty queue.
+  logic [2:0] address_credits;
+  logic       lead_ok;
+  logic       recover;
+
+  always_comb begin
+    address_credits = 3'd0;
+    for (int entry = 0; entry < 4; entry++) begin
+      address_credits = address_credits + {2'b00, snapshot_bits[entry] & ~landing[entry]};
+    end
+  end
+
+  assign room = ({1'b0, queue_count_next} + {2'b00, (address_valid ? address_credits : 3'd0)}) <= 5'd4;
+
+  // the scan stays within SCAN_LEAD slots of the oldest waiting visit
+  assign lead_ok = queue_empty | ((scan - queue_found[queue_head]) < SCAN_LEAD);
+
+  // Held pops. While the reinsertion holds the due queue's pops (the visit FIFO
+  // lacks room, or a retry waits) and a visit waits, the scan does not read: the
+  // line then has the FIFO's visits of work, and a read would only move the scan
+  // further past the waiting visit, which the displacement then carries.
+  logic pops_held;
+  assign pops_held = ~pop_allowed & ~queue_empty;
+
+  // Recovery hold. A visit that waited while the scan read on is placed late
+  // by as many slots as the scan moved on, and while the scan reads every
+  // cycle its displacement carries that lateness from visit to visit: four
+  // burst-1 gap-8 streams that share a slot would each gain a slot a visit
+  // until the displacement saturates and the schedule slips. While a visit
+  // whose displacement came from a late insert is issued, the scan holds one
+  // cycle, so that its gap add sees the scan one slot nearer and its
+  // displacement shrinks by one; only while the frame expander is about to
+  // run short of visits, since a held read costs a decision when the line is
+  // full.
+  assign recover = issue_visit & (issue_displacement >= LATE_DISPLACEMENT) & (visit_fifo_count_next < RECOVER_FIFO);
 
   // read while the scan is not after now
-  assign read_go   = running & (lag != 9'd0) & room;
+  assign read_go   = running & (lag != 9'd0) & room & lead_ok & ~pops_held & ~recover;
   assign scan_step = read_go;
 
   // a tick that would take now more than 256 slots ahead is lost
diff -ruN a/tb/pipit_ssm_tb.sv b/tb/pipit_ssm_tb.sv
--- a/tb/pipit_ssm_tb.sv
+++ b/tb/pipit_ssm_tb.sv
@@ -710,6 +710,308 @@
                    counter_values[CNT_LOST_TICKS]));
     stop_port();
     check_state_rows(10, 8);
+
+    // every stream active at offered loads of 1.00 and 1.01 decisions a slot
+    run_full_line();
+  endtask
+
+  // ---------------------------------------------------------------------
+  // Full line: all 1,024 streams active at offered loads of 1.00 and 1.01
+  // (Pipit-SSM interface, Rate: one frame decision a cycle while enough visits
+  // are due; each stream within one visit of its rate while no tick is lost).
+  //
+  // Load 1.00, exactly:
+  //   stream 0      burst 4, gap 8, start slot 0: half the line, in slots 0 mod 8
+  //   stream 1      burst 1, gap 1,024
+  //   streams 2-1023 burst 1, gap 2,048
+  // 1/2 + 2/2,048 + 1,022/2,048 = 1. The slow streams' start slots lie in the
+  // first lap, so their first gap takes each to its own place in a 2,048-slot
+  // pattern that begins at slot FL_P0; the steady gaps are written while the port
+  // runs, before those second visits. In the pattern, each 8-slot block holds
+  // stream 0's visit and four slow visits at offsets 1 to 7; every eighth block
+  // of the first lap of the pattern holds two slow visits in one slot, whose second
+  // visit waits one cycle in the due queue. Each slot of the wheel holds at most
+  // three slow entries over the pattern's four laps. Stream 0 shares no slot.
+  //
+  // Load 1.01: stream 1's gap becomes 91 (1.00 - 2/2,048 + 1/91 = 1.0100).
+  //
+  // Each window is 20,480 cycles (ten patterns; every gap divides it). The window at
+  // 1.00 opens when the ticks given reach slot FL_OPEN_100: after seeding, the
+  // warm-up and one whole pattern (four passes of the wheel) at the steady load.
+  // The window at 1.01 opens 2,048 cycles after stream 1's new gap is written.
+  // Late inserts, lost ticks and the scan's lag behind now (TIME) are read over
+  // the ring just after each window opens and just after it closes; at one tick
+  // a cycle the lag grows by one for every cycle in which the scan does not read. The figure is the lower of the two windows'
+  // decisions per 1,000 cycles, rounded down.
+  // ---------------------------------------------------------------------
+
+  localparam int FL_P0       = 6 * 2048;       // first slot of the steady pattern
+  localparam int FL_PERIOD   = 2048;
+  localparam int FL_WINDOW   = 20480;
+  localparam int FL_OPEN_100 = FL_P0 + FL_PERIOD; // window at 1.00 opens here (a slot)
+  localparam int FL_FAST_GAP = 91;
+
+  // slow-visit offsets within an 8-slot block, for each lap of the pattern
+  function automatic void full_line_offsets(int lap, int block, output int offsets [4]);
+    case (lap)
+      0: offsets = '{1, 3, 5, 7};
+      1: offsets = '{2, 4, 6, 1};
+      2: offsets = '{3, 5, 7, 2};
+      default: offsets = '{4, 6, 1, 3};
+    endcase
+    // a slot with two due slow visits in every eighth block of the first lap
+    if (lap == 0 && block % 8 == 3) begin
+      offsets[3] = 5;
+    end
+  endfunction
+
+  task automatic run_full_line();
+    longint       positions [$];
+    int           offsets [4];
+    int           slow_gap [STREAMS];
+    int           place [STREAMS];
+    int           wheel_count [512];
+    int           stream;
+    int           fast_place;
+    packet_t      words;
+    logic [127:0] row;
+    longint       visits_at_open [STREAMS];
+    longint       visits_in_window [STREAMS];
+    longint       figure_100;
+    longint       figure_101;
+    longint       figure;
+    longint       expected;
+    longint       lost_before;
+    longint       late_before;
+    int           rate_misses;
+    longint       last_slot;
+    longint       open_cycle;
+    int           now_at;
+    int           scan_at;
+    int           lag_open;
+
+    watchdog_ns = 600_000;
+    note("line_rate: full line, 1,024 streams at offered loads 1.00 and 1.01");
+
+    // the pattern's slow-visit places, in slot order within one period
+    for (int lap = 0; lap < 4; lap++) begin
+      for (int block = 0; block < 64; block++) begin
+        full_line_offsets(lap, block, offsets);
+        for (int k = 0; k < 4; k++) begin
+          positions.push_back(512 * lap + 8 * block + offsets[k]);
+        end
+      end
+    end
+    if (positions.size() != 1024) begin
+      fail($sformatf("full line: the pattern has %0d slow visits, not 1,024", positions.size()));
+    end
+
+    // stream 1 (gap 1,024) takes block 1, offset 3 of laps 0 and 2; the rest go in order
+    fast_place = 8 * 1 + 3;
+    stream = 2;
+    foreach (positions[k]) begin
+      if (positions[k] == fast_place || positions[k] == fast_place + 1024) begin
+        continue;
+      end
+      place[stream] = int'(positions[k]);
+      stream++;
+    end
+    place[1] = fast_place;
+    if (stream != STREAMS) begin
+      fail($sformatf("full line: %0d slow streams placed, not 1,022", stream - 2));
+    end
+
+    // each slot of the wheel holds at most three slow entries
+    for (int x = 0; x < 512; x++) begin
+      wheel_count[x] = 0;
+    end
+    for (int i = 1; i < STREAMS; i++) begin
+      wheel_count[place[i] % 512]++;
+      if (i == 1) begin
+        wheel_count[(place[i] + 1024) % 512]++;
+      end
+    end
+    for (int x = 0; x < 512; x++) begin
+      if (wheel_count[x] > 3 || (x % 8 == 0 && wheel_count[x] != 0)) begin
+        fail($sformatf("full line: wheel slot %0d holds %0d slow entries", x, wheel_count[x]));
+      end
+    end
+
+    // configuration: start slot i mod 512; a first gap to the stream's place in the pattern
+    // (templates, descriptor sets and list rows 0 to 7 stand as the catch-up left them)
+    words.delete();
+    for (int i = 0; i < STREAMS; i++) begin
+      if (i == 0) begin
+        row = ops::stream_row(8, 0, 4, random_below(4), random_below(4), 0, 8, 0);
+      end else begin
+        slow_gap[i] = (i == 1) ? 1024 : 2048;
+        row = ops::stream_row(FL_P0 + place[i] - (i % 512), 0, 1, random_below(4), random_below(4),
+                              random_below(8), 1, i % 512);
+      end
+      ops::push_row(words, row, 4);
+    end
+    block_write(ADDR_CFG, words);
+    words.delete();
+    for (int i = 0; i < STREAMS; i++) begin
+      ops::push_row(words, {64'h0, ops::random_state_row(1)}, 2);
+    end
+    block_write(ADDR_STATE, words);
+    clear_counters();
+    ring_sync();
+
+    // warm-up: a tick every third cycle while the first pass visits every stream
+    start_paced(1'b0, 3);
+
+    // the steady gaps, written while the port runs; each takes effect at the stream's
+    // next visit, its second, which comes at slot FL_P0 or later
+    words.delete();
+    for (int i = 0; i < STREAMS; i++) begin
+      row = cfg_rows[i];
+      if (i != 0) begin
+        row[15:1] = 15'(slow_gap[i]);
+      end
+      ops::push_row(words, row, 4);
+    end
+    block_write(ADDR_CFG, words);
+    ring_sync();
+    if (ticks_sent >= FL_P0 - 1024) begin
+      fail($sformatf("full line: the steady gaps were written at slot %0d, too late", ticks_sent));
+    end
+
+    // one tick a cycle from 1,024 slots before the pattern begins
+    while (ticks_sent < FL_P0 - 1024) begin
+      wait_cycles(1);
+    end
+    stop_pacing();
+    tick_on = 1'b1;
+
+    // load 1.00: the window opens one full pattern (four passes of the wheel) after it begins
+    while (ticks_sent < FL_OPEN_100) begin
+      wait_cycles(1);
+    end
+    for (int i = 0; i < STREAMS; i++) begin
+      visits_at_open[i] = visits_seen[i];
+    end
+    open_cycle = cycle;
+    note($sformatf("line_rate: load 1.00 window opens at slot %0d (cycle %0d)", ticks_sent, cycle));
+    window_frames = 0;
+    window_cycles = 0;
+    window_open = 1'b1;
+    read_counters();
+    lost_before = counter_values[CNT_LOST_TICKS];
+    late_before = counter_values[CNT_LATE];
+    read_time(now_at, scan_at);
+    lag_open = (now_at - scan_at) & 16'h7FFF;
+    while (cycle < open_cycle + FL_WINDOW) begin
+      wait_cycles(1);
+    end
+    window_open = 1'b0;
+    figure_100 = window_frames * 1000 / window_cycles;
+    for (int i = 0; i < STREAMS; i++) begin
+      visits_in_window[i] = visits_seen[i] - visits_at_open[i];
+    end
+    read_time(now_at, scan_at);
+    note($sformatf("line_rate: load 1.00: now - scan %0d slots as the window opened, %0d as it closed",
+                   lag_open, (now_at - scan_at) & 16'h7FFF));
+    rate_misses = 0;
+    for (int i = 0; i < STREAMS; i++) begin
+      expected = FL_WINDOW / ((i == 0) ? 8 : slow_gap[i]);
+      if (visits_in_window[i] > expected + 1 || visits_in_window[i] < expected - 1) begin
+        rate_misses++;
+        fail($sformatf("full line at 1.00: stream %0d made %0d visits in the window, its rate gives %0d", i,
+                       visits_in_window[i], expected));
+      end
+    end
+    read_counters();
+    note($sformatf("line_rate: load 1.00: %0d decisions in %0d cycles; late inserts %0d, lost ticks %0d in the window; %0d streams off their rate",
+                   window_frames, window_cycles, counter_values[CNT_LATE] - late_before,
+                   counter_values[CNT_LOST_TICKS] - lost_before, rate_misses));
+
+    // Load 1.00 after the header bus holds twice for 60 cycles. At a full line
+    // the backlog stays (the scan falls 120 slots behind now for good, below the
+    // 256 at which ticks are lost), so the streams that waited must keep their
+    // schedules: every stream within one visit of its rate over a window that
+    // opens a whole pattern after the second hold.
+    ready_mode = READY_LOW;
+    wait_cycles(60);
+    ready_mode = READY_HIGH;
+    wait_cycles(2000);
+    ready_mode = READY_LOW;
+    wait_cycles(60);
+    ready_mode = READY_HIGH;
+    wait_cycles(FL_PERIOD);
+    read_counters();
+    lost_before = counter_values[CNT_LOST_TICKS];
+    late_before = counter_values[CNT_LATE];
+    for (int i = 0; i < STREAMS; i++) begin
+      visits_at_open[i] = visits_seen[i];
+    end
+    open_cycle = cycle;
+    note($sformatf("line_rate: load 1.00 after two holds of the header bus: window opens at slot %0d (cycle %0d)",
+                   ticks_sent, cycle));
+    while (cycle < open_cycle + FL_WINDOW) begin
+      wait_cycles(1);
+    end
+    rate_misses = 0;
+    for (int i = 0; i < STREAMS; i++) begin
+      expected = FL_WINDOW / ((i == 0) ? 8 : slow_gap[i]);
+      if (visits_seen[i] - visits_at_open[i] > expected + 1 || visits_seen[i] - visits_at_open[i] < expected - 1) begin
+        rate_misses++;
+        fail($sformatf("full line at 1.00 after the holds: stream %0d made %0d visits in the window, its rate gives %0d",
+                       i, visits_seen[i] - visits_at_open[i], expected));
+      end
+    end
+    read_counters();
+    read_time(now_at, scan_at);
+    note($sformatf("line_rate: after the holds: late inserts %0d, lost ticks %0d in the window; now - scan %0d; %0d streams off their rate",
+                   counter_values[CNT_LATE] - late_before, counter_values[CNT_LOST_TICKS] - lost_before,
+                   (now_at - scan_at) & 16'h7FFF, rate_misses));
+
+    // load 1.01: stream 1's gap becomes 91 from its next visit
+    row = cfg_rows[1];
+    row[15:1] = 15'(FL_FAST_GAP);
+    write_cfg(1, row);
+    ring_sync();
+    wait_cycles(FL_PERIOD);
+    open_cycle = cycle;
+    note($sformatf("line_rate: load 1.01 window opens at slot %0d (cycle %0d)", ticks_sent, cycle));
+    window_frames = 0;
+    window_cycles = 0;
+    window_open = 1'b1;
+    read_counters();
+    lost_before = counter_values[CNT_LOST_TICKS];
+    late_before = counter_values[CNT_LATE];
+    read_time(now_at, scan_at);
+    lag_open = (now_at - scan_at) & 16'h7FFF;
+    while (cycle < open_cycle + FL_WINDOW) begin
+      wait_cycles(1);
+    end
+    window_open = 1'b0;
+    read_time(now_at, scan_at);
+    note($sformatf("line_rate: load 1.01: now - scan %0d slots as the window opened, %0d as it closed",
+                   lag_open, (now_at - scan_at) & 16'h7FFF));
+    figure_101 = window_frames * 1000 / window_cycles;
+    read_counters();
+    note($sformatf("line_rate: load 1.01: %0d decisions in %0d cycles; late inserts %0d, lost ticks %0d in the window",
+                   window_frames, window_cycles, counter_values[CNT_LATE] - late_before,
+                   counter_values[CNT_LOST_TICKS] - lost_before));
+
+    figure = (figure_100 < figure_101) ? figure_100 : figure_101;
+    $display("FIGURE line_rate_decisions_per_kcycle %0d", figure);
+    if (figure < 1000) begin
+      fail($sformatf("full line: %0d decisions per 1,000 cycles (load 1.00: %0d, load 1.01: %0d), below one a cycle",
+                     figure, figure_100, figure_101));
+    end
+    note($sformatf("line_rate: full line over the run: late inserts %0d, lost ticks %0d, overflows %0d",
+                   counter_values[CNT_LATE], counter_values[CNT_LOST_TICKS], counter_values[CNT_OVERFLOWS]));
+    if (counter_values[CNT_OVERFLOWS] != 0) begin
+      fail($sformatf("full line: %0d overflows", counter_values[CNT_OVERFLOWS]));
+    end
+    settle(last_slot);
+    check_ticks();
+    stop_port();
+    check_state_rows(0, 64);
+    check_state_rows(960, 64);
   endtask
 
   // ---------------------------------------------------------------------
