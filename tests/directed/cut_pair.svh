// Directed run cut_pair: taken packets ended back to back (interface, Register
// ring, Words). A header that arrives before the words of a packet taken by
// this node are complete ends that packet and counts a ring error; the header
// that ends it starts its own packet. Each case sends a run of headers with no
// words after them, then at once a one-word write to SCRATCH, which ends the
// last of them. SCRATCH must hold the write's word, and the ring error counter
// must rise by exactly the number of packets ended.
//
// A case is a string, one letter for each header ahead of the write:
//   W  a taken write of 8 words
//   R  a taken read of 8 words with 8 wait words
//   P  a write for the next node (hop count 1), which passes and is not taken
// Every header that arrives while a taken packet is open ends that packet.

// the number of packets a case ends, the SCRATCH write's header included
function automatic int cut_pair_cuts(string kinds);
  int  cuts;
  bit  open;
  cuts = 0;
  open = 1'b0;
  for (int k = 0; k < kinds.len(); k++) begin
    if (open) begin
      cuts++;
    end
    open = (kinds[k] != "P");
  end
  if (open) begin
    cuts++;
  end
  return cuts;
endfunction

// one case: the headers back to back, the SCRATCH write right after the last
task automatic cut_pair_case(string kinds, logic [31:0] data);
  packet_t header;
  packet_t one;
  int      cuts;

  note($sformatf("cut_pair: %s, then a write to SCRATCH", kinds));
  if (data === scratch) begin
    fail($sformatf("cut_pair %s: the write's word %08h is already in SCRATCH", kinds, data));
  end
  clear_counters();

  // queued in one step, so the ring master sends them with no idle cycle between
  cuts = cut_pair_cuts(kinds);
  for (int k = 0; k < kinds.len(); k++) begin
    header.delete();
    case (kinds[k])
      "W": header.push_back(ops::packet_header(1'b0, 8, 0, ADDR_LFSR + 16'(k % num_mod), 0, 1'b0));
      "R": header.push_back(ops::packet_header(1'b1, 8, 8, ADDR_LFSR, 0, 1'b0));
      default: header.push_back(ops::packet_header(1'b0, 8, 0, ADDR_SCRATCH, 1, 1'b0));
    endcase
    ring_send(header, 1'b0);
  end
  one.delete();
  one.push_back(data);
  ring_write(ADDR_SCRATCH, one);

  // a read whose header comes 16 ring cycles after the end of the last ended
  // read must be filled (interface, Register ring, Words): ring_write returns
  // once the write's two words have left, two cycles after its header
  repeat (14) @(posedge ring_clk);

  expect_read(ADDR_SCRATCH, data, $sformatf("SCRATCH after %s and a write", kinds));
  read_counters();
  ops::expect_counter(CNT_RING_ERRORS, cuts, $sformatf("ring errors after %s and a write", kinds));
  ops::expect_counter(CNT_RING_ERRORS, ring_errors_expected, "ring errors as the ring monitor counts them");
endtask

task automatic run_cut_pair();
  string cases [$];
  logic [31:0] data;

  watchdog_ns = 400_000;

  // two cut packets, as writes, as reads and mixed; one cut and a passing
  // header as controls; then longer runs of back-to-back cuts
  cases = '{"WW", "RR", "WR", "RW", "W", "R", "WP", "WPW", "RPR",
            "WWW", "RRR", "WRW", "RWR", "WWRR", "RWWRW", "WWWWWWWWWWWW", "WRWWPRWWR"};
  foreach (cases[n]) begin
    data = 32'hC0DE_0000 | 32'(n + 1);
    cut_pair_case(cases[n], data);
  end

  // no word of the ended packets was written anywhere
  check_block(ADDR_LFSR, num_mod, "LFSR lanes after the cut packets");
  expect_status(PORT_IDLE, 1'b0, "at the end of the cut_pair run");
endtask
