// Directed run not_ready_write: a write behind a read that came back not ready
//
// Interface, Register ring, Words: a template, descriptor or list read waits for
// the header pipeline to move, and while hdr_ready holds the header bus it comes
// back not ready once a later ring word has reached the core; a read that
// follows it may come back not ready too. Ring words go on being taken: with
// clk at its rated speed no word is lost, so every write behind them is written
// and no ring error is counted (no packet is ended).
//
// The input, with one ring word a ring_clk cycle and no idle cycles: the port
// runs, a burst-8 stream with gap 40 and start slot 3 is visited while
// hdr_ready is held at 0, so its eight headers wait with hdr_valid at 1 (the
// quiet start and slot-3 read of drain_headers.svh). Then, back to back:
//   a template read at 0x2000 of 64 words (templates 0 to 3), 8 wait words
//   a read of SCRATCH, one word, 8 wait words
//   a 64-word write of list rows r to r + 15
//   a one-word write of SCRATCH
// Both reads may come back not ready; a read that comes back ready must carry
// the right words. Then, while the bus still holds, SCRATCH reads back ready
// with the written word; with hdr_ready back at 1, after 2 us, the 16 list rows
// read back as written, no ring error is counted and the waiting headers leave
// intact (the header monitor checks each against the model). The case is run
// again with a 32-word template read.

// one case: the template read of template_words words, then the read, the write and the write
task automatic not_ready_write_case(int template_words, int first_row, logic [31:0] scratch_word);
  string        what;
  packet_t      rows;
  packet_t      one;
  packet_t      expected_template;
  logic [31:0]  expected_scratch;
  read_result_t result;
  int           moved;

  what = $sformatf("not_ready_write, %0d-word template read", template_words);
  note($sformatf("%s: a SCRATCH read, a write of list rows %0d to %0d and a SCRATCH write behind it, bus held",
                 what, first_row, first_row + 15));
  clear_counters();

  // the port runs and the stream's eight headers wait behind the held bus
  drain_start_quiet();
  drain_read_slot3(what);
  wait_cycles(30);
  if (hdr_valid !== 1'b1) begin
    fail($sformatf("%s: no header waits on the held bus 30 cycles after slot 3 was read", what));
  end

  // the words a ready read must carry, before the writes change the bench's image
  expected_template = ops::mirror_block(ADDR_TEMPLATE, template_words);
  expected_scratch  = scratch;

  // the four packets, queued in one step so that they leave back to back
  read_results.delete();
  rows = ops::random_words(64);
  one.delete();
  one.push_back(scratch_word);
  ring_send(ops::read_packet(ADDR_TEMPLATE, template_words, 8, 0, 1'b0), 1'b0);
  ring_send(ops::read_packet(ADDR_SCRATCH, 1, 8, 0, 1'b0), 1'b0);
  ring_send(ops::write_packet(ADDR_LIST + 16'(4 * first_row), rows, 0, 1'b0), 1'b0);
  ring_send(ops::write_packet(ADDR_SCRATCH, one, 0, 1'b0), 1'b1);
  repeat (8) @(posedge ring_clk);

  // the two reads: the right number of slots, and the right words if ready
  if (read_results.size() != 2) begin
    fail($sformatf("%s: %0d reads came back, expected 2", what, read_results.size()));
  end else begin
    result = read_results.pop_front();
    if (result.words.size() != template_words) begin
      fail($sformatf("%s: the template read returned %0d slots", what, result.words.size()));
    end else if (result.status == 32'd1) begin
      foreach (expected_template[j]) begin
        if (result.words[j] !== expected_template[j]) begin
          fail($sformatf("%s: template word %0d reads %08h, expected %08h", what, j, result.words[j],
                         expected_template[j]));
        end
      end
    end
    note($sformatf("%s: the template read came back with status %0d", what, result.status));
    result = read_results.pop_front();
    if (result.words.size() != 1) begin
      fail($sformatf("%s: the SCRATCH read returned %0d slots", what, result.words.size()));
    end else if (result.status == 32'd1 && result.words[0] !== expected_scratch) begin
      fail($sformatf("%s: the SCRATCH read reads %08h, expected %08h", what, result.words[0], expected_scratch));
    end
    note($sformatf("%s: the SCRATCH read came back with status %0d", what, result.status));
  end

  // while the bus still holds: the last write acted, and a register read is ready
  wait_cycles(50);
  if (hdr_valid !== 1'b1) begin
    fail($sformatf("%s: the headers no longer wait on the bus", what));
  end
  expect_read(ADDR_SCRATCH, scratch_word, {what, ", SCRATCH while the bus holds"});

  // the bus moves again; 2 us later the rows read back and no ring error was counted
  ready_mode = READY_HIGH;
  #2000;
  check_block(ADDR_LIST + 16'(4 * first_row), 64, {what, ", list rows written behind the reads"});
  expect_read(ADDR_SCRATCH, scratch_word, {what, ", SCRATCH"});
  read_counters();
  ops::expect_counter(CNT_RING_ERRORS, 0, {what, ", ring errors"});
  ops::expect_counter(CNT_RING_ERRORS, ring_errors_expected, {what, ", ring errors as the ring monitor counts them"});

  // the port drains to idle with the eight headers out, and the stream's state row
  // is read back as the model has it
  pulse(1'b0, 1'b1);
  finish_drain();
  moved = int'(frames_total);
  if (moved != 8) begin
    fail($sformatf("%s: %0d headers left, expected the 8 of the visit", what, moved));
  end
  check_state_rows(100, 1);
endtask

task automatic run_not_ready_write();
  watchdog_ns = 400_000;
  disable_all_streams();
  write_header_memories(4, 4, 0, 8);
  write_lfsr_seeds();

  // list rows 0 to 7 in use by the stream; the cases write rows 16 to 31 and 32 to 47
  add_stream(100, 40, 0, 8, 3, 4, 4, 0, 8);
  ring_sync();
  not_ready_write_case(64, 16, 32'h600D_A064);
  not_ready_write_case(32, 32, 32'h600D_A032);
endtask
