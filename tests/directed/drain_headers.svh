// Directed run drain_headers: a drain ends only when the header pipeline is empty
//
// Interface, Port control: while draining, visits already taken out of the
// calendar emit all their frames, and the port is idle only when every queue
// and pipeline stage is empty. Here the decided headers wait behind a held
// header bus (hdr_ready at 0) when the stop comes. They are then let through
// one at a time, and STATUS must read draining before each one moves; the
// port may be idle, or a held start act, only after the last has moved. The
// header monitor checks every header that leaves against the model.

// ticks on exactly n consecutive cycles; time_tick follows tick_on at each falling edge
task automatic drain_ticks(int n);
  longint ticks_before;
  ticks_before = ticks_sent;
  @(posedge clk);
  tick_on = 1'b1;
  repeat (n) @(posedge clk);
  tick_on = 1'b0;
  if (ticks_sent - ticks_before != n) begin
    fail($sformatf("drain_headers: %0d ticks given where %0d were meant", ticks_sent - ticks_before, n));
  end
endtask

// start the port with every enabled stream armed, without ticks
task automatic drain_start_quiet();
  ops::arm_enabled();
  order_exact = 1'b1;
  pulse(1'b1, 1'b0);
  port_state = PORT_SEEDING;
  wait_state(PORT_RUNNING, 4000);
  port_state = PORT_RUNNING;
  ticks_sent = 0;
endtask

// bring now to 2 while nothing is due, hold the bus, and read slot 3 with one tick
task automatic drain_read_slot3(string what);
  int now;
  int scan;
  drain_ticks(2);
  wait_cycles(40);
  read_time(now, scan);
  if (now != 2 || scan != 3) begin
    fail($sformatf("%s: TIME now %0d scan %0d before slot 3, expected now 2 scan 3", what, now, scan));
  end
  if (frames_total != 0) begin
    fail($sformatf("%s: %0d headers left before slot 3 was read", what, frames_total));
  end
  ready_mode = READY_LOW;
  drain_ticks(1);
endtask

// after a stop (and a start, if held), let the waiting headers through one at
// a time; STATUS reads draining, with the start held or not, before each moves.
// Returns the number of headers that moved.
task automatic drain_release_one_by_one(bit held, string what, output int moved);
  longint first;
  first = frames_total;
  moved = 0;
  #100;
  while (hdr_valid === 1'b1 && moved < 64) begin
    expect_status(PORT_DRAINING, held, $sformatf("%s: a header waits after %0d moved", what, moved));

    // one cycle of hdr_ready: the monitor drives it from ready_mode at the falling edge
    @(posedge clk);
    ready_mode = READY_HIGH;
    @(posedge clk);
    ready_mode = READY_LOW;
    moved++;
    wait_cycles(20);
    if (frames_total != first + moved) begin
      fail($sformatf("%s: %0d headers moved after %0d cycles of hdr_ready", what, frames_total - first, moved));
    end
  end
  ready_mode = READY_HIGH;
endtask

task automatic run_drain_headers();
  int stream_ids [5] = '{100, 101, 102, 103, 104};
  int sweep_bursts [2] = '{8, 1};
  int burst;
  int moved;
  int inside_only;
  bit bus_empty;

  watchdog_ns = 1_000_000;
  disable_all_streams();
  write_header_memories(4, 4, 0, 8);
  write_lfsr_seeds();
  add_stream(stream_ids[0], 40, 0, 8, 3, 4, 4, 0, 8);
  ring_sync();

  // one burst-8 visit: 30 cycles after slot 3 is read every decision has left
  // the frame expander, and the eight headers wait in the header pipeline, its
  // skid buffer and its output register
  note("drain_headers: stop with eight headers behind the held bus");
  drain_start_quiet();
  drain_read_slot3("eight headers");
  wait_cycles(30);
  if (hdr_valid !== 1'b1) begin
    fail("eight headers: no header waits on the held bus 30 cycles after slot 3 was read");
  end
  pulse(1'b0, 1'b1);
  port_state = PORT_DRAINING;
  drain_release_one_by_one(1'b0, "eight headers", moved);
  if (moved != 8) begin
    fail($sformatf("eight headers: %0d headers waited on the held bus, expected 8", moved));
  end
  finish_drain();
  check_state_rows(stream_ids[0], 1);

  // the stop from 0 to 24 cycles after the tick, with a burst of 8 and then a
  // burst of 1: some stops come while the decisions are in the stages only,
  // before the first header reaches the bus, or as a lone decision enters them
  inside_only = 0;
  foreach (sweep_bursts[b]) begin
    burst = sweep_bursts[b];
    if (burst == 1) begin
      disable_stream(stream_ids[0]);
      add_stream(stream_ids[4], 40, 0, 1, 3, 4, 4, 0, 8);
      ring_sync();
    end
    note($sformatf("drain_headers: stops 0 to 24 cycles after slot 3 is read, burst %0d", burst));
    for (int delay = 0; delay <= 24; delay++) begin
      clear_counters();
      drain_start_quiet();
      drain_read_slot3($sformatf("burst %0d, stop after %0d cycles", burst, delay));
      wait_cycles(delay);
      bus_empty = (hdr_valid === 1'b0);
      pulse(1'b0, 1'b1);
      port_state = PORT_DRAINING;
      drain_release_one_by_one(1'b0, $sformatf("burst %0d, stop after %0d cycles", burst, delay), moved);
      if (moved != 0 && moved != burst) begin
        fail($sformatf("burst %0d, stop after %0d cycles: %0d headers waited, not a whole visit", burst, delay,
                       moved));
      end
      if (bus_empty && moved != 0) begin
        inside_only++;
      end
      note($sformatf("burst %0d, stop after %0d cycles: bus %0s at the stop, %0d headers waited", burst, delay,
                     bus_empty ? "empty" : "held", moved));
      finish_drain();
      check_state_rows(burst == 8 ? stream_ids[0] : stream_ids[4], 1);
    end
  end
  if (inside_only == 0) begin
    fail("no stop came while a visit's headers were inside the block and none had reached the bus");
  end
  disable_stream(stream_ids[4]);
  write_cfg(stream_ids[0], cfg_rows[stream_ids[0]] | 128'h1);

  // four burst-8 visits in slot 3, and a start held in draining: the start
  // must wait until the last of the 32 headers has moved
  note("drain_headers: stop and a held start with 32 headers behind the held bus");
  for (int n = 1; n < 4; n++) begin
    add_stream(stream_ids[n], 40, 0, 8, 3, 4, 4, 0, 8);
  end
  ring_sync();
  clear_counters();
  drain_start_quiet();
  drain_read_slot3("32 headers");
  wait_cycles(30);
  pulse(1'b0, 1'b1);
  port_state = PORT_DRAINING;
  pulse(1'b1, 1'b0);
  drain_release_one_by_one(1'b1, "32 headers and a held start", moved);
  if (moved != 32) begin
    fail($sformatf("32 headers: %0d headers waited on the held bus, expected 32", moved));
  end

  // the held start acts at idle; the next run continues each stream's sequence
  wait_state(PORT_RUNNING);
  port_state = PORT_RUNNING;
  if (!model.drain()) begin
    fail("drain_headers: a visit was cut short by the drain before the held start");
  end
  ops::check_whole_visits();
  model.seed();
  order_exact = 1'b1;
  ticks_sent = 0;
  tick_on = 1'b1;
  wait_cycles(300);
  tick_on = 1'b0;
  wait_cycles(200);
  if (frames_total <= 32) begin
    fail($sformatf("drain_headers: no header left in the run after the held start (%0d in all)", frames_total));
  end
  stop_port();
  check_state_rows(stream_ids[0], 4);
endtask
