// Directed run ended_reads: taken reads ended back to back, then a write
//
// Interface, Register ring, Words: a header that arrives before the words of a
// packet taken by this node are complete ends that packet, starts its own, and
// each ended packet counts one ring error, also back to back. With clk at its
// rated speed no ring word is lost, however many ended reads come in a row.
//
// The input, with the port idle and one ring word a ring_clk cycle: n read
// headers (hop 0, done 0, 8 words, 8 wait words, no words after them), each
// ending the one before, then at once a one-word write of SCRATCH, which ends
// the last read. SCRATCH must hold the written word, and the ring error counter
// must rise by n. n is 10 (the input of the fault), then 2, 9, 16, 40 and 64 with
// 64-word reads of the counters. After each case, 3 us on, SCRATCH is read; a
// further read follows the next case's write 16 ring cycles after its header
// and must come back ready too (interface: the words still sent for ended reads
// are dropped first, at one a ring_clk cycle).

// one case: n ended reads of count words, the SCRATCH write, and the reads after it
task automatic ended_reads_case(int n, int count, logic [15:0] addr, logic [31:0] data, bit close_read);
  packet_t header;
  packet_t one;
  string   what;

  what = $sformatf("ended_reads, %0d reads of %0d words", n, count);
  note($sformatf("%s, then a write to SCRATCH", what));
  if (data === scratch) begin
    fail($sformatf("%s: the write's word %08h is already in SCRATCH", what, data));
  end
  clear_counters();

  // queued in one step, so the ring master sends them with no idle cycle between
  for (int k = 0; k < n; k++) begin
    header.delete();
    header.push_back(ops::packet_header(1'b1, count, 8, addr, 0, 1'b0));
    ring_send(header, 1'b0);
  end
  one.delete();
  one.push_back(data);
  ring_write(ADDR_SCRATCH, one);

  // a read 16 ring cycles after the write's header, which ended the last read
  if (close_read) begin
    repeat (14) @(posedge ring_clk);
    expect_read(ADDR_SCRATCH, data, {what, ", SCRATCH 16 ring cycles after the write's header"});
  end

  #3000;
  expect_read(ADDR_SCRATCH, data, {what, ", SCRATCH 3 us after the write"});
  read_counters();
  ops::expect_counter(CNT_RING_ERRORS, n, {what, ", ring errors"});
  ops::expect_counter(CNT_RING_ERRORS, ring_errors_expected, {what, ", ring errors as the ring monitor counts them"});
endtask

task automatic run_ended_reads();
  watchdog_ns = 400_000;
  disable_all_streams();
  write_lfsr_seeds();
  ring_sync();

  // the input of the fault first, then shorter and longer runs
  ended_reads_case(10, 8, ADDR_LFSR, 32'hE4DE_0010, 1'b0);
  ended_reads_case(2, 8, ADDR_LFSR, 32'hE4DE_0002, 1'b1);
  ended_reads_case(9, 8, ADDR_LFSR, 32'hE4DE_0009, 1'b1);
  ended_reads_case(10, 8, ADDR_LFSR, 32'hE4DE_1010, 1'b1);
  ended_reads_case(16, 8, ADDR_LFSR, 32'hE4DE_0016, 1'b1);
  ended_reads_case(40, 8, ADDR_LFSR, 32'hE4DE_0040, 1'b1);
  ended_reads_case(64, 64, ADDR_COUNTERS, 32'hE4DE_0064, 1'b1);

  // no ended read wrote anything: the LFSR lanes are as seeded
  check_block(ADDR_LFSR, num_mod, "LFSR lanes after the ended reads");
  expect_status(PORT_IDLE, 1'b0, "at the end of the ended_reads run");
endtask
