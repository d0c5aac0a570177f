// Pipit-SSM top level
module pipit_ssm #(
  parameter int NUM_MOD = 3
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,

  output logic [511:0] hdr_data,
  output logic [63:0]  hdr_desc,
  output logic         hdr_valid,
  input  logic         hdr_ready,

  input  logic         port_start,
  input  logic         port_stop,
  input  logic         time_tick,

  input  logic         ring_in_vld,
  input  logic         ring_in_sop,
  input  logic [31:0]  ring_in_dat,
  output logic         ring_out_vld,
  output logic         ring_out_sop,
  output logic [31:0]  ring_out_dat,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic core_rst;
  logic ring_rst;

  // ring FIFOs, ring side
  logic        rx_push;
  logic [34:0] rx_wdata;
  logic        rx_full;
  logic        tx_valid_ring;
  logic [35:0] tx_rdata_ring;
  logic        tx_pop_ring;

  // ring FIFOs, core side
  logic        rx_valid;
  logic [34:0] rx_rdata;
  logic        rx_pop;
  logic        tx_full;
  logic        tx_push;
  logic [35:0] tx_wdata;

  // scheduler memory port
  logic         sch_req;
  logic         sch_we;
  logic         sch_sel_st;
  logic [9:0]   sch_addr;
  logic [127:0] sch_wdata;
  logic         sch_ack;
  logic         sch_refused;
  logic         sch_rvalid;
  logic [127:0] sch_rdata;

  // header memory port
  logic         hmem_req;
  logic         hmem_we;
  logic [1:0]   hmem_sel;
  logic [9:0]   hmem_addr;
  logic [127:0] hmem_wdata;
  logic         hmem_late;
  logic         hmem_ack;
  logic         hmem_rvalid;
  logic         hmem_rmiss;
  logic [127:0] hmem_rdata;

  // LFSR access
  logic                  lfsr_we;
  logic [2:0]            lfsr_lane;
  logic [31:0]           lfsr_wdata;
  logic [NUM_MOD*32-1:0] lfsr_state;

  // scheduler status and events
  logic [1:0]  port_state;
  logic        start_held;
  logic [14:0] now;
  logic [14:0] scan;
  logic        ev_visit;
  logic        ev_spill1;
  logic        ev_spill2;
  logic        ev_spill3;
  logic        ev_overflow;
  logic        ev_late;
  logic        ev_lost_tick;
  logic        ev_ignored_start;
  logic        ev_frame;
  logic        ev_ready_stall;

  // frame decisions
  logic        dec_valid;
  logic        dec_ready;
  logic [9:0]  dec_stream;
  logic [31:0] dec_seq;
  logic [7:0]  dec_list_row;
  logic [7:0]  dec_template;
  logic [7:0]  dec_dscset;
  logic [13:0] dec_frame_len;

  // header pipeline empty, for the end of a drain
  logic        header_idle;

  ssm_reset u_reset (
    .clk       (clk),
    .ring_clk  (ring_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .core_rst  (core_rst),
    .ring_rst  (ring_rst)
  );

  ssm_ring_node u_ring (
    .ring_clk     (ring_clk),
    .ring_rst     (ring_rst),
    .ring_in_vld  (ring_in_vld),
    .ring_in_sop  (ring_in_sop),
    .ring_in_dat  (ring_in_dat),
    .ring_out_vld (ring_out_vld),
    .ring_out_sop (ring_out_sop),
    .ring_out_dat (ring_out_dat),
    .rx_push      (rx_push),
    .rx_wdata     (rx_wdata),
    .rx_full      (rx_full),
    .tx_valid     (tx_valid_ring),
    .tx_rdata     (tx_rdata_ring),
    .tx_pop       (tx_pop_ring)
  );

  // ring to core
  ssm_async_fifo #(.WIDTH(35)) u_rx_fifo (
    .wclk   (ring_clk),
    .wrst   (ring_rst),
    .wpush  (rx_push),
    .wdata  (rx_wdata),
    .wfull  (rx_full),
    .rclk   (clk),
    .rrst   (core_rst),
    .rvalid (rx_valid),
    .rdata  (rx_rdata),
    .rpop   (rx_pop)
  );

  // core to ring
  ssm_async_fifo #(.WIDTH(36)) u_tx_fifo (
    .wclk   (clk),
    .wrst   (core_rst),
    .wpush  (tx_push),
    .wdata  (tx_wdata),
    .wfull  (tx_full),
    .rclk   (ring_clk),
    .rrst   (ring_rst),
    .rvalid (tx_valid_ring),
    .rdata  (tx_rdata_ring),
    .rpop   (tx_pop_ring)
  );

  ssm_cfg_master #(.NUM_MOD(NUM_MOD)) u_cm (
    .clk              (clk),
    .rst              (core_rst),
    .rx_valid         (rx_valid),
    .rx_rdata         (rx_rdata),
    .rx_pop           (rx_pop),
    .tx_full          (tx_full),
    .tx_push          (tx_push),
    .tx_wdata         (tx_wdata),
    .sch_req          (sch_req),
    .sch_we           (sch_we),
    .sch_sel_st       (sch_sel_st),
    .sch_addr         (sch_addr),
    .sch_wdata        (sch_wdata),
    .sch_ack          (sch_ack),
    .sch_refused      (sch_refused),
    .sch_rvalid       (sch_rvalid),
    .sch_rdata        (sch_rdata),
    .hmem_req         (hmem_req),
    .hmem_we          (hmem_we),
    .hmem_sel         (hmem_sel),
    .hmem_addr        (hmem_addr),
    .hmem_wdata       (hmem_wdata),
    .hmem_late        (hmem_late),
    .hmem_ack         (hmem_ack),
    .hmem_rvalid      (hmem_rvalid),
    .hmem_rmiss       (hmem_rmiss),
    .hmem_rdata       (hmem_rdata),
    .lfsr_we          (lfsr_we),
    .lfsr_lane        (lfsr_lane),
    .lfsr_wdata       (lfsr_wdata),
    .lfsr_state       (lfsr_state),
    .port_state       (port_state),
    .start_held       (start_held),
    .now              (now),
    .scan             (scan),
    .ev_visit         (ev_visit),
    .ev_spill1        (ev_spill1),
    .ev_spill2        (ev_spill2),
    .ev_spill3        (ev_spill3),
    .ev_overflow      (ev_overflow),
    .ev_late          (ev_late),
    .ev_lost_tick     (ev_lost_tick),
    .ev_ignored_start (ev_ignored_start),
    .ev_frame         (ev_frame),
    .ev_ready_stall   (ev_ready_stall)
  );

  ssm_scheduler u_sched (
    .clk              (clk),
    .rst              (core_rst),
    .port_start       (port_start),
    .port_stop        (port_stop),
    .time_tick        (time_tick),
    .sch_req          (sch_req),
    .sch_we           (sch_we),
    .sch_sel_st       (sch_sel_st),
    .sch_addr         (sch_addr),
    .sch_wdata        (sch_wdata),
    .sch_ack          (sch_ack),
    .sch_refused      (sch_refused),
    .sch_rvalid       (sch_rvalid),
    .sch_rdata        (sch_rdata),
    .port_state       (port_state),
    .start_held       (start_held),
    .now              (now),
    .scan             (scan),
    .ev_visit         (ev_visit),
    .ev_spill1        (ev_spill1),
    .ev_spill2        (ev_spill2),
    .ev_spill3        (ev_spill3),
    .ev_overflow      (ev_overflow),
    .ev_late          (ev_late),
    .ev_lost_tick     (ev_lost_tick),
    .ev_ignored_start (ev_ignored_start),
    .dec_valid        (dec_valid),
    .dec_ready        (dec_ready),
    .dec_stream       (dec_stream),
    .dec_seq          (dec_seq),
    .dec_list_row     (dec_list_row),
    .dec_template     (dec_template),
    .dec_dscset       (dec_dscset),
    .dec_frame_len    (dec_frame_len),
    .header_idle      (header_idle)
  );

  ssm_header #(.NUM_MOD(NUM_MOD)) u_hdr (
    .clk            (clk),
    .rst            (core_rst),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_stream     (dec_stream),
    .dec_seq        (dec_seq),
    .dec_list_row   (dec_list_row),
    .dec_template   (dec_template),
    .dec_dscset     (dec_dscset),
    .dec_frame_len  (dec_frame_len),
    .hmem_req       (hmem_req),
    .hmem_we        (hmem_we),
    .hmem_sel       (hmem_sel),
    .hmem_addr      (hmem_addr),
    .hmem_wdata     (hmem_wdata),
    .hmem_late      (hmem_late),
    .hmem_ack       (hmem_ack),
    .hmem_rvalid    (hmem_rvalid),
    .hmem_rmiss     (hmem_rmiss),
    .hmem_rdata     (hmem_rdata),
    .lfsr_we        (lfsr_we),
    .lfsr_lane      (lfsr_lane),
    .lfsr_wdata     (lfsr_wdata),
    .lfsr_state     (lfsr_state),
    .ev_frame       (ev_frame),
    .ev_ready_stall (ev_ready_stall),
    .hdr_data       (hdr_data),
    .hdr_desc       (hdr_desc),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .idle           (header_idle)
  );

  // scan chains are stitched in the layout; until then the outputs are low
  assign scan_out = 16'h0000;

endmodule
