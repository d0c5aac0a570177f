// Directed run reset_core_only: reset pulses that only the core samples
//
// Each pulse is shorter than one ring_clk period and lies between two rising ring_clk edges, so the core
// alone samples it; it must still reset both domains and clear every queue (interface, Clocks and
// reset). Before each pulse the port runs with a header held on the bus (hdr_ready low), SCRATCH, the
// LFSR lanes and the counters hold values other than 0, and a 22-word read of the counters with 8 wait
// words has just come back: its header and the writes before it are the last words the ring node put
// into the ring-to-core FIFO. Within 0 to 3 ring cycles of that read coming back, rst_n falls 50 ps
// after a rising ring_clk edge for 2 ns (at each of the four delays) and for 1.5, 3, 5 and 7.5 ns, and
// 4.6 or 6.2 ns after it for 1.5 or 3 ns, late in the ring period. Ring words flow across the pulse
// and the release, so that the ring monitor sees the node drop words and take them again; port_start is
// high every cycle across the release, so that the first start taken marks the core's release. The run
// checks:
//  - the core is in reset (hdr_valid 0) within CORE_ENTRY_CYCLES clk cycles of rst_n falling, and the
//    ring node (words dropped) within RING_ENTRY_CYCLES ring_clk cycles;
//  - the core leaves reset at most 40 ns, and the ring node at most 48 ns, after rst_n rises;
//  - 200 ns after rst_n rises, a 22-word read of the counters, a 4-word read at 0x0000 and a read of the
//    LFSR lanes, every slot holding its own address's word: ID 0x5353_0000 + NUM_MOD, the port started
//    after the release with TIME's now at 0, the counters 0 but for the starts ignored after the release,
//    SCRATCH and the LFSR lanes 0 unless a packet taken after the release wrote them. So no ring word sent
//    before the pulse acts after it: an old write would leave SCRATCH, a lane or the ring errors counter
//    other than 0, and an old read would fill the new reads' slots with its own words.

task automatic run_reset_core_only();
  // Entry bounds that the handshake gives: the core's reset request takes two clk edges through its
  // synchroniser, the hold and the registered reset one each, and the reset clears hdr_valid at the next
  // edge; the ring node enters reset at most four ring_clk edges after rst_n falls.
  localparam int CORE_ENTRY_CYCLES = 5;
  localparam int RING_ENTRY_CYCLES = 4;

  // Exit bounds of the interface description, Clocks and reset
  localparam real CORE_EXIT_NS = 40.0;
  localparam real RING_EXIT_NS = 48.0;

  // the pulses: width, start after a rising ring_clk edge, and ring_clk edges waited after the counter
  // read came back; the last three start late in the ring period, where the core's hold reaches the ring
  // one edge later
  realtime widths [11] = '{2.0, 2.0, 2.0, 2.0, 1.5, 3.0, 5.0, 7.5, 1.5, 3.0, 1.5};
  realtime starts [11] = '{0.05, 0.05, 0.05, 0.05, 0.05, 0.05, 0.05, 0.05, 4.6, 4.6, 6.2};
  int      delays [11] = '{0, 1, 2, 3, 1, 2, 3, 0, 1, 2, 3};
  realtime fall;
  realtime quiet_at;
  realtime accepted;
  realtime node_reset_at;
  realtime node_release_at;
  int      drops_before;
  int      waited;
  int      ignored;
  int      wrong;
  int      first_wrong;
  int      core_entry_cycles;
  int      ring_entry_cycles;
  logic [31:0] expected_scratch;
  logic [31:0] expected_lanes [MAX_LANES];
  logic [31:0] expected;
  packet_t one;

  watchdog_ns = 400_000;

  // one stream that starts at slot 3, so that a port started without ticks stays without headers
  disable_all_streams();
  write_header_memories(4, 4, 0, 8);
  add_stream(80, 30 + random_below(60), random_word() & 32'hFF_FFFF, 1 + random_below(4), 3, 4, 4, 0, 8);
  ring_sync();

  foreach (widths[n]) begin
    note($sformatf("reset_core_only: pulse %0d, %0.2f ns from %0.2f ns after a rising ring_clk edge, %0d ring cycles after the counter read",
                   n, widths[n], starts[n], delays[n]));

    // the port runs and a header waits on the bus
    write_lfsr_seeds();
    start_running(1'b0);
    ready_mode = READY_LOW;
    waited = 0;
    while (hdr_valid !== 1'b1 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (hdr_valid !== 1'b1) begin
      fail("no header came onto the bus before the pulse");
    end

    // SCRATCH and a ring error, then the counters: these are the last words the core took
    write1(ADDR_SCRATCH, 32'h5C00_0000 | 32'(n + 1));
    write1(16'h0004, 32'hFFFF_FFFF);
    ring_read(ADDR_COUNTERS, 2 * NUM_COUNTERS, 8);

    log_taken = 1'b1;
    taken_log.delete();
    drops_before = ring_drops;
    start_edges.delete();
    tick_on = 1'b0;
    quiet_at = -1.0;
    fork
      // ring words across the pulse and the release: one-word writes to word 0 of list rows, which only
      // stage the word; the last one is sent well before the reads 200 ns after the release
      begin
        for (int k = 0; k < 12; k++) begin
          one = '{32'h7100_0000 | 32'(k)};
          ring_write(ADDR_LIST + 16'(4 * (200 + k)), one, 0, 1'b0, k == 11);
        end
      end

      // the pulse, between two rising ring_clk edges
      begin
        repeat (delays[n]) @(posedge ring_clk);
        reset_pulse(widths[n], RING_PERIOD_NS / 2.0 + starts[n]);
      end

      // the core enters reset: hdr_valid falls, and stays 0 while the core is in reset and after it
      begin
        @(negedge rst_n);
        fall = $realtime;
        while (hdr_valid !== 1'b0 && $realtime < fall + 4.0 * CORE_ENTRY_CYCLES * period_ns) begin
          @(hdr_valid or posedge clk);
        end
        if (hdr_valid === 1'b0) begin
          quiet_at = $realtime;
          core_quiet = 1'b1;
          for (int i = 0; i < STREAMS; i++) begin
            stream_live[i] = 1'b0;
          end
        end
      end

      // port_start high every cycle from the cycle after the core is in reset until 60 ns after the release
      begin
        @(negedge rst_n);
        repeat (CORE_ENTRY_CYCLES) @(posedge clk);
        @(negedge clk);
        record_starts = 1'b1;
        port_start = 1'b1;
        wait (rst_n === 1'b1);
        #60;
        @(negedge clk);
        port_start = 1'b0;
        @(posedge clk);
        record_starts = 1'b0;
      end
    join

    // the pulse must fall between two rising ring edges, or the run does not test what it names
    if (ring_edges_in_pulse != 0) begin
      fail($sformatf("the pulse met %0d rising ring_clk edges", ring_edges_in_pulse));
    end
    if ($realtime < last_rise_ns + 200.0) begin
      #(last_rise_ns + 200.0 - $realtime);
    end
    ring_reset_window = 1'b0;
    log_taken = 1'b0;
    ops::after_reset();

    // what packets taken after the release wrote; nothing else may have acted
    expected_scratch = 32'h0;
    for (int k = 0; k < MAX_LANES; k++) begin
      expected_lanes[k] = 32'h0;
    end
    foreach (taken_log[t]) begin
      if (taken_log[t].data.size() == 0) begin
        continue;
      end
      if (taken_log[t].header[15:0] == ADDR_SCRATCH) begin
        expected_scratch = taken_log[t].data[0];
      end else if (taken_log[t].header[15:0] >= ADDR_LFSR && taken_log[t].header[15:0] < ADDR_LFSR + 16'd8) begin
        expected_lanes[taken_log[t].header[15:0] - ADDR_LFSR] = taken_log[t].data[0];
      end
    end

    // the counters: 0, but for the starts ignored after the core's release
    ring_read(ADDR_COUNTERS, 2 * NUM_COUNTERS, 8);
    ignored = -1;
    if (read_words.size() == 2 * NUM_COUNTERS) begin
      ignored = int'(read_words[2 * CNT_IGN_STARTS]);
      wrong = 0;
      for (int w = 2 * NUM_COUNTERS - 1; w >= 0; w--) begin
        expected = (w == 2 * CNT_IGN_STARTS) ? read_words[w] : 32'h0;
        if (read_words[w] !== expected || (w == 2 * CNT_IGN_STARTS && read_words[w] >= start_edges.size())) begin
          wrong++;
          first_wrong = w;
        end
      end
      if (wrong > 0) begin
        fail($sformatf("pulse %0d: %0d slots of the counter read are wrong after the reset; slot %0d (%04h) reads %08h",
                       n, wrong, first_wrong, ADDR_COUNTERS + 16'(first_wrong), read_words[first_wrong]));
      end
    end

    // ID, STATUS, TIME and SCRATCH
    ring_read(ADDR_ID, 4, 8);
    if (read_words.size() == 4) begin
      if (read_words[0] !== 32'h5353_0000 + 32'(num_mod)) begin
        fail($sformatf("pulse %0d: ID reads %08h after the reset, expected %08h", n, read_words[0],
                       32'h5353_0000 + 32'(num_mod)));
      end
      if (read_words[1] !== 32'(PORT_SEEDING) && read_words[1] !== 32'(PORT_RUNNING)) begin
        fail($sformatf("pulse %0d: STATUS reads %08h after the reset and a start, expected seeding or running", n,
                       read_words[1]));
      end
      if (read_words[2][14:0] !== 15'd0 || read_words[2][31:16] > 16'd1 || read_words[2][15] !== 1'b0) begin
        fail($sformatf("pulse %0d: TIME reads %08h after the reset, with no tick since", n, read_words[2]));
      end
      if (read_words[3] !== expected_scratch) begin
        fail($sformatf("pulse %0d: SCRATCH reads %08h after the reset, expected %08h (a ring word sent before the pulse acted after it)",
                       n, read_words[3], expected_scratch));
      end
    end

    // the LFSR lanes
    ring_read(ADDR_LFSR, num_mod, 8);
    for (int k = 0; k < num_mod && read_words.size() == num_mod; k++) begin
      if (read_words[k] !== expected_lanes[k]) begin
        fail($sformatf("pulse %0d: LFSR lane %0d reads %08h after the reset, expected %08h", n, k, read_words[k],
                       expected_lanes[k]));
      end
    end

    // entry: hdr_valid 0, and the ring node dropping words
    fall = last_rise_ns - widths[n];
    if (quiet_at < 0.0 || quiet_at - fall > CORE_ENTRY_CYCLES * period_ns) begin
      fail($sformatf("pulse %0d: hdr_valid was still 1 %0d clk cycles after rst_n fell", n, CORE_ENTRY_CYCLES));
    end
    core_entry_cycles = int'($ceil((quiet_at - fall) / period_ns));
    if (ring_drops == drops_before) begin
      fail($sformatf("pulse %0d: the ring node dropped no word: it was not reset", n));
    end
    // the monitor sees a drop one edge after the node's output register was cleared
    node_reset_at = ring_drop_time - RING_PERIOD_NS;
    ring_entry_cycles = int'($ceil((node_reset_at - fall) / RING_PERIOD_NS));
    if (ring_entry_cycles > RING_ENTRY_CYCLES) begin
      fail($sformatf("pulse %0d: the ring node entered reset %0d ring cycles after rst_n fell", n,
                     ring_entry_cycles));
    end

    // exit: the first start taken, and the first word the node took, which leaves two edges later
    if (ignored < 0 || ignored >= start_edges.size()) begin
      fail($sformatf("pulse %0d: %0d ignored starts out of %0d start cycles: the core took no start", n, ignored,
                     start_edges.size()));
    end else begin
      accepted = start_edges[start_edges.size() - 1 - ignored];
      if (accepted <= last_rise_ns || accepted - last_rise_ns > CORE_EXIT_NS) begin
        fail($sformatf("pulse %0d: the core took its first start %0.2f ns after rst_n rose (at most %0.0f ns)", n,
                       accepted - last_rise_ns, CORE_EXIT_NS));
      end
      note($sformatf("reset_core_only: pulse %0d: core in reset %0.2f ns (%0d clk cycles) after rst_n fell, out %0.2f ns after it rose",
                     n, quiet_at - fall, core_entry_cycles, accepted - last_rise_ns));
    end
    node_release_at = ring_release_time - 2 * RING_PERIOD_NS;
    if (node_release_at <= last_rise_ns || node_release_at - last_rise_ns > RING_EXIT_NS) begin
      fail($sformatf("pulse %0d: the ring node took its first word %0.2f ns after rst_n rose (at most %0.0f ns)", n,
                     node_release_at - last_rise_ns, RING_EXIT_NS));
    end
    note($sformatf("reset_core_only: pulse %0d: ring node in reset %0.2f ns (%0d ring cycles) after rst_n fell, out %0.2f ns after it rose",
                   n, node_reset_at - fall, ring_entry_cycles, node_release_at - last_rise_ns));

    // back to idle for the next pulse
    pulse(1'b0, 1'b1);
    wait_state(PORT_IDLE);
    port_state = PORT_IDLE;
    core_quiet = 1'b0;
    core_reset_window = 1'b0;
  end
  ready_mode = READY_HIGH;
endtask
