// Pipit-SSM reference model
package ssm_model_pkg;

  // calendar and stream sizes
  localparam int SLOTS        = 512;
  localparam int ENTRIES      = 4;
  localparam int LAPS         = 64;
  localparam int STREAMS      = 1024;
  localparam int MAX_DISP     = 31;
  localparam int MAX_GAP      = 32000;
  localparam int LATE_DIST    = 3;
  localparam int MAX_LANES    = 6;

  // how far past a visit's found slot the clamp can reach: the scan reads
  // only while fewer than 27 slots past the oldest waiting visit, moves on at
  // most two more slots before that visit's gap add, and the clamp adds 3
  // (release 1.1; release 1.0's scan had no such bound, and this was 100)
  localparam int SCAN_LEAD    = 32;

  localparam logic [31:0] LFSR_TAPS = 32'h8020_0003;
  localparam logic [31:0] ID_BASE   = 32'h5353_0000;

  // modifier types and L4 kinds
  localparam int MOD_OFF  = 0;
  localparam int MOD_INC  = 1;
  localparam int MOD_LFSR = 2;
  localparam int MOD_LIST = 3;
  localparam int L4_UDP   = 1;
  localparam int L4_TCP   = 2;

  typedef struct {
    bit          enable;
    int unsigned gap;
    int unsigned fraction_gap;
    int unsigned burst;
    int unsigned template_id;
    int unsigned dscset;
    int unsigned list_base;
    int unsigned list_len;
    int unsigned start_slot;
    int unsigned frame_len;
  } stream_cfg_t;

  typedef struct {
    int unsigned list_index;
    int unsigned fraction;
    int unsigned seq;
  } stream_state_t;

  // configuration row fields
  function automatic stream_cfg_t decode_cfg(logic [127:0] row);
    stream_cfg_t c;
    c.enable       = row[0];
    c.gap          = row[15:1];
    c.fraction_gap = row[39:16];
    c.burst        = row[42:40] + 1;
    c.template_id  = row[50:43];
    c.dscset       = row[58:51];
    c.list_base    = row[66:59];
    c.list_len     = row[74:67] + 1;
    c.start_slot   = row[83:75];
    c.frame_len    = row[97:84];
    return c;
  endfunction

  function automatic logic [127:0] encode_cfg(stream_cfg_t c);
    logic [127:0] row;
    row         = '0;
    row[0]      = c.enable;
    row[15:1]   = 15'(c.gap);
    row[39:16]  = 24'(c.fraction_gap);
    row[42:40]  = 3'(c.burst - 1);
    row[50:43]  = 8'(c.template_id);
    row[58:51]  = 8'(c.dscset);
    row[66:59]  = 8'(c.list_base);
    row[74:67]  = 8'(c.list_len - 1);
    row[83:75]  = 9'(c.start_slot);
    row[97:84]  = 14'(c.frame_len);
    return row;
  endfunction

  // stream state row fields
  function automatic stream_state_t decode_state(logic [63:0] row);
    stream_state_t s;
    s.list_index = row[7:0];
    s.fraction   = row[31:8];
    s.seq        = row[63:32];
    return s;
  endfunction

  function automatic logic [63:0] encode_state(stream_state_t s);
    return {32'(s.seq), 24'(s.fraction), 8'(s.list_index)};
  endfunction

  // header words, word 0 in bits 511:496
  function automatic logic [15:0] get_word(logic [511:0] header, int w);
    return header[511 - 16 * w -: 16];
  endfunction

  function automatic logic [511:0] put_word(logic [511:0] header, int w, logic [15:0] value);
    logic [511:0] result;
    result = header;
    result[511 - 16 * w -: 16] = value;
    return result;
  endfunction

  // LFSR step, Galois form shifting right
  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    logic [31:0] next;
    next = state >> 1;
    if (state[0]) begin
      next = next ^ LFSR_TAPS;
    end
    return next;
  endfunction

  function automatic logic [31:0] lfsr_advance(logic [31:0] state, int unsigned steps);
    logic [31:0] result;
    result = state;
    for (int unsigned n = 0; n < steps; n++) begin
      result = lfsr_step(result);
    end
    return result;
  endfunction

  // CRC-32 of IEEE 802.3 over bytes 0 to 63, reflected, as zlib computes it
  function automatic logic [31:0] crc32_header(logic [511:0] header);
    logic [31:0] crc;
    logic [7:0]  data;
    crc = 32'hFFFF_FFFF;
    for (int b = 0; b < 64; b++) begin
      data = header[511 - 8 * b -: 8];
      for (int k = 0; k < 8; k++) begin
        if (crc[0] ^ data[k]) begin
          crc = (crc >> 1) ^ 32'hEDB8_8320;
        end else begin
          crc = crc >> 1;
        end
      end
    end
    return ~crc;
  endfunction

  // add carries above bit 15 back in until the value fits 16 bits
  function automatic logic [15:0] fold16(longint unsigned sum);
    longint unsigned value;
    value = sum;
    while (value > 64'hFFFF) begin
      value = (value & 64'hFFFF) + (value >> 16);
    end
    return 16'(value);
  endfunction

  // one modifier record's value
  function automatic logic [15:0] modifier_value(int kind, logic [31:0] param, logic [31:0] seq,
                                                 logic [31:0] lfsr, logic [127:0] list_row);
    logic [15:0] value;
    logic [31:0] product;
    value = '0;
    case (kind)
      MOD_INC: begin
        product = param[31:16] * seq[15:0];
        value   = param[15:0] + product[15:0];
      end
      MOD_LFSR: begin
        value = (param[31:16] & ~param[15:0]) | (lfsr[15:0] & param[15:0]);
      end
      MOD_LIST: begin
        value = list_row[127 - 16 * int'(param[2:0]) -: 16];
      end
      default: begin
        value = '0;
      end
    endcase
    return value;
  endfunction

  // the words a receiver zeroes before it checks the CRC
  function automatic logic [511:0] crc_view(logic [511:0] header, logic [255:0] dscset);
    logic [511:0] view;
    int io;
    int lo;
    int so;
    view = header;
    io = int'(dscset[238:234]);
    lo = int'(dscset[244:240]);
    so = int'(dscset[251:247]);
    if (dscset[239]) begin
      view = put_word(view, io + 5, 16'h0000);
    end
    if (dscset[246:245] == 2'd1 || dscset[246:245] == 2'd2) begin
      view = put_word(view, lo, 16'h0000);
    end
    view = put_word(view, so + 3, 16'h0000);
    view = put_word(view, so + 4, 16'h0000);
    return view;
  endfunction

  // header of one frame decision (Pipit-SSM interface, Header edits)
  function automatic logic [511:0] build_header(logic [511:0] template_data, logic [255:0] dscset,
                                                logic [127:0] list_row, logic [9:0] stream,
                                                logic [31:0] seq, logic [32*MAX_LANES-1:0] lfsr,
                                                int num_mod);
    logic [511:0]    header;
    logic [38:0]     record;
    logic [31:0]     crc;
    logic [15:0]     old_sum;
    logic [15:0]     result;
    logic [15:0]     inverse;
    longint unsigned sum;
    int io;
    int lo;
    int so;
    int kind;

    // template
    header = template_data;

    // modifiers, a later record wins
    for (int k = 0; k < num_mod; k++) begin
      record = dscset[39 * k +: 39];
      if (record[1:0] != 2'd0) begin
        header = put_word(header, int'(record[6:2]),
                          modifier_value(int'(record[1:0]), record[38:7], seq, lfsr[32 * k +: 32], list_row));
      end
    end

    // signature
    so = int'(dscset[251:247]);
    if (dscset[252]) begin
      header = put_word(header, so, {6'b0, stream});
      header = put_word(header, so + 1, seq[31:16]);
      header = put_word(header, so + 2, seq[15:0]);
    end

    // CRC-32 with the checksum and CRC words as zero
    if (dscset[252]) begin
      crc = crc32_header(crc_view(header, dscset));
      header = put_word(header, so + 3, crc[31:16]);
      header = put_word(header, so + 4, crc[15:0]);
    end

    // IPv4 header checksum
    io = int'(dscset[238:234]);
    if (dscset[239]) begin
      sum = 0;
      for (int w = io; w < io + 10; w++) begin
        if (w != io + 5) begin
          sum += get_word(header, w);
        end
      end
      header = put_word(header, io + 5, ~fold16(sum));
    end

    // L4 checksum, incremental from the template's
    lo = int'(dscset[244:240]);
    kind = int'(dscset[246:245]);
    if (kind == L4_UDP || kind == L4_TCP) begin
      old_sum = get_word(template_data, lo);
      if (kind == L4_UDP && old_sum == 16'h0000) begin
        result = 16'h0000;
      end else begin
        inverse = ~old_sum;
        sum = 64'(inverse);
        for (int w = io + 6; w < 32; w++) begin
          if (w != lo) begin
            inverse = ~get_word(template_data, w);
            sum += 64'(get_word(header, w)) + 64'(inverse);
          end
        end
        result = ~fold16(sum);
        if (kind == L4_UDP && result == 16'h0000) begin
          result = 16'hFFFF;
        end
      end
      header = put_word(header, lo, result);
    end

    return header;
  endfunction

  // one frame decision as the scheduler makes it
  typedef struct {
    int          stream;
    int unsigned seq;
    int unsigned list_index;
  } decision_t;

  // one visit with what it changed, so that an unemitted visit can be undone
  typedef struct {
    int          stream;
    int unsigned first_seq;
    int unsigned first_list_index;
    int unsigned burst;
    int unsigned emitted;
    int unsigned fraction_before;
    longint      slot;
  } visit_t;

  // Slot-level scheduler (Pipit-SSM interface, Scheduler). Visits follow the
  // scan in slot order and entry order. The scan position at an insert is not
  // known here: it can run on over empty slots while a visit waits in the due
  // queue. Placement is therefore exact only while every target lies at least
  // SCAN_LEAD slots past the slot where the stream was found, the scan never
  // gets further ahead of a waiting visit, and no insert overflows; otherwise
  // exact drops to 0.
  class ssm_sched_model;
    stream_cfg_t   cfg [STREAMS];
    stream_state_t state [STREAMS];

    bit          occupied [SLOTS][ENTRIES];
    int          entry_stream [SLOTS][ENTRIES];
    int          entry_lap [SLOTS][ENTRIES];
    longint      sched [STREAMS];
    int          disp [STREAMS];
    longint      seed_slot [STREAMS];
    int unsigned seed_fraction [STREAMS];
    bit          seeded [STREAMS];

    longint scan;
    longint visits;
    longint spills [4];
    longint overflows;
    bit     exact;

    visit_t pending [$];

    function new();
      for (int i = 0; i < STREAMS; i++) begin
        cfg[i].enable = 1'b0;
        state[i].seq = 0;
        state[i].list_index = 0;
        state[i].fraction = 0;
      end
      clear_wheel();
      clear_counts();
    endfunction

    function void clear_counts();
      visits = 0;
      for (int d = 0; d < 4; d++) begin
        spills[d] = 0;
      end
      overflows = 0;
    endfunction

    // calendar, displacements and queued visits, as a drain or a reset leaves them
    function void clear_wheel();
      for (int s = 0; s < SLOTS; s++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          occupied[s][e] = 1'b0;
          entry_stream[s][e] = 0;
          entry_lap[s][e] = 0;
        end
      end
      for (int i = 0; i < STREAMS; i++) begin
        sched[i] = 0;
        disp[i] = 0;
        seeded[i] = 1'b0;
      end
      scan = 0;
      exact = 1'b1;
      pending.delete();
    endfunction

    function int free_entry(longint slot_time);
      int slot;
      slot = int'(slot_time % SLOTS);
      for (int e = 0; e < ENTRIES; e++) begin
        if (!occupied[slot][e]) begin
          return e;
        end
      end
      return -1;
    endfunction

    function void place(int stream, longint slot_time, int entry);
      int slot;
      slot = int'(slot_time % SLOTS);
      occupied[slot][entry] = 1'b1;
      entry_stream[slot][entry] = stream;
      entry_lap[slot][entry] = int'((slot_time / SLOTS) % LAPS);
    endfunction

    // seeding: every enabled stream in stream order, from its start slot in lap 0
    function void seed();
      longint slot_time;
      int entry;
      clear_wheel();
      for (int i = 0; i < STREAMS; i++) begin
        if (cfg[i].enable) begin
          slot_time = cfg[i].start_slot;
          entry = free_entry(slot_time);
          while (entry < 0) begin
            slot_time++;
            entry = free_entry(slot_time);
          end
          place(i, slot_time, entry);
          sched[i] = slot_time;
          disp[i] = 0;
          seed_slot[i] = slot_time;
          seed_fraction[i] = state[i].fraction;
          seeded[i] = 1'b1;
        end
      end
    endfunction

    // reinsertion of a visited stream found at slot time found
    function void insert(int stream, longint found, int unsigned carry);
      longint target;
      longint search;
      longint placed;
      int entry;
      int depth;
      bit retried;

      target = sched[stream] + cfg[stream].gap + carry;
      search = target;

      // late insert; the exact scan position is not known to the model
      if (target < found + SCAN_LEAD) begin
        exact = 1'b0;
        if (target < found + LATE_DIST + 4) begin
          search = found + LATE_DIST + 4;
        end
      end

      // spill over four slots, then retries four slots on
      // A visit counts one overflow however long it waits, and a placement
      // from the retry queue counts no spill (Pipit-SSM interface, Reinsertion).
      depth = -1;
      retried = 1'b0;
      while (depth < 0) begin
        for (int d = 0; d < 4 && depth < 0; d++) begin
          entry = free_entry(search + d);
          if (entry >= 0) begin
            depth = d;
          end
        end
        if (depth < 0) begin
          if (!retried) begin
            overflows++;
          end
          retried = 1'b1;
          exact = 1'b0;
          search += 4;
        end
      end
      if (depth > 0 && !retried) begin
        spills[depth]++;
      end
      placed = search + depth;
      place(stream, placed, free_entry(placed));
      disp[stream] = (placed - target > MAX_DISP) ? MAX_DISP : int'(placed - target);
      sched[stream] = target;
      if (placed - target > MAX_DISP) begin
        sched[stream] = placed - MAX_DISP;
      end
    endfunction

    // a visit: decisions queued, state stepped, stream reinserted
    function void visit(int stream, longint found);
      visit_t v;
      int unsigned sum;
      int unsigned carry;
      v.stream           = stream;
      v.first_seq        = state[stream].seq;
      v.first_list_index = state[stream].list_index;
      v.burst            = cfg[stream].burst;
      v.emitted          = 0;
      v.fraction_before  = state[stream].fraction;
      v.slot             = found;
      pending.push_back(v);
      visits++;

      state[stream].seq = state[stream].seq + cfg[stream].burst;
      state[stream].list_index = (state[stream].list_index + cfg[stream].burst) % cfg[stream].list_len;
      sum = state[stream].fraction + cfg[stream].fraction_gap;
      carry = sum >> 24;
      state[stream].fraction = sum & 32'h00FF_FFFF;
      insert(stream, found, carry);
    endfunction

    // read the slot at scan; due entries leave together, then visit in entry order
    function void scan_slot();
      int slot;
      int lap;
      int due [$];
      slot = int'(scan % SLOTS);
      lap = int'((scan / SLOTS) % LAPS);
      for (int e = 0; e < ENTRIES; e++) begin
        if (occupied[slot][e] && entry_lap[slot][e] == lap) begin
          due.push_back(entry_stream[slot][e]);
          occupied[slot][e] = 1'b0;
        end
      end
      foreach (due[k]) begin
        visit(due[k], scan);
      end
      scan++;
    endfunction

    // next decision in order, scanning no slot past scan_limit; 0 when none
    function bit next_decision(longint scan_limit, output decision_t d);
      while (pending.size() == 0 && scan <= scan_limit) begin
        scan_slot();
      end
      if (pending.size() == 0) begin
        return 1'b0;
      end
      d.stream     = pending[0].stream;
      d.seq        = pending[0].first_seq + pending[0].emitted;
      d.list_index = (pending[0].first_list_index + pending[0].emitted) % cfg[d.stream].list_len;
      pending[0].emitted++;
      if (pending[0].emitted == pending[0].burst) begin
        void'(pending.pop_front());
      end
      return 1'b1;
    endfunction

    // scan up to and including slot time last; 0 when a visit is then waiting
    function bit scan_through(longint last);
      while (scan <= last) begin
        scan_slot();
      end
      return pending.size() == 0;
    endfunction

    // a drain ends the run: visits not begun are undone; 0 if one is half emitted
    function bit drain();
      bit whole;
      whole = 1'b1;
      while (pending.size() > 0) begin
        visit_t v;
        v = pending.pop_back();
        if (v.emitted != 0) begin
          whole = 1'b0;
        end else begin
          state[v.stream].seq = v.first_seq;
          state[v.stream].list_index = v.first_list_index;
          state[v.stream].fraction = v.fraction_before;
          visits--;
        end
      end
      clear_wheel();
      return whole;
    endfunction

    // visits of a stream whose scheduled slot time is at most last, at its configured rate
    function longint rate_visits(int stream, longint last);
      longint slot_time;
      longint count;
      int unsigned fraction;
      int unsigned sum;
      slot_time = seed_slot[stream];
      fraction = seed_fraction[stream];
      count = 0;
      while (slot_time <= last) begin
        count++;
        sum = fraction + cfg[stream].fraction_gap;
        fraction = sum & 32'h00FF_FFFF;
        slot_time += cfg[stream].gap + (sum >> 24);
      end
      return count;
    endfunction
  endclass

endpackage
