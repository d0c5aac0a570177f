// Pipit-SSM testbench shared state
package pipit_ssm_bench_pkg;
  import ssm_model_pkg::*;

  // address map
  localparam logic [15:0] ADDR_ID       = 16'h0000;
  localparam logic [15:0] ADDR_STATUS   = 16'h0001;
  localparam logic [15:0] ADDR_TIME     = 16'h0002;
  localparam logic [15:0] ADDR_SCRATCH  = 16'h0003;
  localparam logic [15:0] ADDR_LFSR     = 16'h0010;
  localparam logic [15:0] ADDR_COUNTERS = 16'h0020;
  localparam logic [15:0] ADDR_CFG      = 16'h1000;
  localparam logic [15:0] ADDR_TEMPLATE = 16'h2000;
  localparam logic [15:0] ADDR_DSC      = 16'h3000;
  localparam logic [15:0] ADDR_LIST     = 16'h3800;
  localparam logic [15:0] ADDR_STATE    = 16'h4000;

  // counters
  localparam int CNT_FRAMES      = 0;
  localparam int CNT_VISITS      = 1;
  localparam int CNT_SPILL1      = 2;
  localparam int CNT_SPILL2      = 3;
  localparam int CNT_SPILL3      = 4;
  localparam int CNT_OVERFLOWS   = 5;
  localparam int CNT_LATE        = 6;
  localparam int CNT_LOST_TICKS  = 7;
  localparam int CNT_READY_STALL = 8;
  localparam int CNT_RING_ERRORS = 9;
  localparam int CNT_IGN_STARTS  = 10;
  localparam int NUM_COUNTERS    = 11;

  // port states as STATUS shows them
  localparam int PORT_IDLE     = 0;
  localparam int PORT_SEEDING  = 1;
  localparam int PORT_RUNNING  = 2;
  localparam int PORT_DRAINING = 3;

  // memories behind the ring
  localparam int MEM_NONE     = 0;
  localparam int MEM_CFG      = 1;
  localparam int MEM_TEMPLATE = 2;
  localparam int MEM_DSC      = 3;
  localparam int MEM_LIST     = 4;
  localparam int MEM_STATE    = 5;

  // ring filler words; a slot that the node does not fill comes back unchanged
  localparam logic [31:0] WAIT_FILL   = 32'hA5A5_0000;
  localparam logic [31:0] SLOT_FILL   = 32'h5A5A_0000;
  localparam logic [31:0] STATUS_FILL = 32'hC3C3_C3C3;

  // run state
  bit  trace;
  int  errors;
  int  max_errors;
  bit  checking;
  int  num_mod;
  longint cycle;

  // memory images as the bench wrote them
  logic [127:0] cfg_rows [STREAMS];
  logic [63:0]  state_rows [STREAMS];
  logic [127:0] template_rows [1024];
  logic [127:0] dsc_rows [512];
  logic [127:0] list_rows [256];
  logic [31:0]  staged [6][4];
  logic [31:0]  scratch;

  // port state as the bench expects it
  int  port_state;

  // what a header is checked against
  logic [31:0]    lfsr [MAX_LANES];
  ssm_sched_model model;
  bit             order_exact;
  longint         model_scan_limit;

  // per stream expectations and observations
  bit          stream_live [STREAMS];
  int unsigned next_seq [STREAMS];
  int unsigned base_seq [STREAMS];
  int unsigned base_index [STREAMS];
  int unsigned base_fraction [STREAMS];
  bit          visits_armed [STREAMS];
  longint      visits_seen [STREAMS];
  longint      last_visit_cycle [STREAMS];
  longint      longest_interval [STREAMS];

  // totals since the counters were last cleared
  longint frames_total;
  longint stall_total;
  longint visits_total;
  longint ring_errors_expected;

  // header bus stimulus
  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;
  int ready_mode;
  int ready_percent;
  bit core_quiet;
  bit core_reset_window;

  // throughput window
  bit     window_open;
  longint window_frames;
  longint window_cycles;

  // header observations for directed cases
  bit           capture_headers;
  logic [511:0] captured_data [$];
  logic [63:0]  captured_desc [$];

  // reads returned by the ring, and headers the node took
  typedef struct {
    logic [31:0] words [$];
    logic [31:0] status;
  } read_result_t;

  typedef struct {
    logic [31:0] header;
    logic [31:0] data [$];
  } taken_packet_t;

  typedef logic [31:0] packet_t [$];

  read_result_t  read_results [$];
  packet_t       ring_requests [$];
  longint        ring_submitted;
  longint        ring_sent;
  taken_packet_t taken_log [$];
  bit            log_taken;
  bit            ring_reset_window;
  int            ring_drops;
  realtime       ring_drop_time;
  realtime       ring_release_time;

  // bench random numbers, xorshift
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0t ps, cycle %0d: %s", $time, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0t ps] %s", $time, message);
  endfunction

  // bench state for a fresh run
  function automatic void clear_all();
    errors = 0;
    max_errors = 20;
    checking = 1'b0;
    num_mod = 4;
    cycle = 0;
    for (int i = 0; i < STREAMS; i++) begin
      cfg_rows[i] = '0;
      state_rows[i] = '0;
    end
    for (int r = 0; r < 1024; r++) begin
      template_rows[r] = '0;
    end
    for (int r = 0; r < 512; r++) begin
      dsc_rows[r] = '0;
    end
    for (int r = 0; r < 256; r++) begin
      list_rows[r] = '0;
    end
    for (int m = 0; m < 6; m++) begin
      for (int w = 0; w < 4; w++) begin
        staged[m][w] = '0;
      end
    end
    scratch = '0;
    port_state = PORT_IDLE;
    for (int k = 0; k < MAX_LANES; k++) begin
      lfsr[k] = '0;
    end
    order_exact = 1'b0;
    model_scan_limit = 0;
    clear_streams();
    clear_totals();
    ring_errors_expected = 0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    core_quiet = 1'b0;
    core_reset_window = 1'b0;
    random_state = 32'h1234_5678;
    window_open = 1'b0;
    window_frames = 0;
    window_cycles = 0;
    capture_headers = 1'b0;
    captured_data.delete();
    captured_desc.delete();
    read_results.delete();
    ring_requests.delete();
    ring_submitted = 0;
    ring_sent = 0;
    taken_log.delete();
    log_taken = 1'b0;
    ring_reset_window = 1'b0;
    ring_drops = 0;
    ring_drop_time = 0;
    ring_release_time = 0;
  endfunction

  function automatic void clear_streams();
    for (int i = 0; i < STREAMS; i++) begin
      stream_live[i] = 1'b0;
      next_seq[i] = 0;
      base_seq[i] = 0;
      base_index[i] = 0;
      base_fraction[i] = 0;
      visits_armed[i] = 1'b0;
      visits_seen[i] = 0;
      last_visit_cycle[i] = -1;
      longest_interval[i] = 0;
    end
  endfunction

  function automatic void clear_totals();
    frames_total = 0;
    stall_total = 0;
    visits_total = 0;
  endfunction

  // which memory an address names, and its row and word
  function automatic int memory_of(logic [15:0] addr, output int row, output int word);
    row = 0;
    word = 0;
    if (addr >= ADDR_CFG && addr < ADDR_TEMPLATE) begin
      row = (addr - ADDR_CFG) / 4;
      word = (addr - ADDR_CFG) % 4;
      return MEM_CFG;
    end
    if (addr >= ADDR_TEMPLATE && addr < ADDR_DSC) begin
      row = (addr - ADDR_TEMPLATE) / 4;
      word = (addr - ADDR_TEMPLATE) % 4;
      return MEM_TEMPLATE;
    end
    if (addr >= ADDR_DSC && addr < ADDR_LIST) begin
      row = (addr - ADDR_DSC) / 4;
      word = (addr - ADDR_DSC) % 4;
      return MEM_DSC;
    end
    if (addr >= ADDR_LIST && addr < ADDR_LIST + 16'h0400) begin
      row = (addr - ADDR_LIST) / 4;
      word = (addr - ADDR_LIST) % 4;
      return MEM_LIST;
    end
    if (addr >= ADDR_STATE && addr < ADDR_STATE + 16'h0800) begin
      row = (addr - ADDR_STATE) / 2;
      word = (addr - ADDR_STATE) % 2;
      return MEM_STATE;
    end
    return MEM_NONE;
  endfunction

  function automatic bit is_counter(logic [15:0] addr);
    return addr >= ADDR_COUNTERS && addr < ADDR_COUNTERS + 2 * NUM_COUNTERS;
  endfunction

  function automatic bit is_lfsr(logic [15:0] addr);
    return addr >= ADDR_LFSR && addr < ADDR_LFSR + num_mod;
  endfunction

  // the value a taken write leaves behind (Pipit-SSM interface, Memories and Address map)
  function automatic void mirror_write(logic [15:0] addr, logic [31:0] data);
    int mem;
    int row;
    int word;
    logic [127:0] full_row;
    mem = memory_of(addr, row, word);
    if (mem != MEM_NONE) begin
      staged[mem][word] = data;
      if (mem == MEM_STATE && word == 1) begin
        if (port_state != PORT_IDLE) begin
          ring_errors_expected++;
        end else begin
          state_rows[row] = {staged[mem][1], staged[mem][0]};
        end
      end else if (mem != MEM_STATE && word == 3) begin
        full_row = {staged[mem][3], staged[mem][2], staged[mem][1], staged[mem][0]};
        case (mem)
          MEM_CFG: begin
            if (full_row[15:1] == 0 || full_row[15:1] > MAX_GAP) begin
              ring_errors_expected++;
            end else begin
              cfg_rows[row] = full_row;
            end
          end
          MEM_TEMPLATE: template_rows[row] = full_row;
          MEM_DSC: begin
            if (row < 512) begin
              dsc_rows[row] = full_row;
            end
          end
          default: list_rows[row] = full_row;
        endcase
      end
    end else if (addr == ADDR_SCRATCH) begin
      scratch = data;
    end else if (is_lfsr(addr)) begin
      lfsr[addr - ADDR_LFSR] = data;
    end else if (is_counter(addr)) begin
      case ((addr - ADDR_COUNTERS) / 2)
        CNT_FRAMES:      frames_total = 0;
        CNT_VISITS:      visits_total = 0;
        CNT_READY_STALL: stall_total = 0;
        CNT_RING_ERRORS: ring_errors_expected = 0;
        default: ;
      endcase
    end else begin
      ring_errors_expected++;
    end
  endfunction

  // template t as a header, descriptor set d as 256 bits
  function automatic logic [511:0] template_of(int t);
    return {template_rows[4 * t], template_rows[4 * t + 1], template_rows[4 * t + 2], template_rows[4 * t + 3]};
  endfunction

  function automatic logic [255:0] dscset_of(int d);
    return {dsc_rows[2 * d + 1], dsc_rows[2 * d]};
  endfunction

  function automatic logic [32*MAX_LANES-1:0] lanes_packed();
    logic [32*MAX_LANES-1:0] packed_lanes;
    for (int k = 0; k < MAX_LANES; k++) begin
      packed_lanes[32 * k +: 32] = lfsr[k];
    end
    return packed_lanes;
  endfunction

  // expected state of a stream that starts a run
  function automatic void arm_stream(int stream);
    stream_state_t s;
    s = decode_state(state_rows[stream]);
    stream_live[stream] = 1'b1;
    visits_armed[stream] = 1'b1;
    next_seq[stream] = s.seq;
    base_seq[stream] = s.seq;
    base_index[stream] = s.list_index;
    base_fraction[stream] = s.fraction;
    visits_seen[stream] = 0;
    last_visit_cycle[stream] = -1;
    longest_interval[stream] = 0;
    model.cfg[stream] = decode_cfg(cfg_rows[stream]);
    model.state[stream] = s;
  endfunction

  // list index of frame seq, from the stream's state when it was armed
  function automatic int unsigned list_index_of(int stream, int unsigned seq);
    stream_cfg_t c;
    c = decode_cfg(cfg_rows[stream]);
    return (base_index[stream] + ((seq - base_seq[stream]) % c.list_len)) % c.list_len;
  endfunction

  // one header taken by the frame assembler
  function automatic void check_header(logic [511:0] data, logic [63:0] desc);
    int           stream;
    int unsigned  seq;
    int unsigned  list_index;
    int unsigned  frame;
    stream_cfg_t  c;
    decision_t    d;
    logic [511:0] expected;
    logic [255:0] dscset;
    logic [31:0]  crc;

    stream = int'(desc[63:54]);
    seq = desc[39:8];
    c = decode_cfg(cfg_rows[stream]);
    if (trace) begin
      note($sformatf("header: cycle %0d stream %0d seq %08h", cycle, stream, seq));
    end

    if (capture_headers) begin
      captured_data.push_back(data);
      captured_desc.push_back(desc);
    end

    // stream and sequence
    if (!stream_live[stream]) begin
      fail($sformatf("header of stream %0d (seq %08h), which is not running", stream, seq));
      return;
    end
    if (order_exact) begin
      if (!model.next_decision(model_scan_limit, d)) begin
        fail($sformatf("header of stream %0d seq %08h where the model has no decision (model scan %0d)",
                       stream, seq, model.scan));
      end else if (d.stream != stream || d.seq != seq) begin
        fail($sformatf("header of stream %0d seq %08h where the model decides stream %0d seq %08h (slot order)",
                       stream, seq, d.stream, d.seq));
      end else if (d.list_index != list_index_of(stream, seq)) begin
        fail($sformatf("stream %0d seq %08h: the model's list index %0d differs from the bench's %0d", stream, seq,
                       d.list_index, list_index_of(stream, seq)));
      end
    end
    if (seq != next_seq[stream]) begin
      fail($sformatf("stream %0d sent seq %08h, expected %08h (lost or repeated frames)",
                     stream, seq, next_seq[stream]));
    end
    next_seq[stream] = seq + 1;
    list_index = list_index_of(stream, seq);

    // descriptor fields
    if (desc[53:40] != 14'(c.frame_len) || desc[7:0] != 8'(c.template_id)) begin
      fail($sformatf("stream %0d seq %08h descriptor %016h: frame length or template differs from the configuration",
                     stream, seq, desc));
    end

    // header content
    dscset = dscset_of(int'(c.dscset));
    expected = build_header(template_of(int'(c.template_id)), dscset,
                            list_rows[(c.list_base + list_index) % 256], 10'(stream), seq,
                            lanes_packed(), num_mod);
    if (data !== expected) begin
      fail($sformatf("stream %0d seq %08h header differs\n  got      %h\n  expected %h\n  differing bits %h",
                     stream, seq, data, expected, data ^ expected));
    end

    // CRC as a receiver computes it
    if (dscset[252]) begin
      crc = crc32_header(crc_view(data, dscset));
      if ({get_word(data, int'(dscset[251:247]) + 3), get_word(data, int'(dscset[251:247]) + 4)} != crc) begin
        fail($sformatf("stream %0d seq %08h: the CRC words do not match a receiver's CRC-32 %08h",
                       stream, seq, crc));
      end
    end

    // every lane steps once a decision
    for (int k = 0; k < MAX_LANES; k++) begin
      lfsr[k] = lfsr_step(lfsr[k]);
    end

    // visits
    frame = (seq - base_seq[stream]) % c.burst;
    if (frame == 0) begin
      visits_seen[stream]++;
      visits_total++;
      if (last_visit_cycle[stream] >= 0 && cycle - last_visit_cycle[stream] > longest_interval[stream]) begin
        longest_interval[stream] = cycle - last_visit_cycle[stream];
      end
      last_visit_cycle[stream] = cycle;
    end
    frames_total++;
    if (window_open) begin
      window_frames++;
    end
  endfunction

  // words of the last ring read, and the counters as last read
  logic [31:0] read_words [$];
  logic [31:0] read_status;
  longint      counter_values [NUM_COUNTERS];

  // Bench operations without timing. Class methods are compiled once, not
  // copied into every caller, which keeps the bench quick to build.
  class ssm_bench_ops;

    // ring packets
    static function logic [31:0] packet_header(bit read, int count, int wait_words, logic [15:0] addr, int hop,
                                               bit done);
      logic [31:0] header;
      header[31:28] = 4'(hop);
      header[27] = done;
      header[26] = read;
      header[25:20] = 6'(count - 1);
      header[19:16] = 4'(wait_words);
      header[15:0] = addr;
      return header;
    endfunction

    // a write packet; a packet that this node takes updates the bench's image
    static function packet_t write_packet(logic [15:0] addr, packet_t data, int hop, bit done);
      packet_t words;
      words.push_back(packet_header(1'b0, data.size(), 0, addr, hop, done));
      foreach (data[j]) begin
        words.push_back(data[j]);
        if (hop == 0 && !done) begin
          mirror_write(addr + 16'(j), data[j]);
        end
      end
      return words;
    endfunction

    static function packet_t read_packet(logic [15:0] addr, int count, int wait_words, int hop, bit done);
      packet_t words;
      words.push_back(packet_header(1'b1, count, wait_words, addr, hop, done));
      for (int j = 0; j < wait_words; j++) begin
        words.push_back(WAIT_FILL | 32'(j));
      end
      for (int j = 0; j < count; j++) begin
        words.push_back(SLOT_FILL | 32'(j));
      end
      words.push_back(STATUS_FILL);
      return words;
    endfunction

    // the returned read, once the monitor has it
    static function void take_read(logic [15:0] addr, int count, int wait_words);
      read_result_t result;
      read_words.delete();
      read_status = '0;
      if (read_results.size() == 0) begin
        fail($sformatf("read of %0d words at %04h did not come back", count, addr));
        return;
      end
      result = read_results.pop_front();
      read_words = result.words;
      read_status = result.status;
      if (read_words.size() != count) begin
        fail($sformatf("read of %0d words at %04h returned %0d slots", count, addr, read_words.size()));
      end
      if (wait_words >= 8 && read_status != 32'd1) begin
        fail($sformatf("read of %0d words at %04h with %0d wait words has status %0d", count, addr, wait_words,
                       read_status));
      end
    endfunction

    static function logic [31:0] first_word();
      return read_words.size() > 0 ? read_words[0] : 32'hDEAD_DEAD;
    endfunction

    static function void expect_word(logic [15:0] addr, logic [31:0] expected, string what);
      if (first_word() !== expected) begin
        fail($sformatf("%s: read %08h at %04h, expected %08h", what, first_word(), addr, expected));
      end
    endfunction

    static function void expect_words(packet_t expected, string what);
      if (read_words.size() != expected.size()) begin
        fail($sformatf("%s: %0d words came back, expected %0d", what, read_words.size(), expected.size()));
        return;
      end
      foreach (expected[j]) begin
        if (read_words[j] !== expected[j]) begin
          fail($sformatf("%s: word %0d reads %08h, expected %08h", what, j, read_words[j], expected[j]));
          return;
        end
      end
    endfunction

    // rows as ring words, word w holding bits 32w + 31 to 32w
    static function void push_row(ref packet_t words, input logic [127:0] row, input int count);
      for (int w = 0; w < count; w++) begin
        words.push_back(row[32 * w +: 32]);
      end
    endfunction

    static function packet_t template_words(logic [511:0] data);
      packet_t words;
      for (int r = 0; r < 4; r++) begin
        push_row(words, data[511 - 128 * r -: 128], 4);
      end
      return words;
    endfunction

    static function packet_t dscset_words(logic [255:0] bits);
      packet_t words;
      push_row(words, bits[127:0], 4);
      push_row(words, bits[255:128], 4);
      return words;
    endfunction

    static function packet_t random_words(int count);
      packet_t words;
      for (int j = 0; j < count; j++) begin
        words.push_back(random_word());
      end
      return words;
    endfunction

    // what the bench expects to read back from an address
    static function logic [31:0] mirror_read(logic [15:0] addr);
      int mem;
      int row;
      int word;
      mem = memory_of(addr, row, word);
      case (mem)
        MEM_CFG:      return cfg_rows[row][32 * word +: 32];
        MEM_TEMPLATE: return template_rows[row][32 * word +: 32];
        MEM_DSC:      return dsc_rows[row][32 * word +: 32];
        MEM_LIST:     return list_rows[row][32 * word +: 32];
        MEM_STATE:    return state_rows[row][32 * word +: 32];
        default: ;
      endcase
      if (addr == ADDR_SCRATCH) begin
        return scratch;
      end
      if (is_lfsr(addr)) begin
        return lfsr[addr - ADDR_LFSR];
      end
      return 32'h0;
    endfunction

    static function packet_t mirror_block(logic [15:0] addr, int count);
      packet_t words;
      for (int j = 0; j < count; j++) begin
        words.push_back(mirror_read(addr + 16'(j)));
      end
      return words;
    endfunction

    // stream configuration and state rows
    static function logic [127:0] stream_row(int gap, int fraction_gap, int burst, int template_id, int dscset,
                                             int list_base, int list_len, int start_slot);
      stream_cfg_t c;
      c.enable = 1'b1;
      c.gap = gap;
      c.fraction_gap = fraction_gap;
      c.burst = burst;
      c.template_id = template_id;
      c.dscset = dscset;
      c.list_base = list_base;
      c.list_len = list_len;
      c.start_slot = start_slot;
      c.frame_len = 64 + random_below(9000);
      return encode_cfg(c);
    endfunction

    static function logic [63:0] random_state_row(int list_len);
      stream_state_t s;
      s.seq = random_word();
      s.list_index = random_below(list_len);
      s.fraction = random_word() & 32'h00FF_FFFF;
      return encode_state(s);
    endfunction

    static function logic [511:0] random_template();
      logic [511:0] data;
      for (int w = 0; w < 16; w++) begin
        data[32 * w +: 32] = random_word();
      end
      return data;
    endfunction

    // a descriptor set with random records and the written fields apart
    static function logic [255:0] random_dscset();
      logic [255:0] bits;
      int so;
      int io;
      int lo;
      bit sig;
      bit ipv4;
      bit l4;
      int kind;
      bit apart;
      bits = '0;
      for (int k = 0; k < MAX_LANES; k++) begin
        bits[39 * k +: 2] = 2'(random_below(4));
        bits[39 * k + 2 +: 5] = 5'(random_below(32));
        bits[39 * k + 7 +: 32] = random_word();
      end
      sig = random_below(4) != 0;
      ipv4 = random_below(2) != 0;
      kind = random_below(4);
      l4 = kind == L4_UDP || kind == L4_TCP;
      apart = 1'b0;
      while (!apart) begin
        so = random_below(28);
        io = random_below(23);
        lo = random_below(32);
        apart = 1'b1;
        if (sig && ipv4 && io + 5 >= so && io + 5 <= so + 4) begin
          apart = 1'b0;
        end
        if (sig && l4 && lo >= so && lo <= so + 4) begin
          apart = 1'b0;
        end
        if (ipv4 && l4 && lo == io + 5) begin
          apart = 1'b0;
        end
      end
      bits[238:234] = 5'(io);
      bits[239] = ipv4;
      bits[244:240] = 5'(lo);
      bits[246:245] = 2'(kind);
      bits[251:247] = 5'(so);
      bits[252] = sig;
      return bits;
    endfunction

    // counters from a read of all of them, 48 bits each
    static function void counters_from_read();
      for (int c = 0; c < NUM_COUNTERS; c++) begin
        if (read_words.size() == 2 * NUM_COUNTERS) begin
          counter_values[c] = {16'h0, read_words[2 * c + 1][15:0], read_words[2 * c]};
          if (read_words[2 * c + 1][31:16] != 16'h0) begin
            fail($sformatf("counter %0d high word %08h has bits above 15 set", c, read_words[2 * c + 1]));
          end
        end else begin
          counter_values[c] = -1;
        end
      end
    endfunction

    static function void expect_counter(int c, longint expected, string what);
      if (counter_values[c] != expected) begin
        fail($sformatf("counter %0d (%s) reads %0d, expected %0d", c, what, counter_values[c], expected));
      end
    endfunction

    // counters that the model fixes exactly, with nothing in flight
    static function void expect_model_counters();
      expect_counter(CNT_VISITS, model.visits, "visits");
      expect_counter(CNT_SPILL1, model.spills[1], "spills of depth 1");
      expect_counter(CNT_SPILL2, model.spills[2], "spills of depth 2");
      expect_counter(CNT_SPILL3, model.spills[3], "spills of depth 3");
      expect_counter(CNT_OVERFLOWS, model.overflows, "overflows");
      expect_counter(CNT_LATE, 0, "late inserts");
      expect_counter(CNT_FRAMES, frames_total, "frames");
      expect_counter(CNT_READY_STALL, stall_total, "ready stalls");
    endfunction

    // counters the bench counts itself
    static function void expect_bench_counters();
      expect_counter(CNT_FRAMES, frames_total, "frames");
      expect_counter(CNT_VISITS, visits_total, "visits");
      expect_counter(CNT_READY_STALL, stall_total, "ready stalls");
    endfunction

    // now and the lost ticks together account for every tick while running
    static function void expect_ticks(longint ticks, int now);
      if (((counter_values[CNT_LOST_TICKS] + now) & 64'h7FFF) != (ticks & 64'h7FFF)) begin
        fail($sformatf("now %0d plus %0d lost ticks does not make the %0d ticks given (mod 2^15)",
                       now, counter_values[CNT_LOST_TICKS], ticks));
      end
    endfunction

    // TIME fields
    static function int time_now();
      if (first_word()[31] != 1'b0 || first_word()[15] != 1'b0) begin
        fail($sformatf("TIME %08h has bit 15 or 31 set", first_word()));
      end
      return int'(first_word()[14:0]);
    endfunction

    static function int time_scan();
      return int'(first_word()[30:16]);
    endfunction

    // arm every enabled stream and seed the model as a start does
    static function void arm_enabled();
      stream_cfg_t c;
      for (int i = 0; i < STREAMS; i++) begin
        c = decode_cfg(cfg_rows[i]);
        model.cfg[i] = c;
        if (c.enable) begin
          arm_stream(i);
        end
      end
      model.seed();
      model_scan_limit = 64'h7FFF_FFFF_FFFF;
    endfunction

    // every stream ends a run on a visit boundary
    static function void check_whole_visits();
      stream_cfg_t c;
      for (int i = 0; i < STREAMS; i++) begin
        if (stream_live[i]) begin
          c = decode_cfg(cfg_rows[i]);
          if (((next_seq[i] - base_seq[i]) % c.burst) != 0) begin
            fail($sformatf("stream %0d stopped in the middle of a visit: %0d frames since seq %08h, burst %0d",
                           i, next_seq[i] - base_seq[i], base_seq[i], c.burst));
          end
        end
      end
    endfunction

    // after a drain: the visits taken before the stop all left, and nothing after them
    static function void close_run(bit have_time, int scan);
      longint scan_final;
      if (order_exact && have_time) begin
        scan_final = model.scan + ((longint'(scan) - model.scan) & 64'h7FFF);
        void'(model.scan_through(scan_final - 1));
        if (model.pending.size() != 0) begin
          fail($sformatf("%0d visits from slots read before the stop did not leave (next: stream %0d seq %08h)",
                         model.pending.size(), model.pending[0].stream, model.pending[0].first_seq));
        end
      end
      if (!model.drain()) begin
        fail("a visit was cut short by the stop: its frames did not all leave");
      end
      check_whole_visits();
      order_exact = 1'b0;
      for (int i = 0; i < STREAMS; i++) begin
        stream_live[i] = 1'b0;
      end
    endfunction

    // the last slot read once the scan has reached now, unwrapped with the ticks given
    static function longint settled_slot(longint ticks, int now);
      return ticks - ((ticks - longint'(now)) & 64'h7FFF);
    endfunction

    // each stream's visits within one of its configured rate up to last_slot
    static function void check_rates(longint last_slot);
      longint expected;
      for (int i = 0; i < STREAMS; i++) begin
        if (stream_live[i]) begin
          expected = model.rate_visits(i, last_slot);
          if (visits_seen[i] > expected || visits_seen[i] < expected - 1) begin
            fail($sformatf("stream %0d (gap %0d + %06h/2^24) made %0d visits by slot %0d, its rate gives %0d",
                           i, model.cfg[i].gap, model.cfg[i].fraction_gap, visits_seen[i], last_slot, expected));
          end
        end
      end
    endfunction

    // stream state rows read back against what left on the header bus
    static function void check_state_words(int first, int count);
      stream_state_t got;
      stream_cfg_t   c;
      int unsigned   fraction;
      if (read_words.size() != 2 * count) begin
        return;
      end
      for (int i = first; i < first + count; i++) begin
        got = decode_state({read_words[2 * (i - first) + 1], read_words[2 * (i - first)]});
        c = decode_cfg(cfg_rows[i]);
        if (c.enable && visits_armed[i]) begin
          fraction = (base_fraction[i] + 32'(visits_seen[i]) * c.fraction_gap) & 32'h00FF_FFFF;
          if (got.seq != next_seq[i] || got.list_index != list_index_of(i, next_seq[i]) || got.fraction != fraction) begin
            fail($sformatf("stream %0d state reads seq %08h index %0d fraction %06h; after what left: seq %08h index %0d fraction %06h",
                           i, got.seq, got.list_index, got.fraction, next_seq[i], list_index_of(i, next_seq[i]),
                           fraction));
          end
        end
        state_rows[i] = encode_state(got);
      end
    endfunction

    // bench state as reset leaves the block
    static function void after_reset();
      for (int k = 0; k < MAX_LANES; k++) begin
        lfsr[k] = '0;
      end
      for (int m = 0; m < 6; m++) begin
        for (int w = 0; w < 4; w++) begin
          staged[m][w] = '0;
        end
      end
      scratch = '0;
      port_state = PORT_IDLE;
      clear_totals();
      ring_errors_expected = 0;
      order_exact = 1'b0;
      model.clear_counts();
      void'(model.drain());
      for (int i = 0; i < STREAMS; i++) begin
        stream_live[i] = 1'b0;
      end
    endfunction
  endclass

endpackage
