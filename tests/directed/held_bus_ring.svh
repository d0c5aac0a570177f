// Directed run held_bus_ring: ring traffic while hdr_ready holds the header bus
//
// A burst-8 stream is visited with hdr_ready at 0, so its headers wait with
// hdr_valid at 1 and the header pipeline holds. Back to back on the ring, a
// template, descriptor or list access then six writes to SCRATCH. The core
// empties its ring FIFO one word a cycle, so no word is lost (interface, Words);
// a read of those memories may come back not ready while the bus is held, and a
// write must be written (interface, Memories). Checked while the bus still
// holds: SCRATCH holds the last write and no ring error is counted; then, with
// hdr_ready back at 1: every row written reads back, SCRATCH and the ring error
// count again, and the waiting headers leave intact (the header monitor checks
// each one) with the frame, visit and ready-stall counts of the bench. The last
// case reads a whole template, which ends unanswered once the 64-word write
// behind it reaches the core; the write's words are taken.

// Gap of the stream: one visit for each case
localparam int HB_GAP = 4000;

// the next visit's headers waiting: hdr_ready low until hdr_valid, then time for
// the pipeline behind the bus to fill and hold
task automatic held_bus_wait_headers(string what);
  int waited;
  ready_mode = READY_LOW;
  waited = 0;
  while (hdr_valid !== 1'b1 && waited < 2 * HB_GAP) begin
    wait_cycles(1);
    waited++;
  end
  if (hdr_valid !== 1'b1) begin
    fail($sformatf("%s: no header waits on the bus", what));
  end
  wait_cycles(100);
endtask

// a one-word read that must come back ready, reported without the bench's own status check
task automatic held_bus_expect(logic [15:0] addr, logic [31:0] expected, string what);
  read_result_t result;
  int waited;
  ring_send(ops::read_packet(addr, 1, 8, 0, 1'b0), 1'b1);
  waited = 0;
  while (read_results.size() == 0 && waited < 8) begin
    @(posedge ring_clk);
    waited++;
  end
  if (read_results.size() == 0) begin
    fail($sformatf("%s: the read at %04h did not come back", what, addr));
    return;
  end
  result = read_results.pop_front();
  if (result.status != 32'd1 || result.words.size() != 1) begin
    fail($sformatf("%s: the read at %04h came back not ready (status %0d)", what, addr, result.status));
  end else if (result.words[0] !== expected) begin
    fail($sformatf("%s: read %08h at %04h, expected %08h", what, result.words[0], addr, expected));
  end
endtask

// one case: the ring packets, then six SCRATCH writes back to back, all while the bus holds
task automatic held_bus_case(string what, packet_t first [$], logic [15:0] read_addr, int read_count,
                             logic [15:0] write_addr, int write_count, logic [31:0] scratch_base);
  packet_t      one;
  read_result_t result;
  packet_t      expected_read;

  held_bus_wait_headers(what);
  note($sformatf("held_bus_ring: %s, then six SCRATCH writes, while the header bus holds", what));

  // the read's expected words before any write of this case changes the image
  if (read_count > 0) begin
    expected_read = ops::mirror_block(read_addr, read_count);
  end
  read_results.delete();
  foreach (first[k]) begin
    ring_send(first[k], 1'b0);
  end
  for (int k = 0; k < 6; k++) begin
    one.delete();
    one.push_back(scratch_base + 32'(k));
    ring_send(ops::write_packet(ADDR_SCRATCH, one, 0, 1'b0), k == 5);
  end

  // a read of those memories may come back not ready; a ready one carries the rows
  if (read_count > 0) begin
    if (read_results.size() == 0) begin
      fail($sformatf("%s: the read at %04h did not come back", what, read_addr));
    end else begin
      result = read_results.pop_front();
      if (result.words.size() != read_count) begin
        fail($sformatf("%s: the read at %04h returned %0d slots", what, read_addr, result.words.size()));
      end else if (result.status == 32'd1) begin
        foreach (expected_read[j]) begin
          if (result.words[j] !== expected_read[j]) begin
            fail($sformatf("%s: word %0d reads %08h, expected %08h", what, j, result.words[j], expected_read[j]));
          end
        end
      end
      note($sformatf("held_bus_ring: %s: the read came back with status %0d", what, result.status));
    end
  end

  // while the bus still holds: the last write acted and nothing was lost
  wait_cycles(50);
  if (hdr_valid !== 1'b1) begin
    fail($sformatf("%s: the headers no longer wait on the bus", what));
  end
  held_bus_expect(ADDR_SCRATCH, scratch_base + 32'd5, {what, ", SCRATCH while the bus holds"});
  read_counters();
  ops::expect_counter(CNT_RING_ERRORS, ring_errors_expected, {what, ", ring errors while the bus holds"});

  // the bus moves again: the rows written read back, and the headers leave
  ready_mode = READY_HIGH;
  wait_cycles(200);
  expect_read(ADDR_SCRATCH, scratch_base + 32'd5, {what, ", SCRATCH"});
  check_block(write_addr, write_count, {what, ", rows written while the bus held"});
  read_counters();
  ops::expect_counter(CNT_RING_ERRORS, ring_errors_expected, {what, ", ring errors"});
  ops::expect_bench_counters();
endtask

task automatic run_held_bus_ring();
  packet_t packets [$];
  packet_t words;

  watchdog_ns = 400_000;
  disable_all_streams();
  write_header_memories(3, 2, 0, 8);
  write_lfsr_seeds();

  // templates 0 to 2, descriptor sets 0 and 1 and list rows 0 to 7 in use; the
  // cases write template 3, descriptor set 3 and list row 20, which no frame reads
  add_stream(7, HB_GAP, 0, 8, 1, 3, 2, 0, 8);
  ring_sync();
  clear_counters();
  ready_mode = READY_LOW;
  start_running(1'b0);

  // a one-word template read with 8 wait words
  packets.delete();
  packets.push_back(ops::read_packet(ADDR_TEMPLATE + 16'h0010, 1, 8, 0, 1'b0));
  held_bus_case("template read", packets, ADDR_TEMPLATE + 16'h0010, 1, ADDR_TEMPLATE + 16'h0010, 4,
                32'h600D_F000);

  // a 16-word write of template 3: four rows
  words = ops::random_words(16);
  packets.delete();
  packets.push_back(ops::write_packet(ADDR_TEMPLATE + 16'(16 * 3), words, 0, 1'b0));
  held_bus_case("template 3 write", packets, 16'h0000, 0, ADDR_TEMPLATE + 16'(16 * 3), 16, 32'h600D_F100);

  // a descriptor set read of two rows, then a write of descriptor set 3
  words = ops::random_words(8);
  packets.delete();
  packets.push_back(ops::read_packet(ADDR_DSC, 8, 8, 0, 1'b0));
  packets.push_back(ops::write_packet(ADDR_DSC + 16'(8 * 3), words, 0, 1'b0));
  held_bus_case("descriptor set read and write", packets, ADDR_DSC, 8, ADDR_DSC + 16'(8 * 3), 8, 32'h600D_F200);

  // a list row read, then a write of list row 20
  words = ops::random_words(4);
  packets.delete();
  packets.push_back(ops::read_packet(ADDR_LIST, 4, 8, 0, 1'b0));
  packets.push_back(ops::write_packet(ADDR_LIST + 16'(4 * 20), words, 0, 1'b0));
  held_bus_case("list row read and write", packets, ADDR_LIST, 4, ADDR_LIST + 16'(4 * 20), 4, 32'h600D_F300);

  // a whole-template read, then a 64-word write of templates 4 to 7 behind it
  words = ops::random_words(64);
  packets.delete();
  packets.push_back(ops::read_packet(ADDR_TEMPLATE, 16, 8, 0, 1'b0));
  packets.push_back(ops::write_packet(ADDR_TEMPLATE + 16'(16 * 4), words, 0, 1'b0));
  held_bus_case("template read of 16 words and 64-word write", packets, ADDR_TEMPLATE, 16,
                ADDR_TEMPLATE + 16'(16 * 4), 64, 32'h600D_F400);

  stop_port();
endtask
