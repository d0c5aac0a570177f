// Pipit-SSM top-level testbench
`timescale 1ns/1ps
module pipit_ssm_tb;
  import ssm_model_pkg::*;
  import pipit_ssm_bench_pkg::*;

  typedef ssm_bench_ops ops;

  localparam real RING_PERIOD_NS = 8.0;

  // clocks and reset
  real  period_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  bit   clk_hold;

  // DUT ports
  logic [511:0] hdr_data;
  logic [63:0]  hdr_desc;
  logic         hdr_valid;
  logic         hdr_ready;
  logic         port_start;
  logic         port_stop;
  logic         time_tick;
  logic         ring_in_vld;
  logic         ring_in_sop;
  logic [31:0]  ring_in_dat;
  logic         ring_out_vld;
  logic         ring_out_sop;
  logic [31:0]  ring_out_dat;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // run control
  string   test_name;
  realtime watchdog_ns;
  bit      tick_on;
  longint  ticks_sent;
  realtime last_rise_ns;
  int      ring_edges_in_pulse;

  pipit_ssm dut (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .rst_n        (rst_n),
    .hdr_data     (hdr_data),
    .hdr_desc     (hdr_desc),
    .hdr_valid    (hdr_valid),
    .hdr_ready    (hdr_ready),
    .port_start   (port_start),
    .port_stop    (port_stop),
    .time_tick    (time_tick),
    .ring_in_vld  (ring_in_vld),
    .ring_in_sop  (ring_in_sop),
    .ring_in_dat  (ring_in_dat),
    .ring_out_vld (ring_out_vld),
    .ring_out_sop (ring_out_sop),
    .ring_out_dat (ring_out_dat),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  ssm_header_monitor u_header_monitor (
    .clk       (clk),
    .hdr_valid (hdr_valid),
    .hdr_data  (hdr_data),
    .hdr_desc  (hdr_desc),
    .hdr_ready (hdr_ready)
  );

  ssm_ring_master u_ring_master (
    .ring_clk (ring_clk),
    .ring_vld (ring_in_vld),
    .ring_sop (ring_in_sop),
    .ring_dat (ring_in_dat)
  );

  ssm_ring_monitor u_ring_monitor (
    .ring_clk (ring_clk),
    .in_vld   (ring_in_vld),
    .in_sop   (ring_in_sop),
    .in_dat   (ring_in_dat),
    .out_vld  (ring_out_vld),
    .out_sop  (ring_out_sop),
    .out_dat  (ring_out_dat)
  );

  // core clock; clk_hold stops it low
  initial begin
    clk = 1'b0;
    clk_hold = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    forever begin
      #(period_ns / 2.0);
      if (clk_hold) begin
        clk = 1'b0;
      end else begin
        clk = ~clk;
      end
    end
  end

  // ring clock, offset from the core clock
  initial begin
    ring_clk = 1'b0;
    #0.3;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // time ticks, changed half a cycle before the edge
  always @(negedge clk) begin
    time_tick = tick_on;
    if (tick_on) begin
      ticks_sent++;
    end
  end

  // give up on a run that hangs
  always @(posedge ring_clk) begin
    if ($realtime > watchdog_ns) begin
      fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, $realtime));
      finish_run();
    end
    if (errors >= max_errors) begin
      note("too many errors, stopping");
      finish_run();
    end
  end

  task automatic finish_run();
    note($sformatf("run %s: %0d errors, %0d cycles, %0d headers checked", test_name, errors, cycle, frames_total));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------

  // count the rising ring edges that sample a reset pulse
  always @(posedge ring_clk) begin
    if (rst_n === 1'b0) begin
      ring_edges_in_pulse++;
    end
  end

  // a reset pulse of the given width, starting after a falling ring edge plus offset
  task automatic reset_pulse(realtime width_ns, realtime offset_ns);
    @(negedge ring_clk);
    #(offset_ns);
    ring_reset_window = 1'b1;
    core_reset_window = 1'b1;
    ring_edges_in_pulse = 0;
    rst_n = 1'b0;
    #(width_ns);
    rst_n = 1'b1;
    last_rise_ns = $realtime;
    note($sformatf("reset pulse of %0.1f ns", width_ns));
  endtask

  // power-up reset, then the ID register
  task automatic power_up();
    logic [31:0] id;
    rst_n = 1'b0;
    port_start = 1'b0;
    port_stop = 1'b0;
    tick_on = 1'b0;
    ticks_sent = 0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    #200;
    rst_n = 1'b1;
    last_rise_ns = $realtime;
    #100;
    @(negedge ring_clk);
    checking = 1'b1;
    core_quiet = 1'b0;

    read1(ADDR_ID, id);
    if (id[31:16] != 16'h5353 || id[15:0] < 3 || id[15:0] > 6) begin
      fail($sformatf("ID register %08h is not 0x5353_0000 plus NUM_MOD 3 to 6", id));
      num_mod = 4;
    end else begin
      num_mod = int'(id[15:0]);
    end
    note($sformatf("ID %08h, NUM_MOD %0d", id, num_mod));
  endtask

  // ---------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------

  // queue one packet; packets queued together leave back to back
  task automatic ring_send(packet_t words, bit wait_sent);
    longint ticket;
    ring_requests.push_back(words);
    ring_submitted++;
    ticket = ring_submitted;
    while (wait_sent && ring_sent < ticket) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic ring_write(logic [15:0] addr, packet_t data, int hop = 0, bit done = 1'b0, bit wait_sent = 1'b1);
    ring_send(ops::write_packet(addr, data, hop, done), wait_sent);
  endtask

  task automatic write1(logic [15:0] addr, logic [31:0] data);
    packet_t one;
    one.push_back(data);
    ring_send(ops::write_packet(addr, one, 0, 1'b0), 1'b1);
  endtask

  // a long write as packets of 64 words, back to back
  task automatic block_write(logic [15:0] addr, packet_t data);
    packet_t part;
    for (int first = 0; first < data.size(); first += 64) begin
      part = data[first:(first + 63 < data.size() ? first + 63 : data.size() - 1)];
      ring_send(ops::write_packet(addr + 16'(first), part, 0, 1'b0), first + 64 >= data.size());
    end
  endtask

  // a read; the status word leaves two cycles after it arrived
  task automatic ring_read(logic [15:0] addr, int count, int wait_words, int hop = 0, bit done = 1'b0,
                           bit expect_return = 1'b1);
    int waited;
    ring_send(ops::read_packet(addr, count, wait_words, hop, done), 1'b1);
    if (expect_return) begin
      waited = 0;
      while (read_results.size() == 0 && waited < 8) begin
        @(posedge ring_clk);
        waited++;
      end
      ops::take_read(addr, count, wait_words);
    end
  endtask

  task automatic read1(logic [15:0] addr, output logic [31:0] value);
    ring_read(addr, 1, 8);
    value = ops::first_word();
  endtask

  task automatic expect_read(logic [15:0] addr, logic [31:0] expected, string what);
    ring_read(addr, 1, 8);
    ops::expect_word(addr, expected, what);
  endtask

  // read a block and compare it with the bench's image
  task automatic check_block(logic [15:0] addr, int count, string what);
    ring_read(addr, count, 8);
    ops::expect_words(ops::mirror_block(addr, count), what);
  endtask

  // wait for everything written so far to have taken effect
  task automatic ring_sync();
    ring_read(ADDR_SCRATCH, 1, 8);
  endtask

  task automatic read_counters();
    ring_read(ADDR_COUNTERS, 2 * NUM_COUNTERS, 8);
    ops::counters_from_read();
  endtask

  task automatic clear_counters();
    packet_t zeros;
    for (int c = 0; c < 2 * NUM_COUNTERS; c++) begin
      zeros.push_back(32'h0);
    end
    ring_write(ADDR_COUNTERS, zeros);
    ring_sync();
    clear_totals();
    model.clear_counts();
    ring_errors_expected = 0;
  endtask

  // ---------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------

  task automatic write_cfg(int stream, logic [127:0] row);
    packet_t words;
    ops::push_row(words, row, 4);
    ring_write(ADDR_CFG + 16'(4 * stream), words);
  endtask

  task automatic write_state(int stream, logic [63:0] row);
    packet_t words;
    ops::push_row(words, {64'h0, row}, 2);
    ring_write(ADDR_STATE + 16'(2 * stream), words);
  endtask

  task automatic write_list_row(int r, logic [127:0] row);
    packet_t words;
    ops::push_row(words, row, 4);
    ring_write(ADDR_LIST + 16'(4 * r), words);
  endtask

  task automatic write_lfsr_seeds();
    packet_t seeds;
    for (int k = 0; k < num_mod; k++) begin
      seeds.push_back(random_word() | 32'h1);
    end
    ring_write(ADDR_LFSR, seeds);
  endtask

  // templates, descriptor sets and list rows for a run
  task automatic write_header_memories(int templates, int dscsets, int first_list_row, int list_rows_used);
    packet_t words;
    for (int n = 0; n < templates; n++) begin
      words = {words, ops::template_words(ops::random_template())};
    end
    block_write(ADDR_TEMPLATE, words);
    words.delete();
    for (int n = 0; n < dscsets; n++) begin
      words = {words, ops::dscset_words(ops::random_dscset())};
    end
    block_write(ADDR_DSC, words);
    block_write(ADDR_LIST + 16'(4 * first_list_row), ops::random_words(4 * list_rows_used));
  endtask

  // a stream with random header fields, written with its state
  task automatic add_stream(int stream, int gap, int fraction_gap, int burst, int start_slot,
                            int templates, int dscsets, int first_list_row, int list_rows_used);
    int list_len;
    int list_base;
    list_len = 1 + random_below(list_rows_used);
    list_base = first_list_row + random_below(list_rows_used - list_len + 1);
    write_cfg(stream, ops::stream_row(gap, fraction_gap, burst, random_below(templates), random_below(dscsets),
                                      list_base, list_len, start_slot));
    write_state(stream, ops::random_state_row(list_len));
  endtask

  // every stream disabled; word 3 of each row takes words 0 to 2 as last written
  task automatic disable_all_streams();
    packet_t words;
    logic [127:0] row;
    row = ops::stream_row(1000, 0, 1, 0, 0, 0, 1, 0);
    row[0] = 1'b0;
    ops::push_row(words, row, 3);
    ring_send(ops::write_packet(ADDR_CFG, words, 0, 1'b0), 1'b0);
    for (int i = 0; i < STREAMS; i++) begin
      words = '{row[127:96]};
      ring_send(ops::write_packet(ADDR_CFG + 16'(4 * i + 3), words, 0, 1'b0), i == STREAMS - 1);
    end
  endtask

  task automatic disable_stream(int stream);
    logic [127:0] row;
    row = cfg_rows[stream];
    row[0] = 1'b0;
    write_cfg(stream, row);
  endtask

  // stream state rows read back in blocks of 32 streams
  task automatic check_state_rows(int first, int count);
    int chunk;
    for (int part = first; part < first + count; part += 32) begin
      chunk = (first + count - part > 32) ? 32 : first + count - part;
      ring_read(ADDR_STATE + 16'(2 * part), 2 * chunk, 8);
      ops::check_state_words(part, chunk);
    end
  endtask

  // ---------------------------------------------------------------------
  // Port control
  // ---------------------------------------------------------------------

  task automatic pulse(bit start, bit stop);
    @(negedge clk);
    port_start = start;
    port_stop = stop;
    @(negedge clk);
    port_start = 1'b0;
    port_stop = 1'b0;
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic read_status_reg(output int state, output bit held);
    ring_read(ADDR_STATUS, 1, 8);
    state = int'(ops::first_word() & 32'h3);
    held = ops::first_word() >> 2;
    if ((ops::first_word() >> 3) != 0) begin
      fail($sformatf("STATUS %08h has bits above 2 set", ops::first_word()));
    end
  endtask

  task automatic expect_status(int state, bit held, string what);
    int s;
    bit h;
    read_status_reg(s, h);
    if (s != state || h != held) begin
      fail($sformatf("%s: STATUS state %0d held %0d, expected state %0d held %0d", what, s, h, state, held));
    end
  endtask

  // poll STATUS until the port reaches a state; seeding 1,024 streams at one slot is slow
  task automatic wait_state(int state, int polls = 200);
    int s;
    bit h;
    s = -1;
    for (int n = 0; n < polls && s != state; n++) begin
      read_status_reg(s, h);
    end
    if (s != state) begin
      fail($sformatf("port did not reach state %0d (STATUS state %0d)", state, s));
    end
  endtask

  // start, wait for running, then tick every cycle
  task automatic start_running(bit exact);
    ops::arm_enabled();
    order_exact = exact;
    pulse(1'b1, 1'b0);
    port_state = PORT_SEEDING;
    wait_state(PORT_RUNNING, 4000);
    port_state = PORT_RUNNING;
    ticks_sent = 0;
    tick_on = 1'b1;
  endtask

  // TIME as now and scan; now is never more than 256 slots ahead, nor the scan past now + 1
  task automatic read_time(output int now, output int scan);
    int ahead;
    ring_read(ADDR_TIME, 1, 8);
    now = ops::time_now();
    scan = ops::time_scan();
    ahead = (now - scan) & 16'h7FFF;
    if (ahead > 256 && ahead != 16'h7FFF) begin
      fail($sformatf("TIME now %0d is %0d slots ahead of scan %0d", now, ahead, scan));
    end
  endtask

  // stop ticking and let the scan reach now; returns the last slot read
  task automatic settle(output longint last_slot);
    int now;
    int scan;
    tick_on = 1'b0;
    wait_cycles(2);
    read_time(now, scan);
    for (int polls = 0; polls < 100 && scan != ((now + 1) & 16'h7FFF); polls++) begin
      wait_cycles(100);
      read_time(now, scan);
    end
    if (scan != ((now + 1) & 16'h7FFF)) begin
      fail($sformatf("the scan does not reach now: TIME now %0d scan %0d", now, scan));
    end
    last_slot = ops::settled_slot(ticks_sent, now);
  endtask

  // all visits due up to last_slot emitted, with a bound on the wait
  task automatic wait_emitted(longint last_slot, int limit_cycles);
    void'(model.scan_through(last_slot));
    model_scan_limit = last_slot;
    for (int waited = 0; waited < limit_cycles && model.pending.size() > 0; waited += 10) begin
      wait_cycles(10);
    end
    if (model.pending.size() > 0) begin
      fail($sformatf("%0d visits due by slot %0d were not emitted (next: stream %0d seq %08h)",
                     model.pending.size(), last_slot, model.pending[0].stream, model.pending[0].first_seq));
    end
  endtask

  // the drain after a stop already pulsed, to idle
  task automatic finish_drain();
    int now;
    int scan;
    port_state = PORT_DRAINING;
    wait_state(PORT_IDLE);
    port_state = PORT_IDLE;
    wait_cycles(50);
    read_time(now, scan);
    ops::close_run(1'b1, scan);

    // at idle the lanes have stepped once a header, and the counters match the bus
    check_block(ADDR_LFSR, num_mod, "LFSR lanes at idle");
    read_counters();
    ops::expect_bench_counters();
  endtask

  task automatic stop_port();
    pulse(1'b0, 1'b1);
    finish_drain();
  endtask

  task automatic check_model_counters();
    read_counters();
    ops::expect_model_counters();
  endtask

  task automatic check_ticks();
    int now;
    int scan;
    read_time(now, scan);
    read_counters();
    ops::expect_ticks(ticks_sent, now);
  endtask

  // longest time between visits, measured from now on
  function automatic void restart_intervals();
    for (int i = 0; i < STREAMS; i++) begin
      last_visit_cycle[i] = stream_live[i] ? cycle : -1;
      longest_interval[i] = 0;
    end
  endfunction

  // ---------------------------------------------------------------------
  // workload: 1,024 streams from start slot 0, full line, spills to depth 3
  // ---------------------------------------------------------------------

  localparam int WL_WORDS = 4096 + 2048 + 6;

  task automatic run_workload();
    logic [31:0]    file_words [WL_WORDS];
    packet_t        words;
    ssm_sched_model reference;
    longint         reference_slot;
    longint         last_slot;
    longint         figure;
    int             waited;
    bit             all_visited;

    watchdog_ns = 400_000;

    // streams from the generator, and the generator's model counts against ours
    for (int j = 0; j < WL_WORDS; j++) begin
      file_words[j] = 32'hxxxx_xxxx;
    end
    $readmemh("tests/cases/workload_streams.hex", file_words);
    reference = new();
    for (int i = 0; i < STREAMS; i++) begin
      reference.cfg[i] = decode_cfg({file_words[4 * i + 3], file_words[4 * i + 2], file_words[4 * i + 1],
                                     file_words[4 * i]});
      reference.state[i] = decode_state({file_words[4096 + 2 * i + 1], file_words[4096 + 2 * i]});
    end
    reference_slot = file_words[6144];
    reference.seed();
    void'(reference.scan_through(reference_slot));
    if (reference.visits != file_words[6145] || reference.spills[1] != file_words[6146] ||
        reference.spills[2] != file_words[6147] || reference.spills[3] != file_words[6148] ||
        reference.overflows != file_words[6149] || !reference.exact) begin
      fail($sformatf("scheduler model differs from the generator's to slot %0d: visits %0d spills %0d %0d %0d overflows %0d exact %0d",
                     reference_slot, reference.visits, reference.spills[1], reference.spills[2], reference.spills[3],
                     reference.overflows, reference.exact));
    end else begin
      note($sformatf("scheduler model agrees with the generator to slot %0d: %0d visits, spills %0d %0d %0d",
                     reference_slot, reference.visits, reference.spills[1], reference.spills[2],
                     reference.spills[3]));
    end
    reference = null;

    // header memories: 16 templates, 16 descriptor sets, list rows 240 to 255 and 0 to 30
    note("workload: writing templates, descriptor sets and list rows");
    write_header_memories(16, 16, 0, 31);
    words.delete();
    for (int r = 240; r < 256; r++) begin
      ops::push_row(words, {random_word(), random_word(), random_word(), random_word()}, 4);
    end
    block_write(ADDR_LIST + 16'(4 * 240), words);

    // 1,024 configuration and state rows in blocks of 64 words
    note("workload: writing 1,024 stream configurations and states");
    words.delete();
    for (int j = 0; j < 4096; j++) begin
      words.push_back(file_words[j]);
    end
    block_write(ADDR_CFG, words);
    words.delete();
    for (int j = 0; j < 2048; j++) begin
      words.push_back(file_words[4096 + j]);
    end
    block_write(ADDR_STATE, words);
    write_lfsr_seeds();
    ring_sync();

    // start; the first pass visits slots 0 to 255, four due streams each
    note("workload: start");
    start_running(1'b1);
    waited = 0;
    all_visited = 1'b0;
    while (!all_visited && waited < 20000) begin
      wait_cycles(100);
      waited += 100;
      all_visited = 1'b1;
      for (int i = 0; i < STREAMS; i++) begin
        if (visits_seen[i] == 0) begin
          all_visited = 1'b0;
        end
      end
    end
    if (!all_visited) begin
      fail("not every one of the 1,024 streams seeded at slot 0 was visited");
    end
    note($sformatf("workload: every stream visited by cycle %0d", cycle));

    // measured window with the wheel filled
    wait_cycles(500);
    window_frames = 0;
    window_cycles = 0;
    window_open = 1'b1;
    wait_cycles(10000);
    window_open = 1'b0;
    figure = window_frames * 1000 / window_cycles;
    $display("FIGURE decisions_per_kcycle %0d", figure);
    note($sformatf("workload: %0d decisions in %0d cycles", window_frames, window_cycles));
    if (figure < 1000) begin
      fail($sformatf("decision rate %0d per 1,000 cycles is below one a cycle", figure));
    end

    // the scan catches up; every visit up to its slot must be out
    settle(last_slot);
    note($sformatf("workload: scan settled at slot %0d", last_slot));
    wait_emitted(last_slot, 5000);
    check_model_counters();
    $display("FIGURE spill_overflows %0d", counter_values[CNT_OVERFLOWS]);
    note($sformatf("workload: visits %0d, spills %0d %0d %0d, overflows %0d, lost ticks %0d",
                   counter_values[CNT_VISITS], counter_values[CNT_SPILL1], counter_values[CNT_SPILL2],
                   counter_values[CNT_SPILL3], counter_values[CNT_OVERFLOWS], counter_values[CNT_LOST_TICKS]));
    for (int d = 1; d <= 3; d++) begin
      if (counter_values[CNT_SPILL1 + d - 1] == 0) begin
        fail($sformatf("no spill of depth %0d in the workload", d));
      end
    end
    check_ticks();
    ops::check_rates(last_slot);

    // stop and compare stream state with the model
    stop_port();
    check_state_rows(0, 64);
    check_state_rows(960, 64);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ---------------------------------------------------------------------
  // line_rate: one burst-8 gap-8 stream fills the line; catch-up with gaps 1 to 8
  // ---------------------------------------------------------------------

  task automatic run_line_rate();
    longint last_slot;

    watchdog_ns = 100_000;
    disable_all_streams();
    write_header_memories(4, 4, 0, 8);
    write_lfsr_seeds();

    // one stream, burst 8, gap 8
    add_stream(5, 8, 0, 8, 1, 4, 4, 0, 8);
    ring_sync();
    note("line_rate: one burst-8 gap-8 stream at one tick a cycle");
    start_running(1'b0);
    wait_cycles(300);
    window_frames = 0;
    window_cycles = 0;
    window_open = 1'b1;
    wait_cycles(1000);
    window_open = 1'b0;
    note($sformatf("line_rate: %0d decisions in %0d cycles", window_frames, window_cycles));
    if (window_frames != window_cycles) begin
      fail($sformatf("a burst-8 gap-8 stream made %0d decisions in %0d cycles, not one a cycle",
                     window_frames, window_cycles));
    end
    wait_cycles(1000);
    settle(last_slot);
    wait_cycles(200);
    ops::check_rates(last_slot);
    check_ticks();
    stop_port();
    check_state_rows(5, 1);

    // eight streams with gaps 1 to 8; the header bus holds, so now runs far ahead of the scan
    disable_stream(5);
    for (int g = 1; g <= 8; g++) begin
      add_stream(9 + g, g, random_word() & 32'h00FF_FFFF, 1, g, 4, 4, 0, 8);
    end
    clear_counters();
    note("line_rate: catch-up with gaps 1 to 8");
    start_running(1'b0);
    ready_mode = READY_LOW;
    wait_cycles(600);
    ready_mode = READY_HIGH;
    restart_intervals();
    wait_cycles(3000);
    for (int i = 10; i <= 17; i++) begin
      if (cycle - last_visit_cycle[i] > longest_interval[i]) begin
        longest_interval[i] = cycle - last_visit_cycle[i];
      end
      if (longest_interval[i] > 200) begin
        fail($sformatf("stream %0d (gap %0d) went %0d cycles without a visit during catch-up", i, i - 9,
                       longest_interval[i]));
      end
    end
    settle(last_slot);
    wait_cycles(300);
    check_ticks();
    if (counter_values[CNT_LATE] == 0) begin
      fail("the catch-up made no late insert, so the clamp was not exercised");
    end
    if (counter_values[CNT_LOST_TICKS] == 0) begin
      fail("now never reached 256 slots ahead of the scan");
    end
    note($sformatf("line_rate: late inserts %0d, lost ticks %0d", counter_values[CNT_LATE],
                   counter_values[CNT_LOST_TICKS]));
    stop_port();
    check_state_rows(10, 8);

    // every stream active at offered loads of 1.00 and 1.01 decisions a slot
    run_full_line();
  endtask

  // ---------------------------------------------------------------------
  // Full line: all 1,024 streams active at offered loads of 1.00 and 1.01
  // (Pipit-SSM interface, Rate: one frame decision a cycle while enough visits
  // are due; each stream within one visit of its rate while no tick is lost).
  //
  // Load 1.00, exactly:
  //   stream 0      burst 4, gap 8, start slot 0: half the line, in slots 0 mod 8
  //   stream 1      burst 1, gap 1,024
  //   streams 2-1023 burst 1, gap 2,048
  // 1/2 + 2/2,048 + 1,022/2,048 = 1. The slow streams' start slots lie in the
  // first lap, so their first gap takes each to its own place in a 2,048-slot
  // pattern that begins at slot FL_P0; the steady gaps are written while the port
  // runs, before those second visits. In the pattern, each 8-slot block holds
  // stream 0's visit and four slow visits at offsets 1 to 7; every eighth block
  // of the first lap of the pattern holds two slow visits in one slot, whose second
  // visit waits one cycle in the due queue. Each slot of the wheel holds at most
  // three slow entries over the pattern's four laps. Stream 0 shares no slot.
  //
  // Load 1.01: stream 1's gap becomes 91 (1.00 - 2/2,048 + 1/91 = 1.0100).
  //
  // Each window is 20,480 cycles (ten patterns; every gap divides it). The window at
  // 1.00 opens when the ticks given reach slot FL_OPEN_100: after seeding, the
  // warm-up and one whole pattern (four passes of the wheel) at the steady load.
  // The window at 1.01 opens 2,048 cycles after stream 1's new gap is written.
  // Late inserts, lost ticks and the scan's lag behind now (TIME) are read over
  // the ring just after each window opens and just after it closes; at one tick
  // a cycle the lag grows by one for every cycle in which the scan does not read. The figure is the lower of the two windows'
  // decisions per 1,000 cycles, rounded down.
  // ---------------------------------------------------------------------

  localparam int FL_P0       = 6 * 2048;       // first slot of the steady pattern
  localparam int FL_PERIOD   = 2048;
  localparam int FL_WINDOW   = 20480;
  localparam int FL_OPEN_100 = FL_P0 + FL_PERIOD; // window at 1.00 opens here (a slot)
  localparam int FL_FAST_GAP = 91;

  // slow-visit offsets within an 8-slot block, for each lap of the pattern
  function automatic void full_line_offsets(int lap, int block, output int offsets [4]);
    case (lap)
      0: offsets = '{1, 3, 5, 7};
      1: offsets = '{2, 4, 6, 1};
      2: offsets = '{3, 5, 7, 2};
      default: offsets = '{4, 6, 1, 3};
    endcase
    // a slot with two due slow visits in every eighth block of the first lap
    if (lap == 0 && block % 8 == 3) begin
      offsets[3] = 5;
    end
  endfunction

  task automatic run_full_line();
    longint       positions [$];
    int           offsets [4];
    int           slow_gap [STREAMS];
    int           place [STREAMS];
    int           wheel_count [512];
    int           stream;
    int           fast_place;
    packet_t      words;
    logic [127:0] row;
    longint       visits_at_open [STREAMS];
    longint       visits_in_window [STREAMS];
    longint       figure_100;
    longint       figure_101;
    longint       figure;
    longint       expected;
    longint       lost_before;
    longint       late_before;
    int           rate_misses;
    longint       last_slot;
    longint       open_cycle;
    int           now_at;
    int           scan_at;
    int           lag_open;

    watchdog_ns = 600_000;
    note("line_rate: full line, 1,024 streams at offered loads 1.00 and 1.01");

    // the pattern's slow-visit places, in slot order within one period
    for (int lap = 0; lap < 4; lap++) begin
      for (int block = 0; block < 64; block++) begin
        full_line_offsets(lap, block, offsets);
        for (int k = 0; k < 4; k++) begin
          positions.push_back(512 * lap + 8 * block + offsets[k]);
        end
      end
    end
    if (positions.size() != 1024) begin
      fail($sformatf("full line: the pattern has %0d slow visits, not 1,024", positions.size()));
    end

    // stream 1 (gap 1,024) takes block 1, offset 3 of laps 0 and 2; the rest go in order
    fast_place = 8 * 1 + 3;
    stream = 2;
    foreach (positions[k]) begin
      if (positions[k] == fast_place || positions[k] == fast_place + 1024) begin
        continue;
      end
      place[stream] = int'(positions[k]);
      stream++;
    end
    place[1] = fast_place;
    if (stream != STREAMS) begin
      fail($sformatf("full line: %0d slow streams placed, not 1,022", stream - 2));
    end

    // each slot of the wheel holds at most three slow entries
    for (int x = 0; x < 512; x++) begin
      wheel_count[x] = 0;
    end
    for (int i = 1; i < STREAMS; i++) begin
      wheel_count[place[i] % 512]++;
      if (i == 1) begin
        wheel_count[(place[i] + 1024) % 512]++;
      end
    end
    for (int x = 0; x < 512; x++) begin
      if (wheel_count[x] > 3 || (x % 8 == 0 && wheel_count[x] != 0)) begin
        fail($sformatf("full line: wheel slot %0d holds %0d slow entries", x, wheel_count[x]));
      end
    end

    // configuration: start slot i mod 512; a first gap to the stream's place in the pattern
    // (templates, descriptor sets and list rows 0 to 7 stand as the catch-up left them)
    words.delete();
    for (int i = 0; i < STREAMS; i++) begin
      if (i == 0) begin
        row = ops::stream_row(8, 0, 4, random_below(4), random_below(4), 0, 8, 0);
      end else begin
        slow_gap[i] = (i == 1) ? 1024 : 2048;
        row = ops::stream_row(FL_P0 + place[i] - (i % 512), 0, 1, random_below(4), random_below(4),
                              random_below(8), 1, i % 512);
      end
      ops::push_row(words, row, 4);
    end
    block_write(ADDR_CFG, words);
    words.delete();
    for (int i = 0; i < STREAMS; i++) begin
      ops::push_row(words, {64'h0, ops::random_state_row(1)}, 2);
    end
    block_write(ADDR_STATE, words);
    clear_counters();
    ring_sync();

    // warm-up: a tick every third cycle while the first pass visits every stream
    start_paced(1'b0, 3);

    // the steady gaps, written while the port runs; each takes effect at the stream's
    // next visit, its second, which comes at slot FL_P0 or later
    words.delete();
    for (int i = 0; i < STREAMS; i++) begin
      row = cfg_rows[i];
      if (i != 0) begin
        row[15:1] = 15'(slow_gap[i]);
      end
      ops::push_row(words, row, 4);
    end
    block_write(ADDR_CFG, words);
    ring_sync();
    if (ticks_sent >= FL_P0 - 1024) begin
      fail($sformatf("full line: the steady gaps were written at slot %0d, too late", ticks_sent));
    end

    // one tick a cycle from 1,024 slots before the pattern begins
    while (ticks_sent < FL_P0 - 1024) begin
      wait_cycles(1);
    end
    stop_pacing();
    tick_on = 1'b1;

    // load 1.00: the window opens one full pattern (four passes of the wheel) after it begins
    while (ticks_sent < FL_OPEN_100) begin
      wait_cycles(1);
    end
    for (int i = 0; i < STREAMS; i++) begin
      visits_at_open[i] = visits_seen[i];
    end
    open_cycle = cycle;
    note($sformatf("line_rate: load 1.00 window opens at slot %0d (cycle %0d)", ticks_sent, cycle));
    window_frames = 0;
    window_cycles = 0;
    window_open = 1'b1;
    read_counters();
    lost_before = counter_values[CNT_LOST_TICKS];
    late_before = counter_values[CNT_LATE];
    read_time(now_at, scan_at);
    lag_open = (now_at - scan_at) & 16'h7FFF;
    while (cycle < open_cycle + FL_WINDOW) begin
      wait_cycles(1);
    end
    window_open = 1'b0;
    figure_100 = window_frames * 1000 / window_cycles;
    for (int i = 0; i < STREAMS; i++) begin
      visits_in_window[i] = visits_seen[i] - visits_at_open[i];
    end
    read_time(now_at, scan_at);
    note($sformatf("line_rate: load 1.00: now - scan %0d slots as the window opened, %0d as it closed",
                   lag_open, (now_at - scan_at) & 16'h7FFF));
    rate_misses = 0;
    for (int i = 0; i < STREAMS; i++) begin
      expected = FL_WINDOW / ((i == 0) ? 8 : slow_gap[i]);
      if (visits_in_window[i] > expected + 1 || visits_in_window[i] < expected - 1) begin
        rate_misses++;
        fail($sformatf("full line at 1.00: stream %0d made %0d visits in the window, its rate gives %0d", i,
                       visits_in_window[i], expected));
      end
    end
    read_counters();
    note($sformatf("line_rate: load 1.00: %0d decisions in %0d cycles; late inserts %0d, lost ticks %0d in the window; %0d streams off their rate",
                   window_frames, window_cycles, counter_values[CNT_LATE] - late_before,
                   counter_values[CNT_LOST_TICKS] - lost_before, rate_misses));

    // Load 1.00 after the header bus holds twice for 60 cycles. At a full line
    // the backlog stays (the scan falls 120 slots behind now for good, below the
    // 256 at which ticks are lost), so the streams that waited must keep their
    // schedules: every stream within one visit of its rate over a window that
    // opens a whole pattern after the second hold.
    ready_mode = READY_LOW;
    wait_cycles(60);
    ready_mode = READY_HIGH;
    wait_cycles(2000);
    ready_mode = READY_LOW;
    wait_cycles(60);
    ready_mode = READY_HIGH;
    wait_cycles(FL_PERIOD);
    read_counters();
    lost_before = counter_values[CNT_LOST_TICKS];
    late_before = counter_values[CNT_LATE];
    for (int i = 0; i < STREAMS; i++) begin
      visits_at_open[i] = visits_seen[i];
    end
    open_cycle = cycle;
    note($sformatf("line_rate: load 1.00 after two holds of the header bus: window opens at slot %0d (cycle %0d)",
                   ticks_sent, cycle));
    while (cycle < open_cycle + FL_WINDOW) begin
      wait_cycles(1);
    end
    rate_misses = 0;
    for (int i = 0; i < STREAMS; i++) begin
      expected = FL_WINDOW / ((i == 0) ? 8 : slow_gap[i]);
      if (visits_seen[i] - visits_at_open[i] > expected + 1 || visits_seen[i] - visits_at_open[i] < expected - 1) begin
        rate_misses++;
        fail($sformatf("full line at 1.00 after the holds: stream %0d made %0d visits in the window, its rate gives %0d",
                       i, visits_seen[i] - visits_at_open[i], expected));
      end
    end
    read_counters();
    read_time(now_at, scan_at);
    note($sformatf("line_rate: after the holds: late inserts %0d, lost ticks %0d in the window; now - scan %0d; %0d streams off their rate",
                   counter_values[CNT_LATE] - late_before, counter_values[CNT_LOST_TICKS] - lost_before,
                   (now_at - scan_at) & 16'h7FFF, rate_misses));

    // load 1.01: stream 1's gap becomes 91 from its next visit
    row = cfg_rows[1];
    row[15:1] = 15'(FL_FAST_GAP);
    write_cfg(1, row);
    ring_sync();
    wait_cycles(FL_PERIOD);
    open_cycle = cycle;
    note($sformatf("line_rate: load 1.01 window opens at slot %0d (cycle %0d)", ticks_sent, cycle));
    window_frames = 0;
    window_cycles = 0;
    window_open = 1'b1;
    read_counters();
    lost_before = counter_values[CNT_LOST_TICKS];
    late_before = counter_values[CNT_LATE];
    read_time(now_at, scan_at);
    lag_open = (now_at - scan_at) & 16'h7FFF;
    while (cycle < open_cycle + FL_WINDOW) begin
      wait_cycles(1);
    end
    window_open = 1'b0;
    read_time(now_at, scan_at);
    note($sformatf("line_rate: load 1.01: now - scan %0d slots as the window opened, %0d as it closed",
                   lag_open, (now_at - scan_at) & 16'h7FFF));
    figure_101 = window_frames * 1000 / window_cycles;
    read_counters();
    note($sformatf("line_rate: load 1.01: %0d decisions in %0d cycles; late inserts %0d, lost ticks %0d in the window",
                   window_frames, window_cycles, counter_values[CNT_LATE] - late_before,
                   counter_values[CNT_LOST_TICKS] - lost_before));

    figure = (figure_100 < figure_101) ? figure_100 : figure_101;
    $display("FIGURE line_rate_decisions_per_kcycle %0d", figure);
    if (figure < 1000) begin
      fail($sformatf("full line: %0d decisions per 1,000 cycles (load 1.00: %0d, load 1.01: %0d), below one a cycle",
                     figure, figure_100, figure_101));
    end
    note($sformatf("line_rate: full line over the run: late inserts %0d, lost ticks %0d, overflows %0d",
                   counter_values[CNT_LATE], counter_values[CNT_LOST_TICKS], counter_values[CNT_OVERFLOWS]));
    if (counter_values[CNT_OVERFLOWS] != 0) begin
      fail($sformatf("full line: %0d overflows", counter_values[CNT_OVERFLOWS]));
    end
    settle(last_slot);
    check_ticks();
    stop_port();
    check_state_rows(0, 64);
    check_state_rows(960, 64);
  endtask

  // ---------------------------------------------------------------------
  // review: gap 518 against a stale entry; four burst-1 gap-8 streams in one slot
  // ---------------------------------------------------------------------

  task automatic run_review();
    longint last_slot;

    watchdog_ns = 100_000;
    disable_all_streams();
    write_header_memories(4, 4, 0, 8);
    write_lfsr_seeds();

    // leave stale calendar entries of lap 0 where the second run's inserts land
    for (int k = 0; k < 9; k++) begin
      add_stream(100 + k, 700, 0, 1, 20 + 40 * k + 2 + k, 4, 4, 0, 8);
    end
    ring_sync();
    note("review: streams that leave stale entries of lap 0");
    start_running(1'b1);
    wait_cycles(420);
    settle(last_slot);
    wait_emitted(last_slot, 500);
    stop_port();
    check_state_rows(100, 9);

    // gaps 514 to 522 found at slot s, written to slot s + 2 to s + 10 of the next lap
    for (int k = 0; k < 9; k++) begin
      disable_stream(100 + k);
      add_stream(200 + k, 514 + k, 0, 1, 20 + 40 * k, 4, 4, 0, 8);
    end
    for (int k = 0; k < 4; k++) begin
      add_stream(300 + k, 8, 0, 1, 400, 4, 4, 0, 8);
    end
    clear_counters();
    ring_sync();
    note("review: gaps 514 to 522 and four burst-1 gap-8 streams in slot 400");
    start_running(1'b0);
    wait_cycles(3700);
    settle(last_slot);
    wait_cycles(300);
    note($sformatf("review: settled at slot %0d", last_slot));
    ops::check_rates(last_slot);
    for (int k = 0; k < 9; k++) begin
      if (visits_seen[200 + k] < 6) begin
        fail($sformatf("stream %0d (gap %0d) made only %0d visits", 200 + k, 514 + k, visits_seen[200 + k]));
      end
    end
    check_ticks();
    stop_port();
    check_state_rows(200, 9);
    check_state_rows(300, 4);
  endtask

  // ---------------------------------------------------------------------
  // crowded: a wheel with full slots, spill counts against the model; then
  // streams held up behind a block of full slots, with the retry queue in use
  // ---------------------------------------------------------------------

  // visits of a group of streams, in the order they left
  int visit_order [$];
  bit order_watch;

  // log which stream of the group makes each visit; the bus takes one header a cycle
  task automatic watch_visit_order(int group [4]);
    longint seen [4];
    visit_order.delete();
    for (int m = 0; m < 4; m++) begin
      seen[m] = visits_seen[group[m]];
    end
    while (order_watch) begin
      @(negedge clk);
      for (int m = 0; m < 4; m++) begin
        if (visits_seen[group[m]] != seen[m]) begin
          seen[m] = visits_seen[group[m]];
          visit_order.push_back(m);
        end
      end
    end
  endtask

  // Streams seeded into one slot in stream order with one gap, fraction gap and fraction
  // share every target. Each takes the first free entry from the target, or waits its turn
  // in the retry queue, so they leave in the same order each time: member k % 4 makes visit k.
  function automatic void check_visit_order(int group [4], int least);
    if (visit_order.size() < least) begin
      fail($sformatf("the group of streams %0d %0d %0d %0d made %0d visits, expected at least %0d", group[0],
                     group[1], group[2], group[3], visit_order.size(), least));
    end
    foreach (visit_order[k]) begin
      if (visit_order[k] != k % 4) begin
        fail($sformatf("visit %0d of the group of streams %0d %0d %0d %0d came from stream %0d, expected %0d (a stream lost, repeated or out of order)",
                       k, group[0], group[1], group[2], group[3], group[visit_order[k]], group[k % 4]));
        return;
      end
    end
  endfunction

  // one tick every so many cycles, so that the scan, which reads a slot a cycle and waits
  // while a slot's visits leave, catches up with now after a full slot and no tick is lost
  bit tick_pacing;

  task automatic pace_ticks(int every);
    while (tick_pacing) begin
      tick_on = 1'b1;
      @(posedge clk);
      tick_on = 1'b0;
      repeat (every - 1) @(posedge clk);
    end
  endtask

  task automatic start_paced(bit exact, int every);
    start_running(exact);
    tick_pacing = 1'b1;
    fork
      pace_ticks(every);
    join_none
  endtask

  task automatic stop_pacing();
    tick_pacing = 1'b0;
    wait_cycles(2);
  endtask

  // every stream's visits within one of its rate (Pipit-SSM interface, Scheduler, Rate), which holds
  // while the wheel is not oversubscribed and no tick is lost
  task automatic check_exact_rates(longint last_slot, string what);
    check_ticks();
    if (counter_values[CNT_LOST_TICKS] != 0) begin
      fail($sformatf("%s: %0d ticks lost, so the rate rule does not apply", what, counter_values[CNT_LOST_TICKS]));
    end
    ops::check_rates(last_slot);
  endtask

  // Full wheel: four blocks of three slots, every entry in use, 40 slots apart, move on by a
  // gap of 160 in lockstep, so over the run every entry of many slots is taken in some lap
  // (slots 283 to 285 in lap 0). Movers with other gaps run into the blocks and spill to depths 1 to 3. Every
  // target lies over 100 slots past its visit and nothing overflows, so the model places
  // every stream as the rules do: headers in its order, spill counters equal to its counts.
  task automatic run_full_wheel();
    longint last_slot;
    int block_starts [4] = '{123, 3, 43, 83};
    int mover_ids [6] = '{444, 455, 530, 589, 611, 902};
    int mover_gaps [6] = '{137, 149, 181, 199, 227, 263};
    int mover_fractions [6] = '{24'h3A5E2C, 24'h000000, 24'hC0FFEE, 24'h7FFFFF, 24'h15A3B7, 24'hE38E39};

    disable_all_streams();
    write_header_memories(4, 4, 0, 8);
    write_lfsr_seeds();
    for (int b = 0; b < 4; b++) begin
      for (int n = 0; n < 12; n++) begin
        add_stream(640 + 12 * b + n, 160, 0, 1, block_starts[b] + n / 4, 4, 4, 0, 8);
      end
    end
    for (int m = 0; m < 6; m++) begin
      add_stream(mover_ids[m], mover_gaps[m], mover_fractions[m], 1 + m % 3, 20 + 40 * m, 4, 4, 0, 8);
    end
    clear_counters();
    ring_sync();

    note("crowded: full slots in four blocks, movers spilling into them");
    start_paced(1'b1, 2);
    while (ticks_sent < 6000) begin
      wait_cycles(500);
    end
    stop_pacing();
    settle(last_slot);
    wait_emitted(last_slot, 1000);
    note($sformatf("crowded: full wheel settled at slot %0d", last_slot));
    if (!model.exact) begin
      fail("the full-wheel case left the model's exact range (a target too near its visit, or an overflow)");
    end
    check_model_counters();
    note($sformatf("crowded: visits %0d, spills %0d %0d %0d, overflows %0d", counter_values[CNT_VISITS],
                   counter_values[CNT_SPILL1], counter_values[CNT_SPILL2], counter_values[CNT_SPILL3],
                   counter_values[CNT_OVERFLOWS]));
    for (int d = 1; d <= 3; d++) begin
      if (counter_values[CNT_SPILL1 + d - 1] == 0) begin
        fail($sformatf("no spill of depth %0d in the full-wheel case", d));
      end
    end
    check_exact_rates(last_slot, "full wheel");
    stop_port();
    check_state_rows(640, 48);
    for (int m = 0; m < 6; m++) begin
      check_state_rows(mover_ids[m], 1);
    end

    // the next case starts from a quiet wheel with only its own streams
    for (int n = 0; n < 48; n++) begin
      disable_stream(640 + n);
    end
    for (int m = 0; m < 6; m++) begin
      disable_stream(mover_ids[m]);
    end
  endtask

  // Retry queue: a block of six full slots moves on by 64 a visit. A group of four streams
  // with one schedule (gap 59.4, one start slot, one fraction) and three others fall back
  // through the block: targets inside it overflow, and several streams wait in the retry
  // queue at once. Placed past the block, each stores its displacement and keeps its rate;
  // a stream that aimed from its placed slot would stay stuck behind the block at 64 a visit.
  task automatic run_retry_crowd();
    longint last_slot;
    int group [4] = '{444, 455, 530, 589};
    int other_ids [3] = '{17, 871, 1000};
    int other_gaps [3] = '{57, 61, 62};
    int other_fractions [3] = '{24'h9D89D8, 24'h2AAAAB, 24'hF0F0F0};
    stream_state_t s;

    for (int n = 0; n < 24; n++) begin
      add_stream(700 + n, 64, 0, 1, 300 + n / 4, 4, 4, 0, 8);
    end
    s.list_index = 0;
    s.fraction = 24'h51EB85;
    for (int m = 0; m < 4; m++) begin
      add_stream(group[m], 59, 24'h6A3D71, 1, 250, 4, 4, 0, 8);
      s.seq = random_word();
      write_state(group[m], encode_state(s));
    end
    for (int m = 0; m < 3; m++) begin
      add_stream(other_ids[m], other_gaps[m], other_fractions[m], 1 + m, 100 + 50 * m, 4, 4, 0, 8);
    end
    clear_counters();
    ring_sync();

    note("crowded: streams falling back through a block of full slots, retry queue in use");
    start_paced(1'b0, 2);
    order_watch = 1'b1;
    fork
      watch_visit_order(group);
    join_none
    while (ticks_sent < 10000) begin
      wait_cycles(500);
    end
    stop_pacing();
    settle(last_slot);
    wait_cycles(300);
    order_watch = 1'b0;
    wait_cycles(2);
    note($sformatf("crowded: retry case settled at slot %0d, %0d group visits", last_slot, visit_order.size()));
    check_exact_rates(last_slot, "retry queue");
    check_visit_order(group, 600);
    note($sformatf("crowded: visits %0d, spills %0d %0d %0d, overflows %0d", counter_values[CNT_VISITS],
                   counter_values[CNT_SPILL1], counter_values[CNT_SPILL2], counter_values[CNT_SPILL3],
                   counter_values[CNT_OVERFLOWS]));
    if (counter_values[CNT_OVERFLOWS] < 8) begin
      fail($sformatf("only %0d overflows: the retry queue was hardly used", counter_values[CNT_OVERFLOWS]));
    end
    ops::expect_bench_counters();
    stop_port();
    check_state_rows(700, 24);
    for (int m = 0; m < 4; m++) begin
      check_state_rows(group[m], 1);
    end
    for (int m = 0; m < 3; m++) begin
      check_state_rows(other_ids[m], 1);
    end
  endtask

  task automatic run_crowded();
    watchdog_ns = 100_000;
    run_full_wheel();
    run_retry_crowd();
  endtask

  // ---------------------------------------------------------------------
  // long_run: walls and moving streams over 32,000 slots, a gap of 32,000
  // ---------------------------------------------------------------------

  task automatic run_long_run();
    longint last_slot;
    int walls [4] = '{100, 228, 356, 484};
    int mover_gaps [10] = '{47, 61, 97, 131, 150, 203, 250, 389, 77, 113};
    int mover_fractions [10] = '{24'h4CCCCC, 24'h333333, 24'h4DDDDD, 24'hB33333, 24'h800000, 24'h19999A,
                                 24'hCCCCCC, 24'h666666, 24'h123456, 24'hFEDCBA};
    logic [127:0] good_row;
    logic [127:0] bad_row;

    watchdog_ns = 200_000;
    disable_all_streams();
    write_header_memories(8, 8, 0, 16);
    write_lfsr_seeds();

    // four walls of three full slots; each stream comes back to its slot two laps on
    for (int w = 0; w < 4; w++) begin
      for (int n = 0; n < 12; n++) begin
        add_stream(12 * w + n, 1024, 0, 1, walls[w] + n / 4, 8, 8, 0, 16);
      end
    end

    // streams that drift past the walls and each other
    for (int m = 0; m < 10; m++) begin
      add_stream(50 + m, mover_gaps[m], mover_fractions[m], 1 + m % 4, 10 + 20 * m, 8, 8, 0, 16);
    end

    // the longest gap; 32,001 and above, and 0, are refused
    add_stream(60, 32000, 0, 1, 7, 8, 8, 0, 16);
    good_row = ops::stream_row(300, 0, 1, 0, 0, 0, 1, 40);
    good_row[0] = 1'b0;
    write_cfg(61, good_row);
    for (int n = 0; n < 3; n++) begin
      bad_row = good_row;
      bad_row[15:1] = 15'(n == 0 ? 32001 : (n == 1 ? 32767 : 0));
      bad_row[0] = 1'b1;
      write_cfg(61, bad_row);
    end
    ring_read(ADDR_CFG + 16'(4 * 61), 4, 8);
    if (read_words.size() == 4 && {read_words[3], read_words[2], read_words[1], read_words[0]} != good_row) begin
      fail("a configuration row with gap 0 or above 32,000 was written");
    end
    read_counters();
    ops::expect_counter(CNT_RING_ERRORS, 3, "ring errors from refused rows");
    clear_counters();

    note("long_run: 32,300 slots with walls, movers and a gap of 32,000");
    start_running(1'b1);
    while (ticks_sent < 32300) begin
      wait_cycles(1000);
    end
    settle(last_slot);
    note($sformatf("long_run: settled at slot %0d", last_slot));
    wait_emitted(last_slot, 2000);
    check_model_counters();
    note($sformatf("long_run: visits %0d, spills %0d %0d %0d", counter_values[CNT_VISITS],
                   counter_values[CNT_SPILL1], counter_values[CNT_SPILL2], counter_values[CNT_SPILL3]));
    for (int d = 1; d <= 3; d++) begin
      if (counter_values[CNT_SPILL1 + d - 1] == 0) begin
        fail($sformatf("no spill of depth %0d in the long run", d));
      end
    end
    if (visits_seen[60] != 2) begin
      fail($sformatf("the gap-32,000 stream made %0d visits by slot %0d, not 2", visits_seen[60], last_slot));
    end
    check_ticks();
    ops::check_rates(last_slot);
    stop_port();
    check_state_rows(0, 32);
    check_state_rows(32, 29);
  endtask

  // ---------------------------------------------------------------------
  // headers: directed cases from the generator, for the model and the DUT
  // ---------------------------------------------------------------------

  localparam int CASE_WORDS = 105;

  task automatic run_headers();
    logic [31:0]  file_words [1 + 64 * CASE_WORDS];
    packet_t      words;
    logic [511:0] expected;
    logic [511:0] template_data;
    logic [255:0] dscset;
    logic [127:0] list_row;
    logic [127:0] row;
    logic [63:0]  state;
    logic [32*MAX_LANES-1:0] lanes;
    stream_cfg_t  c;
    stream_state_t s;
    longint       last_slot;
    int           cases;
    int           base;
    int           stream;

    watchdog_ns = 100_000;
    disable_all_streams();
    for (int j = 0; j < 1 + 64 * CASE_WORDS; j++) begin
      file_words[j] = '0;
    end
    $readmemh("tests/cases/header_cases.hex", file_words);
    cases = int'(file_words[0]);
    if (cases < 1 || cases > 64) begin
      fail($sformatf("header case file holds %0d cases", cases));
      return;
    end
    note($sformatf("headers: %0d cases", cases));

    // the model against the generator, at every NUM_MOD
    for (int k = 0; k < cases; k++) begin
      base = 1 + k * CASE_WORDS;
      for (int w = 0; w < 16; w++) begin
        template_data[511 - 128 * (w / 4) - 32 * (3 - w % 4) -: 32] = file_words[base + 7 + w];
      end
      for (int w = 0; w < 8; w++) begin
        dscset[32 * w +: 32] = file_words[base + 23 + w];
      end
      for (int w = 0; w < 4; w++) begin
        list_row[32 * w +: 32] = file_words[base + 31 + w];
        row[32 * w +: 32] = file_words[base + 1 + w];
      end
      for (int w = 0; w < MAX_LANES; w++) begin
        lanes[32 * w +: 32] = file_words[base + 35 + w];
      end
      state = {file_words[base + 6], file_words[base + 5]};
      s = decode_state(state);
      for (int m = 3; m <= 6; m++) begin
        for (int w = 0; w < 16; w++) begin
          expected[511 - 32 * w -: 32] = file_words[base + 41 + 16 * (m - 3) + w];
        end
        if (build_header(template_data, dscset, list_row, 10'(file_words[base]), s.seq, lanes, m) !== expected) begin
          fail($sformatf("model header differs from the generator's in case %0d at NUM_MOD %0d", k, m));
        end
      end
    end

    // each case's memories, stream and state
    for (int k = 0; k < cases; k++) begin
      base = 1 + k * CASE_WORDS;
      stream = int'(file_words[base]);
      for (int w = 0; w < 4; w++) begin
        row[32 * w +: 32] = file_words[base + 1 + w];
      end
      c = decode_cfg(row);
      s = decode_state({file_words[base + 6], file_words[base + 5]});
      words.delete();
      for (int w = 0; w < 16; w++) begin
        words.push_back(file_words[base + 7 + w]);
      end
      ring_write(ADDR_TEMPLATE + 16'(16 * c.template_id), words);
      words.delete();
      for (int w = 0; w < 8; w++) begin
        words.push_back(file_words[base + 23 + w]);
      end
      ring_write(ADDR_DSC + 16'(8 * c.dscset), words);
      words.delete();
      for (int w = 0; w < 4; w++) begin
        words.push_back(file_words[base + 31 + w]);
      end
      ring_write(ADDR_LIST + 16'(4 * ((c.list_base + s.list_index) % 256)), words);
      write_cfg(stream, row);
      write_state(stream, {file_words[base + 6], file_words[base + 5]});
    end

    // lanes as case 0 uses them
    words.delete();
    for (int k = 0; k < num_mod; k++) begin
      words.push_back(file_words[1 + 35 + k]);
    end
    ring_write(ADDR_LFSR, words);
    ring_sync();

    // one decision a case, in case order
    capture_headers = 1'b1;
    start_running(1'b1);
    while (ticks_sent < 2 * cases + 8) begin
      wait_cycles(10);
    end
    settle(last_slot);
    wait_emitted(last_slot, 500);
    stop_port();
    capture_headers = 1'b0;

    if (captured_data.size() != cases) begin
      fail($sformatf("%0d headers for %0d cases", captured_data.size(), cases));
    end
    for (int k = 0; k < cases && k < captured_data.size(); k++) begin
      base = 1 + k * CASE_WORDS;
      for (int w = 0; w < 16; w++) begin
        expected[511 - 32 * w -: 32] = file_words[base + 41 + 16 * (num_mod - 3) + w];
      end
      s = decode_state({file_words[base + 6], file_words[base + 5]});
      if (captured_desc[k][63:54] != 10'(file_words[base]) || captured_desc[k][39:8] != s.seq) begin
        fail($sformatf("case %0d: header of stream %0d seq %08h, expected stream %0d seq %08h", k,
                       captured_desc[k][63:54], captured_desc[k][39:8], file_words[base], s.seq));
      end
      if (captured_data[k] !== expected) begin
        fail($sformatf("case %0d: header differs from the generator's\n  got      %h\n  expected %h", k,
                       captured_data[k], expected));
      end
    end
    read_counters();
    ops::expect_counter(CNT_FRAMES, cases, "frames");
    ops::expect_counter(CNT_VISITS, cases, "visits");
  endtask

  // ---------------------------------------------------------------------
  // ring: block writes, the address map, hop counts, cut packets, overrun
  // ---------------------------------------------------------------------

  task automatic run_ring();
    packet_t words;
    packet_t expected;
    logic [31:0] value;
    logic [127:0] row;
    logic [15:0] unmapped [$];
    int now;
    int scan;

    watchdog_ns = 200_000;
    disable_all_streams();

    // registers after reset
    note("ring: registers after reset");
    expect_status(PORT_IDLE, 1'b0, "after reset");
    read_time(now, scan);
    if (now != 0 || scan != 0) begin
      fail($sformatf("TIME after reset: now %0d scan %0d", now, scan));
    end
    read_counters();
    for (int c = 0; c < NUM_COUNTERS; c++) begin
      ops::expect_counter(c, 0, "after reset");
    end
    for (int k = 0; k < num_mod; k++) begin
      expect_read(ADDR_LFSR + 16'(k), 32'h0, "LFSR lane after reset");
    end

    // scratch and LFSR lanes
    write1(ADDR_SCRATCH, 32'hC0DE_F00D);
    expect_read(ADDR_SCRATCH, 32'hC0DE_F00D, "SCRATCH");
    write_lfsr_seeds();
    check_block(ADDR_LFSR, num_mod, "LFSR lanes");
    write1(ADDR_SCRATCH, 32'h1357_9BDF);
    expect_read(ADDR_SCRATCH, 32'h1357_9BDF, "SCRATCH again");

    // unmapped addresses read 0; a write there is a ring error and changes nothing
    note("ring: unmapped addresses");
    unmapped = '{16'h0004, 16'h000F, 16'h0010 + 16'(num_mod), 16'h001F, 16'h0036, 16'h0FFF,
                 16'h3C00, 16'h3FFF, 16'h4800, 16'hFFFF};
    foreach (unmapped[n]) begin
      expect_read(unmapped[n], 32'h0, "unmapped address");
    end
    foreach (unmapped[n]) begin
      write1(unmapped[n], 32'hFFFF_FFFF);
    end
    foreach (unmapped[n]) begin
      expect_read(unmapped[n], 32'h0, "unmapped address after a write");
    end
    expect_read(ADDR_SCRATCH, scratch, "SCRATCH after unmapped writes");
    check_block(ADDR_LFSR, num_mod, "LFSR lanes after unmapped writes");
    read_counters();
    ops::expect_counter(CNT_RING_ERRORS, unmapped.size(), "ring errors from unmapped writes");

    // a write to a counter's high word clears it too
    write1(ADDR_COUNTERS + 16'(2 * CNT_RING_ERRORS + 1), 32'h0);
    read_counters();
    ops::expect_counter(CNT_RING_ERRORS, 0, "ring errors after a write to the high word");

    // 64-word block writes back to back, each read back whole
    note("ring: 64-word block writes back to back");
    words.delete();
    for (int j = 0; j < 64; j++) begin
      words.push_back(random_word());
    end
    ring_write(ADDR_TEMPLATE, words, 0, 1'b0, 1'b0);
    words.delete();
    for (int j = 0; j < 64; j++) begin
      words.push_back(random_word());
    end
    ring_write(ADDR_DSC + 16'h0040, words, 0, 1'b0, 1'b0);
    words.delete();
    for (int j = 0; j < 64; j++) begin
      words.push_back(random_word());
    end
    ring_write(ADDR_LIST + 16'h0100, words, 0, 1'b0, 1'b0);
    words.delete();
    for (int j = 0; j < 64; j++) begin
      words.push_back(random_word());
    end
    ring_write(ADDR_STATE + 16'h0200, words, 0, 1'b0, 1'b0);
    words.delete();
    for (int i = 0; i < 16; i++) begin
      row = ops::stream_row(1 + random_below(MAX_GAP), random_word() & 32'hFF_FFFF, 1 + random_below(8),
                       random_below(256), random_below(256), random_below(256), 1 + random_below(256),
                       random_below(512));
      row[0] = random_below(2);
      ops::push_row(words, row, 4);
    end
    ring_write(ADDR_CFG + 16'h0100, words);
    check_block(ADDR_TEMPLATE, 64, "template block");
    check_block(ADDR_DSC + 16'h0040, 64, "descriptor block");
    check_block(ADDR_LIST + 16'h0100, 64, "list block");
    check_block(ADDR_STATE + 16'h0200, 64, "stream state block");
    check_block(ADDR_CFG + 16'h0100, 64, "stream configuration block");
    read_counters();
    ops::expect_counter(CNT_RING_ERRORS, 0, "ring errors after block writes");

    // a row takes the other words as last written to any row of its memory
    note("ring: row staging");
    block_write(ADDR_TEMPLATE + 16'(16 * 10), ops::random_words(32));
    block_write(ADDR_LIST + 16'(4 * 6), ops::random_words(12));
    block_write(ADDR_STATE + 16'(2 * 5), ops::random_words(4));
    block_write(ADDR_DSC + 16'(8 * 3), ops::random_words(8));
    write1(ADDR_TEMPLATE + 16'(16 * 10 + 4 + 0), 32'h1111_0000);
    write1(ADDR_TEMPLATE + 16'(16 * 10 + 4 + 1), 32'h2222_0001);
    write1(ADDR_TEMPLATE + 16'(16 * 10 + 4 + 2), 32'h3333_0002);
    write1(ADDR_TEMPLATE + 16'(16 * 11 + 8 + 3), 32'h4444_0003);
    check_block(ADDR_TEMPLATE + 16'(16 * 10), 32, "template rows after staging across rows");
    write1(ADDR_LIST + 16'(4 * 7 + 2), 32'hAAAA_0002);
    write1(ADDR_LIST + 16'(4 * 7 + 0), 32'hAAAA_0000);
    write1(ADDR_LIST + 16'(4 * 7 + 1), 32'hAAAA_0001);
    write1(ADDR_LIST + 16'(4 * 7 + 3), 32'hAAAA_0003);
    check_block(ADDR_LIST + 16'(4 * 6), 12, "list rows written out of order");
    write1(ADDR_STATE + 16'(2 * 5 + 0), 32'h5555_0000);
    write1(ADDR_STATE + 16'(2 * 6 + 1), 32'h6666_0001);
    check_block(ADDR_STATE + 16'(2 * 5), 4, "stream state staged across rows");
    write1(ADDR_DSC + 16'(8 * 3 + 1), 32'h7777_0001);
    write1(ADDR_DSC + 16'(8 * 3 + 7), 32'h7777_0007);
    check_block(ADDR_DSC + 16'(8 * 3), 8, "descriptor rows staged");

    // gaps of 0 and above 32,000 are refused; 32,000 is not
    note("ring: configuration gap limits");
    row = ops::stream_row(32000, 0, 1, 0, 0, 0, 1, 0);
    write_cfg(30, row);
    for (int n = 0; n < 3; n++) begin
      row[15:1] = 15'(n == 0 ? 0 : (n == 1 ? 32001 : 32767));
      write_cfg(30, row);
    end
    check_block(ADDR_CFG + 16'(4 * 30), 4, "configuration row after refused gaps");
    read_counters();
    ops::expect_counter(CNT_RING_ERRORS, 3, "ring errors from refused rows");

    // hop counts and done: packets for other nodes pass and are not taken
    note("ring: hop counts and done");
    words = '{32'hBAD0_0001};
    ring_write(ADDR_SCRATCH, words, 1);
    ring_write(ADDR_SCRATCH, words, 15);
    ring_write(ADDR_SCRATCH, words, 0, 1'b1);
    ring_read(ADDR_SCRATCH, 2, 8, 3, 1'b0, 1'b0);
    ring_read(ADDR_SCRATCH, 2, 8, 0, 1'b1, 1'b0);
    expect_read(ADDR_SCRATCH, scratch, "SCRATCH after packets for other nodes");

    // a header before a packet's words are complete ends it, as a ring error
    note("ring: cut packets");
    words.delete();
    words.push_back(ops::packet_header(1'b0, 4, 0, ADDR_LFSR, 0, 1'b0));
    words.push_back(32'h0101_0101);
    words.push_back(32'h0202_0202);
    mirror_write(ADDR_LFSR, 32'h0101_0101);
    mirror_write(ADDR_LFSR + 16'd1, 32'h0202_0202);
    ring_send(words, 1'b0);
    write1(ADDR_SCRATCH, 32'h0303_0303);
    check_block(ADDR_LFSR, num_mod, "LFSR lanes after a cut write");
    expect_read(ADDR_SCRATCH, 32'h0303_0303, "SCRATCH after a cut write");
    words.delete();
    words.push_back(ops::packet_header(1'b1, 6, 4, ADDR_COUNTERS, 0, 1'b0));
    words.push_back(WAIT_FILL);
    ring_send(words, 1'b0);
    expect_read(ADDR_SCRATCH, 32'h0303_0303, "SCRATCH read right after a cut read");
    check_block(ADDR_LFSR, num_mod, "LFSR lanes read after a cut read");
    read_counters();
    ops::expect_counter(CNT_RING_ERRORS, 5, "ring errors after two cut packets");

    // reads with too few wait words: each slot is its word or passes unchanged
    note("ring: reads with few wait words");
    for (int w = 0; w < 3; w++) begin
      ring_read(ADDR_TEMPLATE, 64, w);
      if (read_words.size() == 64) begin
        for (int j = 0; j < 64; j++) begin
          if (read_words[j] !== ops::mirror_read(ADDR_TEMPLATE + 16'(j)) && read_words[j] !== (SLOT_FILL | 32'(j))) begin
            fail($sformatf("read with %0d wait words: slot %0d holds %08h", w, j, read_words[j]));
          end
          if (read_status == 32'd1 && read_words[j] !== ops::mirror_read(ADDR_TEMPLATE + 16'(j))) begin
            fail($sformatf("read with %0d wait words has status 1 but slot %0d was not filled", w, j));
          end
        end
      end
    end
    check_block(ADDR_TEMPLATE, 64, "template block after short reads");
    expect_read(ADDR_SCRATCH, 32'h0303_0303, "SCRATCH after short reads");

    // stop clk while a long write arrives: the FIFO overruns once
    note("ring: forced overrun");
    clear_counters();
    words.delete();
    for (int j = 0; j < 40; j++) begin
      words.push_back(random_word());
    end
    fork
      begin
        ring_write(ADDR_LIST + 16'(4 * 100), words);
      end
      begin
        repeat (2) @(posedge ring_clk);
        clk_hold = 1'b1;
        repeat (40) @(posedge ring_clk);
        clk_hold = 1'b0;
      end
    join
    ring_errors_expected++;
    #200;
    for (int r = 100; r < 110; r++) begin
      list_rows[r] = 'x;
    end
    expect_read(ADDR_SCRATCH, 32'h0303_0303, "SCRATCH after the overrun");
    read_counters();
    ops::expect_counter(CNT_RING_ERRORS, 1, "ring errors after one run of lost words");
    ops::expect_counter(CNT_RING_ERRORS, ring_errors_expected, "ring errors as the bench counts them");
    check_block(ADDR_TEMPLATE, 64, "template block after the overrun");

    // nothing started the port
    expect_status(PORT_IDLE, 1'b0, "at the end of the ring run");
  endtask

  // ---------------------------------------------------------------------
  // counters: counters past their 8-bit segments and past 65,536, clears by either word
  // ---------------------------------------------------------------------

  // The run places 548 streams on a period of 128 slots (Pipit-SSM interface, Reinsertion):
  //   slot 0          lead of chain 1: gap 128, always placed where it aims
  //   slots 1 to 90   chain 1, four streams a slot: gap 127 and fraction gap 2^24 - 1 from fraction 0, so
  //                   the first visit aims one slot early and every later visit a whole 128 slots on; each
  //                   slot's streams aim at the slot that the slot before has just filled: spills of depth 1
  //   slots 92, 93    leads of chain 2: gap 128 and fraction gap 1 from fraction 2^24 - 1, so the first visit
  //                   aims one slot late and every later visit 128 slots on
  //   slots 94 to 120 chain 2, as chain 1, two slots behind its leads: spills of depth 2
  //   slots 122-125   walls of 16 streams that come back to their own slot after 62 laps, at 250, 378 and
  //                   506 too; the wall at 122 is seeded at 123 to 126 and moves in on its first visit
  //   slot 122        four streams of gap 128 that aim at a wall on every visit: overflows, each placed by
  //                   its first retry four slots on
  // Every visit's aim is at least 124 slots ahead of its slot, so no insert is late and the reference
  // model, which applies the rules in order, gives the visit, spill and overflow counts.
  localparam int CNT_CHAIN1_LAST = 90;
  localparam int CNT_CHAIN2_LAST = 28;
  localparam int CNT_MOVER       = 4 * (CNT_CHAIN1_LAST + 1) + 8 + 4 * (CNT_CHAIN2_LAST - 1);
  localparam int CNT_STREAMS     = 548;
  localparam int CNT_WALL_GAP    = 62 * 512;

  // now unwrapped from TIME; read at least once every 2^15 slots of now
  longint cnt_now_total;
  int     cnt_now_last;

  task automatic counters_track_now();
    int now;
    int scan;
    read_time(now, scan);
    cnt_now_total += (now - cnt_now_last) & 32'h7FFF;
    cnt_now_last = now;
  endtask

  // configuration and state row of stream i in the counter run's layout
  function automatic void counters_stream(int i, output logic [127:0] cfg, output logic [63:0] state);
    int gap;
    int fraction_gap;
    int slot;
    int list_len;
    stream_state_t s;
    s = decode_state(ops::random_state_row(8));
    fraction_gap = 0;
    if (i < 4) begin
      gap = 128;
      slot = 0;
    end else if (i < 4 * (CNT_CHAIN1_LAST + 1)) begin
      gap = 127;
      fraction_gap = 24'hFF_FFFF;
      s.fraction = 0;
      slot = i / 4;
    end else if (i < 4 * (CNT_CHAIN1_LAST + 1) + 8) begin
      gap = 128;
      fraction_gap = 1;
      s.fraction = 24'hFF_FFFF;
      slot = 92 + (i - 4 * (CNT_CHAIN1_LAST + 1)) / 4;
    end else if (i < CNT_MOVER) begin
      gap = 127;
      fraction_gap = 24'hFF_FFFF;
      s.fraction = 0;
      slot = 94 + (i - 4 * (CNT_CHAIN1_LAST + 1) - 8) / 4;
    end else if (i < CNT_MOVER + 4) begin
      gap = 128;
      slot = 122;
    end else if (i < CNT_MOVER + 20) begin
      gap = CNT_WALL_GAP - 1;
      slot = 123 + (i - CNT_MOVER - 4) / 4;
    end else begin
      gap = CNT_WALL_GAP;
      slot = 250 + 128 * ((i - CNT_MOVER - 20) / 16) + (i - CNT_MOVER - 20) % 16 / 4;
    end
    list_len = 1 + random_below(8);
    s.list_index = random_below(list_len);
    cfg = ops::stream_row(gap, fraction_gap, 1, random_below(4), random_below(4), random_below(9 - list_len),
                          list_len, slot);
    state = encode_state(s);
  endfunction

  // the 48-bit value of counter c from a read of its low word, then of its high word in a later packet
  task automatic counters_split_read(int c, output longint value);
    logic [31:0] low;
    logic [31:0] high;
    read1(ADDR_COUNTERS + 16'(2 * c), low);
    read1(ADDR_COUNTERS + 16'(2 * c + 1), high);
    if (high[31:16] != 16'h0) begin
      fail($sformatf("counter %0d high word %08h has bits above 15 set", c, high));
    end
    value = {16'h0, high[15:0], low};
  endtask

  task automatic run_counters();
    packet_t     cfg_words;
    packet_t     state_words;
    logic [127:0] cfg;
    logic [63:0] state;
    longint      last_slot;
    longint      chain1_visits;
    longint      lost;
    longint      kept [NUM_COUNTERS];
    longint      value;
    bit          cleared [NUM_COUNTERS];
    int          waited;

    watchdog_ns = 400_000;
    disable_all_streams();
    write_header_memories(4, 4, 0, 8);
    write_lfsr_seeds();
    for (int i = 0; i < CNT_STREAMS; i++) begin
      counters_stream(i, cfg, state);
      ops::push_row(cfg_words, cfg, 4);
      ops::push_row(state_words, {64'h0, state}, 2);
    end
    block_write(ADDR_CFG, cfg_words);
    block_write(ADDR_STATE, state_words);
    ring_sync();

    // ticks every cycle; the scan takes about four cycles a slot, so most ticks are lost
    note("counters: chains of spills, overflows at walls, ticks every cycle");
    start_running(1'b1);
    cnt_now_total = 0;
    cnt_now_last = 0;
    waited = 0;
    chain1_visits = 0;
    lost = 0;
    while ((chain1_visits < 66_000 || lost < 66_000) && waited < 200_000) begin
      wait_cycles(5000);
      waited += 5000;
      counters_track_now();
      lost = ticks_sent - cnt_now_total;
      chain1_visits = 0;
      for (int i = 4; i < 4 * (CNT_CHAIN1_LAST + 1); i++) begin
        chain1_visits += visits_seen[i];
      end
    end
    settle(last_slot);
    counters_track_now();
    last_slot = cnt_now_total;
    note($sformatf("counters: scan settled at slot %0d after %0d ticks", last_slot, ticks_sent));
    wait_emitted(last_slot, 5000);

    // every counter against the model, the bus and the ticks given (Pipit-SSM interface, Counters)
    read_counters();
    ops::expect_model_counters();
    ops::expect_counter(CNT_LOST_TICKS, ticks_sent - cnt_now_total, "lost ticks: ticks given less the slots now moved");
    ops::expect_counter(CNT_RING_ERRORS, ring_errors_expected, "ring errors");
    ops::expect_counter(CNT_IGN_STARTS, 0, "ignored starts");
    note($sformatf("counters: frames %0d, visits %0d, spills %0d %0d %0d, overflows %0d, lost ticks %0d",
                   counter_values[CNT_FRAMES], counter_values[CNT_VISITS], counter_values[CNT_SPILL1],
                   counter_values[CNT_SPILL2], counter_values[CNT_SPILL3], counter_values[CNT_OVERFLOWS],
                   counter_values[CNT_LOST_TICKS]));

    // the run must have carried the counts it is meant to exercise across their segments
    if (counter_values[CNT_SPILL1] < 65_536 || counter_values[CNT_LOST_TICKS] < 65_536) begin
      fail("spills of depth 1 and lost ticks did not both pass 65,535");
    end
    if (counter_values[CNT_SPILL2] < 256 || counter_values[CNT_OVERFLOWS] < 256) begin
      fail("spills of depth 2 and overflows did not both pass 255");
    end
    ops::check_rates(last_slot);
    stop_port();
    check_state_rows(0, 8);
    check_state_rows(CNT_MOVER - 8, 40);

    // a low word read captures the high half for a later read of a high word
    read_counters();
    for (int c = 0; c < NUM_COUNTERS; c++) begin
      kept[c] = counter_values[c];
      counters_split_read(c, value);
      if (value != kept[c]) begin
        fail($sformatf("counter %0d reads %0d as low word then high word, %0d in one read", c, value, kept[c]));
      end
    end

    // a write to the low or the high word clears that counter alone
    note("counters: clears by the low and the high word");
    for (int c = 0; c < NUM_COUNTERS; c++) begin
      cleared[c] = 1'b0;
    end
    write1(ADDR_COUNTERS + 16'(2 * CNT_SPILL1), 32'hFFFF_FFFF);
    write1(ADDR_COUNTERS + 16'(2 * CNT_OVERFLOWS), 32'h0000_0001);
    write1(ADDR_COUNTERS + 16'(2 * CNT_SPILL2 + 1), 32'hFFFF_FFFF);
    write1(ADDR_COUNTERS + 16'(2 * CNT_LOST_TICKS + 1), 32'h0000_0000);
    cleared[CNT_SPILL1] = 1'b1;
    cleared[CNT_OVERFLOWS] = 1'b1;
    cleared[CNT_SPILL2] = 1'b1;
    cleared[CNT_LOST_TICKS] = 1'b1;
    read_counters();
    for (int c = 0; c < NUM_COUNTERS; c++) begin
      ops::expect_counter(c, cleared[c] ? 0 : kept[c], cleared[c] ? "after a write to one of its words"
                                                                     : "after writes to other counters");
    end
  endtask

  // ---------------------------------------------------------------------
  // ports: start and stop in every state, a double start, a state write while running
  // ---------------------------------------------------------------------

  // wait until a burst of the stream is two frames in, then stop ticks and hold the bus
  task automatic hold_mid_burst(int stream);
    bit found;
    found = 1'b0;
    for (int n = 0; n < 3000 && !found; n++) begin
      @(posedge clk);
      found = ((next_seq[stream] - base_seq[stream]) % decode_cfg(cfg_rows[stream]).burst) == 2;
    end
    if (!found) begin
      fail($sformatf("no burst of stream %0d to stop in", stream));
    end
    tick_on = 1'b0;
    ready_mode = READY_LOW;
  endtask

  task automatic run_ports();
    int  stream_ids [6] = '{40, 41, 42, 43, 44, 45};
    int  bursts [6] = '{8, 1, 3, 5, 2, 8};
    int  gaps [6] = '{24, 37, 53, 29, 61, 45};
    longint last_slot;
    stream_state_t written;

    watchdog_ns = 200_000;
    disable_all_streams();
    write_header_memories(4, 4, 0, 8);
    write_lfsr_seeds();
    for (int n = 0; n < 6; n++) begin
      add_stream(stream_ids[n], gaps[n], random_word() & 32'hFF_FFFF, bursts[n], 1 + n, 4, 4, 0, 8);
    end
    ring_sync();

    // a start while seeding and one while running are ignored and counted
    note("ports: double start");
    ops::arm_enabled();
    order_exact = 1'b1;
    model_scan_limit = 64'h7FFF_FFFF_FFFF;
    pulse(1'b1, 1'b0);
    port_state = PORT_SEEDING;
    wait_cycles(3);
    pulse(1'b1, 1'b0);
    wait_state(PORT_RUNNING);
    port_state = PORT_RUNNING;
    pulse(1'b1, 1'b0);
    ticks_sent = 0;
    tick_on = 1'b1;
    wait_cycles(1500);

    // a stop in the middle of a burst: the visit ends whole
    note("ports: stop in the middle of a burst");
    hold_mid_burst(stream_ids[0]);
    ready_mode = READY_HIGH;
    stop_port();
    check_state_rows(40, 6);

    // a stop in seeding: no visit at all
    note("ports: stop during seeding");
    ops::arm_enabled();
    pulse(1'b1, 1'b0);
    wait_cycles(1);
    pulse(1'b0, 1'b1);
    for (int i = 0; i < STREAMS; i++) begin
      stream_live[i] = 1'b0;
    end
    finish_drain();
    wait_cycles(300);
    expect_status(PORT_IDLE, 1'b0, "after a stop during seeding");
    check_state_rows(40, 6);

    // a start while draining is held and acts at idle
    note("ports: start held in draining");
    start_running(1'b1);
    wait_cycles(800);
    hold_mid_burst(stream_ids[5]);
    pulse(1'b0, 1'b1);
    port_state = PORT_DRAINING;
    pulse(1'b1, 1'b0);
    expect_status(PORT_DRAINING, 1'b1, "start in draining");
    ready_mode = READY_HIGH;
    wait_state(PORT_RUNNING);
    port_state = PORT_RUNNING;
    if (!model.drain()) begin
      fail("a visit was cut short by the drain before the held start");
    end
    ops::check_whole_visits();
    model.seed();
    order_exact = 1'b1;
    ticks_sent = 0;
    tick_on = 1'b1;
    wait_cycles(800);
    tick_on = 1'b0;
    wait_cycles(100);

    // stop, start, stop within one drain: the port stays idle
    note("ports: stop, start, stop within one drain");
    tick_on = 1'b1;
    wait_cycles(200);
    hold_mid_burst(stream_ids[0]);
    pulse(1'b0, 1'b1);
    port_state = PORT_DRAINING;
    pulse(1'b1, 1'b0);
    expect_status(PORT_DRAINING, 1'b1, "start held");
    pulse(1'b0, 1'b1);
    expect_status(PORT_DRAINING, 1'b0, "held start cancelled by a stop");
    ready_mode = READY_HIGH;
    finish_drain();
    wait_cycles(500);
    expect_status(PORT_IDLE, 1'b0, "after stop, start, stop");
    check_state_rows(40, 6);

    // a start and a stop in one cycle act as a stop, in idle and in running
    note("ports: start and stop in one cycle");
    pulse(1'b1, 1'b1);
    wait_cycles(300);
    expect_status(PORT_IDLE, 1'b0, "start and stop together in idle");
    start_running(1'b1);
    wait_cycles(600);
    tick_on = 1'b0;
    wait_cycles(40);
    pulse(1'b1, 1'b1);
    finish_drain();
    wait_cycles(300);
    expect_status(PORT_IDLE, 1'b0, "start and stop together while running");
    check_state_rows(40, 6);

    // a stream state write while running is refused and counted; nothing changes
    note("ports: stream state write while running");
    start_running(1'b1);
    wait_cycles(300);
    written.seq = 32'h0BAD_0BAD;
    written.list_index = 0;
    written.fraction = 24'h0;
    write_state(stream_ids[1], encode_state(written));
    wait_cycles(600);
    settle(last_slot);
    wait_emitted(last_slot, 500);
    check_model_counters();
    stop_port();
    check_state_rows(40, 6);

    read_counters();
    ops::expect_counter(CNT_IGN_STARTS, 2, "ignored starts");
    ops::expect_counter(CNT_RING_ERRORS, 1, "ring errors");
    ops::expect_counter(CNT_RING_ERRORS, ring_errors_expected, "ring errors as the bench counts them");
  endtask

  // ---------------------------------------------------------------------
  // backpressure: random hdr_ready, long stalls, ring accesses while running
  // ---------------------------------------------------------------------

  task automatic run_backpressure();
    longint last_slot;
    packet_t words;
    int now;
    int scan;

    watchdog_ns = 200_000;
    disable_all_streams();
    write_header_memories(8, 8, 0, 32);
    write_lfsr_seeds();
    for (int n = 0; n < 16; n++) begin
      add_stream(64 + n, 40 + random_below(120), random_word() & 32'hFF_FFFF, 1 + random_below(8), 1 + 7 * n,
                 8, 8, 0, 32);
    end
    ring_sync();

    note("backpressure: half the cycles ready");
    start_running(1'b0);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_cycles(3000);

    // memory reads and writes while headers flow; rows in use stay unchanged
    note("backpressure: ring accesses while running");
    ready_percent = 90;
    check_block(ADDR_TEMPLATE, 64, "templates in use, read while running");
    check_block(ADDR_DSC, 64, "descriptor sets in use, read while running");
    check_block(ADDR_LIST, 64, "list rows in use, read while running");
    check_block(ADDR_CFG + 16'(4 * 64), 64, "stream configurations in use, read while running");
    words.delete();
    for (int j = 0; j < 64; j++) begin
      words.push_back(random_word());
    end
    ring_write(ADDR_TEMPLATE + 16'(16 * 200), words);
    ring_write(ADDR_LIST + 16'(4 * 200), words);
    ring_write(ADDR_DSC + 16'(8 * 200), words);
    check_block(ADDR_TEMPLATE + 16'(16 * 200), 64, "templates written while running");
    check_block(ADDR_LIST + 16'(4 * 200), 64, "list rows written while running");
    check_block(ADDR_DSC + 16'(8 * 200), 64, "descriptor sets written while running");
    read_time(now, scan);
    wait_cycles(1000);

    note("backpressure: one cycle in ten ready, then none");
    ready_percent = 10;
    wait_cycles(2000);
    ready_mode = READY_LOW;
    wait_cycles(1500);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    wait_cycles(1500);
    ready_mode = READY_HIGH;
    wait_cycles(500);
    settle(last_slot);
    wait_cycles(500);
    check_ticks();
    if (counter_values[CNT_LOST_TICKS] == 0) begin
      fail("the long stall lost no tick");
    end
    ops::expect_bench_counters();
    stop_port();
    check_state_rows(64, 16);
    note($sformatf("backpressure: %0d frames, %0d ready stalls, %0d late inserts, %0d lost ticks",
                   counter_values[CNT_FRAMES], counter_values[CNT_READY_STALL], counter_values[CNT_LATE],
                   counter_values[CNT_LOST_TICKS]));
  endtask

  // ---------------------------------------------------------------------
  // reset_long and reset_short: resets in mid-traffic, accesses across the release
  // ---------------------------------------------------------------------

  realtime start_edges [$];
  bit      record_starts = 1'b0;

  always @(posedge clk) begin
    if (record_starts && port_start === 1'b1) begin
      start_edges.push_back($realtime);
    end
  end

  // back-to-back ring packets: SCRATCH and unused list rows until late_ns, then list rows only
  // Each packet before late_ns is sent before the next is made, so that the time is that of sending.
  // With scratch_only, every packet before late_ns writes SCRATCH.
  task automatic ring_burst(int packets, realtime late_ns, bit scratch_only = 1'b0);
    packet_t words;
    for (int k = 0; k < packets; k++) begin
      words.delete();
      if ($realtime < late_ns && (scratch_only || k % 2 == 0)) begin
        words.push_back(ops::packet_header(1'b0, 1, 0, ADDR_SCRATCH, 0, 1'b0));
        words.push_back(32'h5C00_0000 | 32'(k));
      end else begin
        words.push_back(ops::packet_header(1'b0, 4, 0, ADDR_LIST + 16'(4 * (128 + k % 64)), 0, 1'b0));
        for (int w = 0; w < 4; w++) begin
          words.push_back(32'h7100_0000 | 32'(k << 4) | 32'(w));
        end
      end
      ring_send(words, k == packets - 1 || $realtime < late_ns);
    end
  endtask

  // a reset in mid-traffic; kind 0: long, 1: short, 2: between ring edges, 3: clk stopped
  task automatic reset_in_traffic(int kind);
    realtime width;
    realtime offset;
    realtime clk_back;
    int      drops_before;
    int      ignored;
    int      now;
    int      scan;
    int      state;
    bit      held;
    realtime accepted;
    logic [127:0] old_rows [64];
    logic [127:0] new_rows [64];
    bit      row_taken [64];
    bit      row_sent [64];
    logic [31:0] expected_lanes [MAX_LANES];
    logic [31:0] expected_scratch;
    int      row;
    stream_state_t got;
    stream_cfg_t c;
    int unsigned frames;

    // Kind 2 starts 1 ns after a rising ring edge and ends 2 ns before the next, so that only the core
    // samples it.
    width = (kind == 0) ? 100.0 : (kind == 1 ? 10.0 : (kind == 2 ? 5.0 : 20.0));
    offset = (kind == 2) ? RING_PERIOD_NS / 2.0 + 1.0 : 2.3;
    note($sformatf("reset: pulse kind %0d, %0.1f ns, in mid-traffic", kind, width));
    for (int r = 0; r < 64; r++) begin
      old_rows[r] = list_rows[128 + r];
      row_sent[r] = 1'b0;
      row_taken[r] = 1'b0;
    end
    drops_before = ring_drops;
    start_edges.delete();

    fork
      // ring words before, through and after the pulse
      // Kind 2 writes only SCRATCH up to the pulse and list rows after it, so SCRATCH must then read 0:
      // an old ring word that acts after the release shows there.
      begin
        ring_burst(70, $realtime + 40 * RING_PERIOD_NS
                       + (kind == 2 ? 0.0 : width + (kind == 3 ? 100.0 : 0.0) + 70.0), kind == 2);
      end

      // the pulse, with core clock stopped for kind 3
      begin
        repeat (40) @(posedge ring_clk);
        log_taken = 1'b1;
        taken_log.delete();
        tick_on = 1'b0;
        if (kind == 3) begin
          clk_hold = 1'b1;
          #20;
        end
        fork
          begin
            #(width + offset + 4.0);
            if (kind == 3) begin
              #30;
              clk_hold = 1'b0;
            end
          end
          begin
            reset_pulse(width, offset);
          end
        join
        clk_back = $realtime;
        if (kind == 2 && ring_edges_in_pulse != 0) begin
          fail($sformatf("the pulse between ring edges met %0d rising ring edges", ring_edges_in_pulse));
        end
      end

      // port_start high every cycle across the core's release
      begin
        repeat (40) @(posedge ring_clk);
        #(width + offset + 4.0 + (kind == 3 ? 50.0 : 0.0) - 6.0);
        record_starts = 1'b1;
        @(negedge clk);
        port_start = 1'b1;
        #120;
        @(negedge clk);
        port_start = 1'b0;
        @(posedge clk);
        record_starts = 1'b0;
      end

      // the core stops sending headers within a few cycles
      begin
        repeat (40) @(posedge ring_clk);
        #(offset + 8.0 + (kind == 3 ? 60.0 : 0.0));
        @(posedge clk);
        repeat (8) @(posedge clk);
        core_quiet = 1'b1;
        core_reset_window = 1'b0;
        for (int i = 0; i < STREAMS; i++) begin
          stream_live[i] = 1'b0;
        end
      end
    join
    wait_cycles(100);
    ring_reset_window = 1'b0;
    log_taken = 1'b0;

    // both domains were reset
    ops::after_reset();
    if (ring_drops == drops_before) begin
      fail("the ring node dropped no word: it was not reset");
    end
    note($sformatf("reset: ring node dropped words from %0t, took words again from %0t; rst_n rose at %0t",
                   ring_drop_time, ring_release_time, last_rise_ns));
    if (kind != 3 && ring_release_time > last_rise_ns + 48.0 + 3 * RING_PERIOD_NS) begin
      fail($sformatf("the ring node took its first word %0.1f ns after rst_n rose (at most 48 ns)",
                     ring_release_time - last_rise_ns - 2 * RING_PERIOD_NS));
    end

    // which starts the core took: the first after its release, the rest counted
    read_counters();
    ignored = int'(counter_values[CNT_IGN_STARTS]);
    if (ignored >= start_edges.size()) begin
      fail($sformatf("%0d ignored starts out of %0d start pulses: the port never started", ignored,
                     start_edges.size()));
    end else begin
      accepted = start_edges[start_edges.size() - 1 - ignored];
      note($sformatf("reset: core took a start at %0t, %0.1f ns after rst_n rose; %0d starts ignored",
                     accepted, accepted - last_rise_ns, ignored));
      if (kind != 3 && (accepted <= last_rise_ns || accepted > last_rise_ns + 40.0 + period_ns)) begin
        fail($sformatf("the core left reset %0.1f ns after rst_n rose (at most 40 ns)", accepted - last_rise_ns));
      end
      if (kind == 3 && accepted <= clk_back) begin
        fail("the core took a start before its clock came back");
      end
    end
    for (int c = 0; c < NUM_COUNTERS; c++) begin
      if (c != CNT_IGN_STARTS) begin
        ops::expect_counter(c, 0, "after a reset");
      end
    end

    // registers hold what packets taken after the release wrote, else 0
    expected_scratch = 32'h0;
    for (int k = 0; k < MAX_LANES; k++) begin
      expected_lanes[k] = 32'h0;
    end
    foreach (taken_log[n]) begin
      if (taken_log[n].data.size() == 0) begin
        continue;
      end
      if (taken_log[n].header[15:0] == ADDR_SCRATCH) begin
        expected_scratch = taken_log[n].data[0];
      end else if (taken_log[n].header[15:0] >= ADDR_LFSR && taken_log[n].header[15:0] < ADDR_LFSR + 16'd8) begin
        expected_lanes[taken_log[n].header[15:0] - ADDR_LFSR] = taken_log[n].data[0];
      end else if (taken_log[n].data.size() == 4) begin
        row = (taken_log[n].header[15:0] - ADDR_LIST) / 4 - 128;
        new_rows[row] = {taken_log[n].data[3], taken_log[n].data[2], taken_log[n].data[1], taken_log[n].data[0]};
        row_taken[row] = 1'b1;
      end
    end
    expect_read(ADDR_SCRATCH, expected_scratch, "SCRATCH after the reset");
    scratch = expected_scratch;
    for (int k = 0; k < num_mod; k++) begin
      expect_read(ADDR_LFSR + 16'(k), expected_lanes[k], "LFSR lane after the reset (old ring words must not act)");
    end

    // list rows: taken after the release, or old; rows sent before the reset may be either
    for (int part = 0; part < 64; part += 16) begin
      ring_read(ADDR_LIST + 16'(4 * (128 + part)), 64, 8);
      for (int r = part; r < part + 16 && read_words.size() == 64; r++) begin
        list_rows[128 + r] = {read_words[4 * (r - part) + 3], read_words[4 * (r - part) + 2],
                              read_words[4 * (r - part) + 1], read_words[4 * (r - part)]};
        if (row_taken[r] && list_rows[128 + r] != new_rows[r]) begin
          fail($sformatf("list row %0d, written after the reset, reads %h", 128 + r, list_rows[128 + r]));
        end
        if (!row_taken[r] && list_rows[128 + r] != old_rows[r] && list_rows[128 + r][31:24] != 8'h71) begin
          fail($sformatf("list row %0d reads %h, neither its old value nor a burst value", 128 + r,
                         list_rows[128 + r]));
        end
      end
    end

    // the started port has nothing to visit without ticks; it scanned slot 0 only
    read_status_reg(state, held);
    if (state != PORT_RUNNING && state != PORT_SEEDING) begin
      fail($sformatf("port state %0d after the starts across the release", state));
    end
    read_time(now, scan);
    if (now != 0 || (state == PORT_RUNNING && scan != 1)) begin
      fail($sformatf("TIME after a start without ticks: now %0d scan %0d", now, scan));
    end
    pulse(1'b0, 1'b1);
    wait_state(PORT_IDLE);
    port_state = PORT_IDLE;

    // stream state: ahead of what left by whole visits only
    for (int i = 80; i < 88; i++) begin
      ring_read(ADDR_STATE + 16'(2 * i), 2, 8);
      if (read_words.size() != 2) begin
        continue;
      end
      got = decode_state({read_words[1], read_words[0]});
      c = decode_cfg(cfg_rows[i]);
      frames = got.seq - base_seq[i];
      if (got.seq - next_seq[i] > 32'h7FFF_FFFF || got.seq - next_seq[i] > 64 * c.burst || frames % c.burst != 0) begin
        fail($sformatf("stream %0d state seq %08h after the reset; %08h was next to leave, burst %0d", i,
                       got.seq, next_seq[i], c.burst));
      end
      if (got.list_index != list_index_of(i, got.seq)) begin
        fail($sformatf("stream %0d list index %0d does not follow seq %08h", i, got.list_index, got.seq));
      end
      if (got.fraction != ((base_fraction[i] + (frames / c.burst) * c.fraction_gap) & 32'hFF_FFFF)) begin
        fail($sformatf("stream %0d fraction %06h does not follow %0d visits", i, got.fraction, frames / c.burst));
      end
      state_rows[i] = encode_state(got);
    end

    // traffic again from the state the block kept
    core_quiet = 1'b0;
    clear_counters();
    write_lfsr_seeds();
    ring_sync();
    start_running(1'b0);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
  endtask

  task automatic run_reset(bit long_pulses);
    longint last_slot;
    int kinds [3];

    watchdog_ns = 200_000;
    disable_all_streams();
    write_header_memories(4, 4, 0, 8);
    write_lfsr_seeds();
    for (int r = 128; r < 192; r++) begin
      write_list_row(r, {random_word(), random_word(), random_word(), random_word()});
    end
    for (int n = 0; n < 8; n++) begin
      add_stream(80 + n, 30 + random_below(60), random_word() & 32'hFF_FFFF, 1 + random_below(8), 3 + 5 * n,
                 4, 4, 0, 8);
    end
    ring_sync();
    start_running(1'b0);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    wait_cycles(1500);

    kinds = long_pulses ? '{0, 0, -1} : '{1, 2, 3};
    foreach (kinds[n]) begin
      if (kinds[n] >= 0) begin
        reset_in_traffic(kinds[n]);
        wait_cycles(1500);
      end
    end
    ready_mode = READY_HIGH;
    settle(last_slot);
    wait_cycles(300);
    stop_port();
    check_state_rows(80, 8);
  endtask

  initial begin
    clear_all();
    model = new();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    trace = $test$plusargs("trace");
    watchdog_ns = 2_000_000;
    power_up();
    case (test_name)
      "workload":     run_workload();
      "line_rate":    run_line_rate();
      "review":       run_review();
      "crowded":      run_crowded();
      "long_run":     run_long_run();
      "headers":      run_headers();
      "ring":         run_ring();
      "counters":     run_counters();
      "ports":        run_ports();
      "backpressure": run_backpressure();
      "reset_long", "reset_short": run_reset(test_name == "reset_long");
      default:        fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
