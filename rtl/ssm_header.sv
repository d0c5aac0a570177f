// Header pipeline
module ssm_header #(
  parameter int NUM_MOD = 4
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  dec_valid,
  output logic                  dec_ready,
  input  logic [9:0]            dec_stream,
  input  logic [31:0]           dec_seq,
  input  logic [7:0]            dec_list_row,
  input  logic [7:0]            dec_template,
  input  logic [7:0]            dec_dscset,
  input  logic [13:0]           dec_frame_len,

  input  logic                  hmem_req,
  input  logic                  hmem_we,
  input  logic [1:0]            hmem_sel,
  input  logic [9:0]            hmem_addr,
  input  logic [127:0]          hmem_wdata,
  input  logic                  hmem_late,
  output logic                  hmem_ack,
  output logic                  hmem_rvalid,
  output logic                  hmem_rmiss,
  output logic [127:0]          hmem_rdata,

  input  logic                  lfsr_we,
  input  logic [2:0]            lfsr_lane,
  input  logic [31:0]           lfsr_wdata,
  output logic [NUM_MOD*32-1:0] lfsr_state,

  output logic                  ev_frame,
  output logic                  ev_ready_stall,

  output logic [511:0]          hdr_data,
  output logic [63:0]           hdr_desc,
  output logic                  hdr_valid,
  input  logic                  hdr_ready,

  output logic                  idle
);

  // Stages, by the edge that loads them after the decision is taken:
  // 0 decision and front addresses, 1 DSC and LST read, 2 their rows registered,
  // 3 modifier first stage and template addresses, 4 modifier values and selects,
  // 5 quarter copies and template rows, 6 modifier apply, 7 CRC partials,
  // 8 header with CRC words and first sums; the second sums feed the output stage.
  localparam int STAGES = 9;

  // stage control
  logic                  hold;
  logic                  hold_next;
  logic                  run;
  logic                  accept;
  logic [STAGES-1:0]     valid;
  logic [STAGES-1:0]     load;
  logic [63:0]           frame [STAGES];
  logic [18:0]           control [3:STAGES-1];

  // macro pins
  logic [3:0]            template_enable;
  logic [3:0]            template_write;
  logic [3:0][7:0]       template_address;
  logic [3:0][127:0]     template_rdata;
  logic [1:0]            descriptor_enable;
  logic [1:0]            descriptor_write;
  logic [1:0][7:0]       descriptor_address;
  logic [1:0][127:0]     descriptor_rdata;
  logic                  list_enable;
  logic                  list_write;
  logic [7:0]            list_address;
  logic [127:0]          list_rdata;
  logic [127:0]          write_data;

  // fetched rows
  logic [NUM_MOD*39-1:0] records;
  logic [18:0]           controls;
  logic [127:0]          list_row;
  logic [3:0][127:0]     template_row;
  logic                  load_template;

  // modifier values and word selects
  logic [NUM_MOD-1:0][15:0] lane_value;
  logic [NUM_MOD-1:0][31:0] lane_select;
  logic [2:0][31:0]         signature_select;
  logic [31:0]              l4_cover;
  logic [31:0]              l4_select;

  // quarter copies
  logic [3:0][NUM_MOD-1:0][15:0] copy_value;
  logic [3:0][NUM_MOD-1:0][7:0]  copy_select;
  logic [3:0][9:0]               copy_stream;
  logic [3:0][31:0]              copy_sequence;
  logic [3:0][2:0][7:0]          copy_signature;
  logic [3:0][7:0]               copy_l4_cover;
  logic [3:0][7:0]               copy_l4_select;

  // quarter results
  logic [3:0][127:0]     applied;
  logic [511:0]          applied_header;
  logic [3:0][18:0]      template_sum;
  logic [3:0][15:0]      template_l4;

  // signature and checksums
  logic [31:0]           crc;
  logic [511:0]          header_out;

  // Run the stages unless the output stage holds them
  assign run = ~hold;

  // Load a stage when the stage before it holds a frame
  assign load[0] = accept;
  for (genvar stage = 1; stage < STAGES; stage++) begin : gen_load
    assign load[stage] = run & valid[stage - 1];
  end

  // Move the valid flags
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else if (run) begin
      valid <= {valid[STAGES-2:0], accept};
    end
  end

  // Carry the frame descriptor
  always_ff @(posedge clk) begin
    if (load[0]) begin
      frame[0] <= {dec_stream, dec_frame_len, dec_seq, dec_template};
    end
    for (int stage = 1; stage < STAGES; stage++) begin
      if (load[stage]) begin
        frame[stage] <= frame[stage - 1];
      end
    end
  end

  // Carry the descriptor set controls
  // From the top: signature enable and offset, L4 kind and offset, IPv4 enable and offset.
  always_ff @(posedge clk) begin
    if (load[3]) begin
      control[3] <= controls;
    end
    for (int stage = 4; stage < STAGES; stage++) begin
      if (load[stage]) begin
        control[stage] <= control[stage - 1];
      end
    end
  end

  // Fetch the rows
  ssm_header_fetch #(.NUM_MOD(NUM_MOD)) u_fetch (
    .clk                (clk),
    .rst                (rst),
    .run                (run),
    .hold_next          (hold_next),
    .valid              (valid[4:0]),
    .template_number    (frame[2][7:0]),
    .dec_valid          (dec_valid),
    .dec_ready          (dec_ready),
    .dec_list_row       (dec_list_row),
    .dec_dscset         (dec_dscset),
    .accept             (accept),
    .hmem_req           (hmem_req),
    .hmem_we            (hmem_we),
    .hmem_sel           (hmem_sel),
    .hmem_addr          (hmem_addr),
    .hmem_wdata         (hmem_wdata),
    .hmem_late          (hmem_late),
    .hmem_ack           (hmem_ack),
    .hmem_rvalid        (hmem_rvalid),
    .hmem_rmiss         (hmem_rmiss),
    .hmem_rdata         (hmem_rdata),
    .template_enable    (template_enable),
    .template_write     (template_write),
    .template_address   (template_address),
    .descriptor_enable  (descriptor_enable),
    .descriptor_write   (descriptor_write),
    .descriptor_address (descriptor_address),
    .list_enable        (list_enable),
    .list_write         (list_write),
    .list_address       (list_address),
    .write_data         (write_data),
    .descriptor_rdata   (descriptor_rdata),
    .list_rdata         (list_rdata),
    .records            (records),
    .controls           (controls),
    .list_row           (list_row),
    .template_row       (template_row),
    .load_template      (load_template)
  );

  // Place the template memories
  ssm_ram_256x128 u_tpl0 (
    .clk   (clk),
    .ce    (template_enable[0]),
    .we    (template_write[0]),
    .addr  (template_address[0]),
    .wdata (write_data),
    .rdata (template_rdata[0])
  );

  ssm_ram_256x128 u_tpl1 (
    .clk   (clk),
    .ce    (template_enable[1]),
    .we    (template_write[1]),
    .addr  (template_address[1]),
    .wdata (write_data),
    .rdata (template_rdata[1])
  );

  ssm_ram_256x128 u_tpl2 (
    .clk   (clk),
    .ce    (template_enable[2]),
    .we    (template_write[2]),
    .addr  (template_address[2]),
    .wdata (write_data),
    .rdata (template_rdata[2])
  );

  ssm_ram_256x128 u_tpl3 (
    .clk   (clk),
    .ce    (template_enable[3]),
    .we    (template_write[3]),
    .addr  (template_address[3]),
    .wdata (write_data),
    .rdata (template_rdata[3])
  );

  // Place the descriptor memories
  ssm_ram_256x128 u_dsc0 (
    .clk   (clk),
    .ce    (descriptor_enable[0]),
    .we    (descriptor_write[0]),
    .addr  (descriptor_address[0]),
    .wdata (write_data),
    .rdata (descriptor_rdata[0])
  );

  ssm_ram_256x128 u_dsc1 (
    .clk   (clk),
    .ce    (descriptor_enable[1]),
    .we    (descriptor_write[1]),
    .addr  (descriptor_address[1]),
    .wdata (write_data),
    .rdata (descriptor_rdata[1])
  );

  // Place the list memory
  ssm_ram_256x128 u_lst (
    .clk   (clk),
    .ce    (list_enable),
    .we    (list_write),
    .addr  (list_address),
    .wdata (write_data),
    .rdata (list_rdata)
  );

  // Make the modifier values
  for (genvar lane = 0; lane < NUM_MOD; lane++) begin : gen_lane
    ssm_modifier_lane #(.LANE(lane)) u_lane (
      .clk          (clk),
      .rst          (rst),
      .accept       (accept),
      .load_read    (load[1]),
      .load_fetched (load[2]),
      .load_first   (load[3]),
      .load_second  (load[4]),
      .lfsr_we      (lfsr_we),
      .lfsr_lane    (lfsr_lane),
      .lfsr_wdata   (lfsr_wdata),
      .lfsr_state   (lfsr_state[32 * lane +: 32]),
      .record       (records[39 * lane +: 39]),
      .sequence_low (frame[2][23:8]),
      .list_row     (list_row),
      .value        (lane_value[lane]),
      .select       (lane_select[lane])
    );
  end

  // Select the signature and L4 words
  ssm_field_select u_fields (
    .clk              (clk),
    .load             (load[4]),
    .ipv4_offset      (control[3][4:0]),
    .l4_offset        (control[3][10:6]),
    .signature_offset (control[3][17:13]),
    .signature_enable (control[3][18]),
    .signature_select (signature_select),
    .l4_cover         (l4_cover),
    .l4_select        (l4_select)
  );

  // Copy values and selects once for each quarter
  // These copies are the only nets between the quarters of modifier apply.
  always_ff @(posedge clk) begin
    if (load[5]) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        for (int lane = 0; lane < NUM_MOD; lane++) begin
          copy_value[quarter][lane]  <= lane_value[lane];
          copy_select[quarter][lane] <= lane_select[lane][8 * quarter +: 8];
        end
        for (int field = 0; field < 3; field++) begin
          copy_signature[quarter][field] <= signature_select[field][8 * quarter +: 8];
        end
        copy_stream[quarter]    <= frame[4][63:54];
        copy_sequence[quarter]  <= frame[4][39:8];
        copy_l4_cover[quarter]  <= l4_cover[8 * quarter +: 8];
        copy_l4_select[quarter] <= l4_select[8 * quarter +: 8];
      end
    end
  end

  // Apply the modifiers, quarter by quarter
  ssm_apply_quarter #(.NUM_MOD(NUM_MOD)) u_ma0 (
    .clk              (clk),
    .load_template    (load_template),
    .load_header      (load[6]),
    .template_rdata   (template_rdata[0]),
    .template_row     (template_row[0]),
    .modifier_value   (copy_value[0]),
    .modifier_select  (copy_select[0]),
    .stream           (copy_stream[0]),
    .sequence_number  (copy_sequence[0]),
    .signature_select (copy_signature[0]),
    .l4_cover         (copy_l4_cover[0]),
    .l4_select        (copy_l4_select[0]),
    .header           (applied[0]),
    .template_sum     (template_sum[0]),
    .template_l4      (template_l4[0])
  );

  ssm_apply_quarter #(.NUM_MOD(NUM_MOD)) u_ma1 (
    .clk              (clk),
    .load_template    (load_template),
    .load_header      (load[6]),
    .template_rdata   (template_rdata[1]),
    .template_row     (template_row[1]),
    .modifier_value   (copy_value[1]),
    .modifier_select  (copy_select[1]),
    .stream           (copy_stream[1]),
    .sequence_number  (copy_sequence[1]),
    .signature_select (copy_signature[1]),
    .l4_cover         (copy_l4_cover[1]),
    .l4_select        (copy_l4_select[1]),
    .header           (applied[1]),
    .template_sum     (template_sum[1]),
    .template_l4      (template_l4[1])
  );

  ssm_apply_quarter #(.NUM_MOD(NUM_MOD)) u_ma2 (
    .clk              (clk),
    .load_template    (load_template),
    .load_header      (load[6]),
    .template_rdata   (template_rdata[2]),
    .template_row     (template_row[2]),
    .modifier_value   (copy_value[2]),
    .modifier_select  (copy_select[2]),
    .stream           (copy_stream[2]),
    .sequence_number  (copy_sequence[2]),
    .signature_select (copy_signature[2]),
    .l4_cover         (copy_l4_cover[2]),
    .l4_select        (copy_l4_select[2]),
    .header           (applied[2]),
    .template_sum     (template_sum[2]),
    .template_l4      (template_l4[2])
  );

  ssm_apply_quarter #(.NUM_MOD(NUM_MOD)) u_ma3 (
    .clk              (clk),
    .load_template    (load_template),
    .load_header      (load[6]),
    .template_rdata   (template_rdata[3]),
    .template_row     (template_row[3]),
    .modifier_value   (copy_value[3]),
    .modifier_select  (copy_select[3]),
    .stream           (copy_stream[3]),
    .sequence_number  (copy_sequence[3]),
    .signature_select (copy_signature[3]),
    .l4_cover         (copy_l4_cover[3]),
    .l4_select        (copy_l4_select[3]),
    .header           (applied[3]),
    .template_sum     (template_sum[3]),
    .template_l4      (template_l4[3])
  );

  // Join the quarters, TPL0's bytes first
  assign applied_header = {applied[0], applied[1], applied[2], applied[3]};

  // Compute the CRC of the applied header
  ssm_crc32 u_crc (
    .clk              (clk),
    .load_partial     (load[7]),
    .header           (applied_header),
    .ipv4_offset      (control[6][4:0]),
    .ipv4_enable      (control[6][5]),
    .l4_offset        (control[6][10:6]),
    .l4_kind          (control[6][12:11]),
    .signature_offset (control[6][17:13]),
    .signature_enable (control[6][18]),
    .crc              (crc)
  );

  // Write the CRC words and the checksums
  ssm_checksum u_checksum (
    .clk                  (clk),
    .load_first           (load[7]),
    .load_sum             (load[8]),
    .header               (applied_header),
    .template_sum         (template_sum),
    .template_l4          (template_l4),
    .crc                  (crc),
    .sum_ipv4_offset      (control[7][4:0]),
    .sum_l4_offset        (control[7][10:6]),
    .sum_signature_offset (control[7][17:13]),
    .sum_signature_enable (control[7][18]),
    .out_ipv4_offset      (control[8][4:0]),
    .out_ipv4_enable      (control[8][5]),
    .out_l4_offset        (control[8][10:6]),
    .out_l4_kind          (control[8][12:11]),
    .header_out           (header_out)
  );

  // Register the idle flag that ends the port's drain
  // Set when, in the cycle before, no decision was taken and no stage or output
  // register held a header; the skid buffer holds headers only while the output
  // register does. A header inside now was inside or taken the cycle before, so
  // the flag is never 1 while one is inside; it rises a cycle after the last one
  // moves. It takes nothing from hdr_ready, and reaches the port control from a flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b1;
    end else begin
      idle <= ~accept & ~(|valid) & ~hdr_valid;
    end
  end

  // Send the headers
  ssm_output_stage u_out (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (run & valid[STAGES-1]),
    .in_data        (header_out),
    .in_frame       (frame[STAGES-1]),
    .hold           (hold),
    .hold_next      (hold_next),
    .hdr_data       (hdr_data),
    .hdr_desc       (hdr_desc),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .ev_frame       (ev_frame),
    .ev_ready_stall (ev_ready_stall)
  );

endmodule
