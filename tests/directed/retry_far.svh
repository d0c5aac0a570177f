// Directed run retry_far: retries judged late or ahead by their distance from
// the scan (interface, Reinsertion: late insert and overflow; Rate).
//
// First case, a retry far ahead. Stream V (gap 32,000, burst 1) starts at
// slot 10, so its visit there aims it at slot time 32,010, slot 266 of lap 62.
// Sixteen gap-20,000 streams fill slots 266 to 269 of lap 0, four entries each,
// so the four slots from 32,010 have no free entry (an entry holds its lap, the
// occupancy does not) and V overflows. Its retry searches from 32,014, 32,003
// slots ahead of the scan; that start is ahead of the scan, not behind it, so V
// is placed at 32,014 and visited once in 32,000 slots.
//
// Second case, a retry behind the scan. Streams A and B share slot 40. A's
// target lies in a block of twelve full windows of four slots, so A overflows
// and its retries search the block window by window. B (gap 16) aims at slot
// 56, whose window is full of entries for lap 1, so B overflows too and waits
// behind A with a retry start of slot 60. Ticks come every cycle and no visit is
// due past slot 40, so the scan reads on while A retries and passes slot 60
// before B's turn: B's retry is late and searches from the scan plus 3. A retry
// start taken as ahead there would be written behind the scan, where it falls
// due only 32,768 slots later, and B would not be visited again in the run.
//
// Ticks are paced one every FAR_PACE cycles around the visits whose slots are
// checked, so that each slot's visits leave before the next tick: the scan is
// at now + 1 at each insert, and the ticks sent when a visit leaves name its
// slot. Elsewhere ticks come every cycle, to cross the 32,000 slots quickly;
// there the ticks sent run some slots past the slot of a visit.

localparam int FAR_PACE = 64;

// first case: V, and the wall that fills its target's window
localparam int FAR_STREAM     = 40;
localparam int FAR_GAP        = 32000;
localparam int FAR_START      = 10;
localparam int FAR_WALL_FIRST = 600;
localparam int FAR_WALL_GAP   = 20000;
localparam int FAR_WALL_SLOT  = 266;

// second case: A and B at slot 40; the block A searches; the window B finds full
localparam int FAR_PAIR_SLOT   = 40;
localparam int FAR_A           = 50;
localparam int FAR_B           = 51;
localparam int FAR_GAP_B       = 16;
localparam int FAR_BLOCK_FIRST = 200;
localparam int FAR_BLOCK_SLOT  = 200;
localparam int FAR_BLOCK_SLOTS = 48;
localparam int FAR_BLOCK_GAP   = 20000;
localparam int FAR_LAP1_FIRST  = 100;
localparam int FAR_LAP1_SLOT   = 2;

// slot of each visit of stream V, read from the ticks sent when it left
longint far_visit_slots [$];
bit     far_watch;

task automatic watch_far_visits(int stream);
  longint seen;
  seen = visits_seen[stream];
  while (far_watch) begin
    @(negedge clk);
    if (visits_seen[stream] != seen) begin
      seen = visits_seen[stream];
      far_visit_slots.push_back(ticks_sent);
    end
  end
endtask

// the visit slots as a list in decimal
function automatic string far_slots_text();
  string text;
  text = "";
  foreach (far_visit_slots[k]) begin
    text = {text, (k == 0) ? "" : " ", $sformatf("%0d", far_visit_slots[k])};
  end
  return (text == "") ? "none" : text;
endfunction

// ticks every FAR_PACE cycles until the given number has been sent, then settle
task automatic far_paced_until(longint ticks, output longint last_slot);
  tick_pacing = 1'b1;
  fork
    pace_ticks(FAR_PACE);
  join_none
  while (ticks_sent < ticks) begin
    @(posedge clk);
  end
  stop_pacing();
  // the pacing loop ends within one interval; none may overlap the next
  wait_cycles(FAR_PACE);
  settle(last_slot);
endtask

// ticks every cycle until the given number has been sent, then settle
task automatic far_fast_until(longint ticks, output longint last_slot);
  tick_on = 1'b1;
  while (ticks_sent < ticks) begin
    @(posedge clk);
  end
  settle(last_slot);
endtask

// the streams first to first + count - 1 each made the visits their rate gives by last_slot
task automatic far_check_visits(int first, int count, longint last_slot, string what);
  longint expected;
  for (int i = first; i < first + count; i++) begin
    expected = model.rate_visits(i, last_slot);
    if (visits_seen[i] != expected) begin
      fail($sformatf("%s: stream %0d (gap %0d, start slot %0d) made %0d visits by slot %0d, expected %0d",
                     what, i, model.cfg[i].gap, model.seed_slot[i], visits_seen[i], last_slot, expected));
    end
  end
endtask

// first case: V's retry starts 32,003 slots ahead of the scan
task automatic retry_far_ahead();
  longint last_slot;
  longint target;
  longint retry_slot;

  // the wall: slots 266 to 269 of lap 0 full; V at slot 10
  for (int n = 0; n < 16; n++) begin
    add_stream(FAR_WALL_FIRST + n, FAR_WALL_GAP, 0, 1, FAR_WALL_SLOT + n / 4, 4, 4, 0, 8);
  end
  add_stream(FAR_STREAM, FAR_GAP, 0, 1, FAR_START, 4, 4, 0, 8);
  clear_counters();
  ring_sync();

  // V's target, inside the wall's slots of lap 62; the first free slot is the
  // first of the next four, where the retry searches
  target = FAR_START + FAR_GAP;
  retry_slot = target + 4;
  note($sformatf("retry_far: stream %0d aims at slot time %0d (slot %0d of lap %0d), four full slots from there",
                 FAR_STREAM, target, target % 512, target / 512));

  far_visit_slots.delete();
  far_watch = 1'b1;
  start_running(1'b0);
  tick_on = 1'b0;
  fork
    watch_far_visits(FAR_STREAM);
  join_none

  // paced through V's visit and the wall's visits in lap 0
  far_paced_until(FAR_WALL_SLOT + 34, last_slot);
  note($sformatf("retry_far: paced to slot %0d, stream %0d visited at slots %s", last_slot, FAR_STREAM,
                 far_slots_text()));
  if (far_visit_slots.size() == 0 || far_visit_slots[0] != FAR_START) begin
    fail($sformatf("stream %0d (start slot %0d) made no visit at slot %0d: visits at slots %s", FAR_STREAM,
                   FAR_START, FAR_START, far_slots_text()));
  end else if (far_visit_slots.size() > 1) begin
    fail($sformatf("stream %0d (gap %0d) was visited again at slot %0d, %0d slots after its visit at slot %0d; its rate allows none before slot %0d",
                   FAR_STREAM, FAR_GAP, far_visit_slots[1], far_visit_slots[1] - far_visit_slots[0],
                   far_visit_slots[0], target));
  end
  far_check_visits(FAR_WALL_FIRST, 16, last_slot, "lap 0");

  // ticks every cycle to just before V's target
  far_fast_until(target - 16, last_slot);
  note($sformatf("retry_far: fast ticks to slot %0d, stream %0d visited %0d times", last_slot, FAR_STREAM,
                 visits_seen[FAR_STREAM]));
  if (visits_seen[FAR_STREAM] != 1) begin
    fail($sformatf("stream %0d made %0d visits by slot %0d, expected the one at slot %0d", FAR_STREAM,
                   visits_seen[FAR_STREAM], last_slot, FAR_START));
  end
  far_check_visits(FAR_WALL_FIRST, 16, last_slot, "after one gap of the wall");

  // paced through V's target and its retry window
  far_paced_until(retry_slot + 28, last_slot);
  far_watch = 1'b0;
  wait_cycles(2);
  note($sformatf("retry_far: paced to slot %0d, stream %0d visited at slots %s", last_slot, FAR_STREAM,
                 far_slots_text()));
  if (far_visit_slots.size() != 2) begin
    fail($sformatf("stream %0d made %0d visits by slot %0d (at slots %s), expected 2", FAR_STREAM,
                   far_visit_slots.size(), last_slot, far_slots_text()));
  end else if (far_visit_slots[1] != retry_slot) begin
    fail($sformatf("stream %0d's second visit was at slot %0d, expected %0d: its target %0d overflowed, and the retry places it in the next four slots",
                   FAR_STREAM, far_visit_slots[1], retry_slot, target));
  end
  far_check_visits(FAR_WALL_FIRST, 16, last_slot, "at the end");

  // counters against the model's placement: one overflow, no late insert
  void'(model.scan_through(last_slot));
  check_model_counters();
  if (counter_values[CNT_OVERFLOWS] != 1) begin
    fail($sformatf("%0d overflows counted, expected the one of stream %0d", counter_values[CNT_OVERFLOWS],
                   FAR_STREAM));
  end
  check_exact_rates(last_slot, "retry far ahead");
  stop_port();
  check_state_rows(FAR_STREAM, 1);
  check_state_rows(FAR_WALL_FIRST, 16);

  disable_stream(FAR_STREAM);
  for (int n = 0; n < 16; n++) begin
    disable_stream(FAR_WALL_FIRST + n);
  end
endtask

// second case: B's retry start falls behind the scan while A retries
task automatic retry_far_behind();
  longint last_slot;
  int     gap_a;

  // Sixteen streams at slots 2 to 5 with a gap of 566 leave their entries in
  // slots 56 to 59 for lap 1, which the scan passes in lap 0 without a visit.
  for (int n = 0; n < 16; n++) begin
    add_stream(FAR_LAP1_FIRST + n, 512 + FAR_PAIR_SLOT + FAR_GAP_B - FAR_LAP1_SLOT, 0, 1, FAR_LAP1_SLOT + n / 4,
               4, 4, 0, 8);
  end

  // the block: twelve windows of four full slots
  for (int n = 0; n < 4 * FAR_BLOCK_SLOTS; n++) begin
    add_stream(FAR_BLOCK_FIRST + n, FAR_BLOCK_GAP, 0, 1, FAR_BLOCK_SLOT + n / 4, 4, 4, 0, 8);
  end

  // A aims at the block's first slot in lap 39; B at slot 56. Seeding goes in
  // stream order, so A takes the first entry of slot 40 and is visited first.
  gap_a = 39 * 512 + FAR_BLOCK_SLOT - FAR_PAIR_SLOT;
  add_stream(FAR_A, gap_a, 0, 1, FAR_PAIR_SLOT, 4, 4, 0, 8);
  add_stream(FAR_B, FAR_GAP_B, 0, 1, FAR_PAIR_SLOT, 4, 4, 0, 8);
  clear_counters();
  ring_sync();
  note($sformatf("retry_far: streams %0d and %0d at slot %0d overflow; %0d retries first, through %0d full slots",
                 FAR_A, FAR_B, FAR_PAIR_SLOT, FAR_A, FAR_BLOCK_SLOTS));

  start_running(1'b0);
  tick_on = 1'b0;

  // paced past the visits at slots 2 to 5, then ticks every cycle through slot 40
  // and the retries; settle before B's schedule reaches the block
  far_paced_until(FAR_PAIR_SLOT - 10, last_slot);
  far_fast_until(FAR_BLOCK_SLOT - 30, last_slot);
  note($sformatf("retry_far: fast ticks to slot %0d, stream %0d visited %0d times", last_slot, FAR_B,
                 visits_seen[FAR_B]));
  if (visits_seen[FAR_B] < 2) begin
    fail($sformatf("stream %0d (gap %0d), which overflowed at slot %0d and retried after the scan passed its retry start, made %0d visits by slot %0d",
                   FAR_B, FAR_GAP_B, FAR_PAIR_SLOT, visits_seen[FAR_B], last_slot));
  end
  if (visits_seen[FAR_A] != 1) begin
    fail($sformatf("stream %0d made %0d visits by slot %0d, expected the one at slot %0d", FAR_A,
                   visits_seen[FAR_A], last_slot, FAR_PAIR_SLOT));
  end
  far_check_visits(FAR_LAP1_FIRST, 16, last_slot, "streams of lap 1 entries");

  // one overflow each for A and B, however many searches they took
  read_counters();
  ops::expect_bench_counters();
  if (counter_values[CNT_OVERFLOWS] != 2) begin
    fail($sformatf("%0d overflows counted, expected one each for streams %0d and %0d",
                   counter_values[CNT_OVERFLOWS], FAR_A, FAR_B));
  end
  check_exact_rates(last_slot, "retry behind the scan");
  stop_port();
  check_state_rows(FAR_A, 2);
  check_state_rows(FAR_LAP1_FIRST, 16);
endtask

task automatic run_retry_far();
  watchdog_ns = 250_000;
  disable_all_streams();
  write_header_memories(4, 4, 0, 8);
  write_lfsr_seeds();
  retry_far_ahead();
  retry_far_behind();
endtask
