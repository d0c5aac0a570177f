// Pipit-SSM scheduler
module ssm_scheduler (
  input  logic         clk,
  input  logic         rst,

  input  logic         port_start,
  input  logic         port_stop,
  input  logic         time_tick,

  input  logic         sch_req,
  input  logic         sch_we,
  input  logic         sch_sel_st,
  input  logic [9:0]   sch_addr,
  input  logic [127:0] sch_wdata,
  output logic         sch_ack,
  output logic         sch_refused,
  output logic         sch_rvalid,
  output logic [127:0] sch_rdata,

  output logic [1:0]   port_state,
  output logic         start_held,
  output logic [14:0]  now,
  output logic [14:0]  scan,
  output logic         ev_visit,
  output logic         ev_spill1,
  output logic         ev_spill2,
  output logic         ev_spill3,
  output logic         ev_overflow,
  output logic         ev_late,
  output logic         ev_lost_tick,
  output logic         ev_ignored_start,

  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [9:0]   dec_stream,
  output logic [31:0]  dec_seq,
  output logic [7:0]   dec_list_row,
  output logic [7:0]   dec_template,
  output logic [7:0]   dec_dscset,
  output logic [13:0]  dec_frame_len,

  input  logic         header_idle
);

  // port control
  logic tick;
  logic begin_seeding;
  logic clear_wheel;
  logic seeding_done;
  logic drain_done;
  logic running;

  // calendar pins
  logic [3:0]        cal_ren;
  logic [3:0][6:0]   cal_raddr;
  logic [3:0][63:0]  cal_rdata;
  logic [3:0]        cal_wen;
  logic [3:0][6:0]   cal_waddr;
  logic [3:0][15:0]  cal_wentry;
  logic [3:0][63:0]  cal_wdata;
  logic [3:0][3:0]   cal_wmask;
  logic [3:0][63:0]  cal_wmask_bits;

  // stream state pins
  logic [7:0]        st_ren;
  logic [6:0]        st_raddr;
  logic [7:0][63:0]  st_rdata;
  logic [7:0]        st_wen;
  logic [6:0]        st_waddr;
  logic [63:0]       st_wdata;

  // stream configuration pins
  logic [3:0]        cfg_ce;
  logic [3:0]        cfg_we;
  logic [7:0]        cfg_addr;
  logic [127:0]      cfg_wdata;
  logic [3:0][127:0] cfg_rdata;

  // occupancy
  logic [8:0]        snapshot_slot;
  logic [3:0]        snapshot_bits;
  logic [8:0]        clear_slot;
  logic [3:0]        clear_mask;
  logic [8:0]        window_start;
  logic [3:0][6:0]   window_row;
  logic [3:0][3:0]   window_bits;
  logic              set_valid;
  logic [8:0]        set_slot;
  logic [1:0]        set_entry;

  // calendar write in flight
  logic              write_valid;
  logic [14:0]       write_slot;
  logic [1:0]        write_entry;

  // due visits and the issue stage
  logic              visit_avail;
  logic [9:0]        visit_stream;
  logic [14:0]       visit_found;
  logic              visit_take;
  logic              pop_allowed;
  logic              issue_visit;
  logic              issue_seed;
  logic              issue_access;
  logic [9:0]        issue_stream;
  logic [14:0]       issue_found;
  logic              issue_epoch;
  logic [4:0]        issue_displacement;
  logic              st_write_go;
  logic [127:0]      cfg_row;
  logic [63:0]       st_row;

  // scan position
  logic [14:0]       scan_ahead;
  logic              scan_step;

  // displacement write
  logic              displacement_write;
  logic [9:0]        displacement_stream;
  logic [4:0]        displacement_value;

  // seeding
  logic              seed_hold;
  logic              seed_fail;
  logic              seed_resume;
  logic [9:0]        seed_resume_stream;
  logic              seed_busy;
  logic              seed_epoch;

  // visits to the frame expander
  logic              visit_push;
  logic [9:0]        push_stream;
  logic [31:0]       push_sequence;
  logic [7:0]        push_list_index;
  logic [7:0]        push_list_last;
  logic [7:0]        push_list_base;
  logic [2:0]        push_burst_last;
  logic [7:0]        push_template;
  logic [7:0]        push_dscset;
  logic [13:0]       push_frame_len;
  logic [4:0]        visit_fifo_count_next;

  // idle units
  logic scan_idle;
  logic issue_idle;
  logic reinsert_idle;
  logic expander_idle;

  // the scan reads only while running; draining ends when every unit is idle,
  // the header pipeline with its output register and skid buffer among them
  assign running    = (port_state == ssm_pkg::PORT_RUNNING);
  assign drain_done = scan_idle & issue_idle & reinsert_idle & expander_idle & header_idle;

  // an entry is written alone: data in all four places, the mask picks one
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      cal_wdata[bank] = {4{cal_wentry[bank]}};
      for (int entry = 0; entry < 4; entry++) begin
        cal_wmask_bits[bank][16*entry +: 16] = {16{cal_wmask[bank][entry]}};
      end
    end
  end

  ssm_port_ctrl u_pc (
    .clk              (clk),
    .rst              (rst),
    .port_start       (port_start),
    .port_stop        (port_stop),
    .time_tick        (time_tick),
    .seeding_done     (seeding_done),
    .drain_done       (drain_done),
    .port_state       (port_state),
    .start_held       (start_held),
    .tick             (tick),
    .begin_seeding    (begin_seeding),
    .clear_wheel      (clear_wheel),
    .ev_ignored_start (ev_ignored_start)
  );

  ssm_wheel_scan u_ws (
    .clk           (clk),
    .rst           (rst),
    .running       (running),
    .begin_seeding (begin_seeding),
    .tick          (tick),
    .cal_ren       (cal_ren),
    .cal_raddr     (cal_raddr),
    .cal_rdata     (cal_rdata),
    .snapshot_slot (snapshot_slot),
    .snapshot_bits (snapshot_bits),
    .clear_slot    (clear_slot),
    .clear_mask    (clear_mask),
    .write_valid   (write_valid),
    .write_slot    (write_slot),
    .write_entry   (write_entry),
    .issue_visit        (issue_visit),
    .issue_displacement (issue_displacement),
    .visit_fifo_count_next (visit_fifo_count_next),
    .pop_allowed   (pop_allowed),
    .visit_avail   (visit_avail),
    .visit_stream  (visit_stream),
    .visit_found   (visit_found),
    .visit_take    (visit_take),
    .now           (now),
    .scan          (scan),
    .scan_ahead    (scan_ahead),
    .scan_step     (scan_step),
    .ev_lost_tick  (ev_lost_tick),
    .idle          (scan_idle)
  );

  ssm_occupancy u_occ (
    .clk           (clk),
    .rst           (rst),
    .clear_all     (clear_wheel),
    .snapshot_slot (snapshot_slot),
    .snapshot_bits (snapshot_bits),
    .window_start  (window_start),
    .window_row    (window_row),
    .window_bits   (window_bits),
    .set_valid     (set_valid),
    .set_slot      (set_slot),
    .set_entry     (set_entry),
    .clear_slot    (clear_slot),
    .clear_mask    (clear_mask)
  );

  ssm_displacement u_disp (
    .clk          (clk),
    .rst          (rst),
    .clear_all    (clear_wheel),
    .read_stream  (issue_stream),
    .read_value   (issue_displacement),
    .write_valid  (displacement_write),
    .write_stream (displacement_stream),
    .write_value  (displacement_value)
  );

  ssm_row_issue u_issue (
    .clk                (clk),
    .rst                (rst),
    .port_state         (port_state),
    .begin_seeding      (begin_seeding),
    .sch_req            (sch_req),
    .sch_we             (sch_we),
    .sch_sel_st         (sch_sel_st),
    .sch_addr           (sch_addr),
    .sch_wdata          (sch_wdata),
    .sch_ack            (sch_ack),
    .sch_refused        (sch_refused),
    .sch_rvalid         (sch_rvalid),
    .sch_rdata          (sch_rdata),
    .pop_allowed        (pop_allowed),
    .visit_avail        (visit_avail),
    .visit_stream       (visit_stream),
    .visit_found        (visit_found),
    .visit_take         (visit_take),
    .seed_hold          (seed_hold),
    .seed_fail          (seed_fail),
    .seed_resume        (seed_resume),
    .seed_resume_stream (seed_resume_stream),
    .seed_busy          (seed_busy),
    .seed_epoch         (seed_epoch),
    .seeding_done       (seeding_done),
    .cfg_ce             (cfg_ce),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .st_ren             (st_ren),
    .st_raddr           (st_raddr),
    .issue_visit        (issue_visit),
    .issue_seed         (issue_seed),
    .issue_access       (issue_access),
    .issue_stream       (issue_stream),
    .issue_found        (issue_found),
    .issue_epoch        (issue_epoch),
    .st_write_go        (st_write_go),
    .cfg_row            (cfg_row),
    .st_row             (st_row),
    .idle               (issue_idle)
  );

  ssm_reinsert u_ri (
    .clk                   (clk),
    .rst                   (rst),
    .visit_take            (visit_take),
    .issue_visit           (issue_visit),
    .issue_seed            (issue_seed),
    .issue_access          (issue_access),
    .issue_stream          (issue_stream),
    .issue_found           (issue_found),
    .issue_epoch           (issue_epoch),
    .seed_epoch            (seed_epoch),
    .issue_displacement    (issue_displacement),
    .displacement_write    (displacement_write),
    .displacement_stream   (displacement_stream),
    .displacement_value    (displacement_value),
    .cfg_rdata             (cfg_rdata),
    .st_rdata              (st_rdata),
    .cfg_row               (cfg_row),
    .st_row                (st_row),
    .scan                  (scan),
    .scan_ahead            (scan_ahead),
    .scan_step             (scan_step),
    .window_start          (window_start),
    .window_row            (window_row),
    .window_bits           (window_bits),
    .set_valid             (set_valid),
    .set_slot              (set_slot),
    .set_entry             (set_entry),
    .cal_wen               (cal_wen),
    .cal_waddr             (cal_waddr),
    .cal_wentry            (cal_wentry),
    .cal_wmask             (cal_wmask),
    .write_valid           (write_valid),
    .write_slot            (write_slot),
    .write_entry           (write_entry),
    .st_wen                (st_wen),
    .st_waddr              (st_waddr),
    .st_wdata              (st_wdata),
    .st_write_go           (st_write_go),
    .st_write_stream       (sch_addr),
    .st_write_data         (sch_wdata[63:0]),
    .visit_push            (visit_push),
    .visit_stream          (push_stream),
    .visit_sequence        (push_sequence),
    .visit_list_index      (push_list_index),
    .visit_list_last       (push_list_last),
    .visit_list_base       (push_list_base),
    .visit_burst_last      (push_burst_last),
    .visit_template        (push_template),
    .visit_dscset          (push_dscset),
    .visit_frame_len       (push_frame_len),
    .visit_fifo_count_next (visit_fifo_count_next),
    .pop_allowed           (pop_allowed),
    .seed_hold             (seed_hold),
    .seed_fail             (seed_fail),
    .seed_resume           (seed_resume),
    .seed_resume_stream    (seed_resume_stream),
    .seed_busy             (seed_busy),
    .ev_visit              (ev_visit),
    .ev_spill1             (ev_spill1),
    .ev_spill2             (ev_spill2),
    .ev_spill3             (ev_spill3),
    .ev_overflow           (ev_overflow),
    .ev_late               (ev_late),
    .idle                  (reinsert_idle)
  );

  ssm_frame_expander u_fx (
    .clk             (clk),
    .rst             (rst),
    .push            (visit_push),
    .push_stream     (push_stream),
    .push_sequence   (push_sequence),
    .push_list_index (push_list_index),
    .push_list_last  (push_list_last),
    .push_list_base  (push_list_base),
    .push_burst_last (push_burst_last),
    .push_template   (push_template),
    .push_dscset     (push_dscset),
    .push_frame_len  (push_frame_len),
    .count_next      (visit_fifo_count_next),
    .dec_valid       (dec_valid),
    .dec_ready       (dec_ready),
    .dec_stream      (dec_stream),
    .dec_seq         (dec_seq),
    .dec_list_row    (dec_list_row),
    .dec_template    (dec_template),
    .dec_dscset      (dec_dscset),
    .dec_frame_len   (dec_frame_len),
    .idle            (expander_idle)
  );

  // calendar banks: slot s in bank s[1:0], row s[8:2]
  ssm_rf_128x64 u_cal0 (
    .clk   (clk),
    .ren   (cal_ren[0]),
    .raddr (cal_raddr[0]),
    .rdata (cal_rdata[0]),
    .wen   (cal_wen[0]),
    .waddr (cal_waddr[0]),
    .wdata (cal_wdata[0]),
    .wmask (cal_wmask_bits[0])
  );

  ssm_rf_128x64 u_cal1 (
    .clk   (clk),
    .ren   (cal_ren[1]),
    .raddr (cal_raddr[1]),
    .rdata (cal_rdata[1]),
    .wen   (cal_wen[1]),
    .waddr (cal_waddr[1]),
    .wdata (cal_wdata[1]),
    .wmask (cal_wmask_bits[1])
  );

  ssm_rf_128x64 u_cal2 (
    .clk   (clk),
    .ren   (cal_ren[2]),
    .raddr (cal_raddr[2]),
    .rdata (cal_rdata[2]),
    .wen   (cal_wen[2]),
    .waddr (cal_waddr[2]),
    .wdata (cal_wdata[2]),
    .wmask (cal_wmask_bits[2])
  );

  ssm_rf_128x64 u_cal3 (
    .clk   (clk),
    .ren   (cal_ren[3]),
    .raddr (cal_raddr[3]),
    .rdata (cal_rdata[3]),
    .wen   (cal_wen[3]),
    .waddr (cal_waddr[3]),
    .wdata (cal_wdata[3]),
    .wmask (cal_wmask_bits[3])
  );

  // stream state banks: stream i in bank i[9:7], row i[6:0]; rows are written whole
  ssm_rf_128x64 u_st0 (
    .clk   (clk),
    .ren   (st_ren[0]),
    .raddr (st_raddr),
    .rdata (st_rdata[0]),
    .wen   (st_wen[0]),
    .waddr (st_waddr),
    .wdata (st_wdata),
    .wmask ({64{1'b1}})
  );

  ssm_rf_128x64 u_st1 (
    .clk   (clk),
    .ren   (st_ren[1]),
    .raddr (st_raddr),
    .rdata (st_rdata[1]),
    .wen   (st_wen[1]),
    .waddr (st_waddr),
    .wdata (st_wdata),
    .wmask ({64{1'b1}})
  );

  ssm_rf_128x64 u_st2 (
    .clk   (clk),
    .ren   (st_ren[2]),
    .raddr (st_raddr),
    .rdata (st_rdata[2]),
    .wen   (st_wen[2]),
    .waddr (st_waddr),
    .wdata (st_wdata),
    .wmask ({64{1'b1}})
  );

  ssm_rf_128x64 u_st3 (
    .clk   (clk),
    .ren   (st_ren[3]),
    .raddr (st_raddr),
    .rdata (st_rdata[3]),
    .wen   (st_wen[3]),
    .waddr (st_waddr),
    .wdata (st_wdata),
    .wmask ({64{1'b1}})
  );

  ssm_rf_128x64 u_st4 (
    .clk   (clk),
    .ren   (st_ren[4]),
    .raddr (st_raddr),
    .rdata (st_rdata[4]),
    .wen   (st_wen[4]),
    .waddr (st_waddr),
    .wdata (st_wdata),
    .wmask ({64{1'b1}})
  );

  ssm_rf_128x64 u_st5 (
    .clk   (clk),
    .ren   (st_ren[5]),
    .raddr (st_raddr),
    .rdata (st_rdata[5]),
    .wen   (st_wen[5]),
    .waddr (st_waddr),
    .wdata (st_wdata),
    .wmask ({64{1'b1}})
  );

  ssm_rf_128x64 u_st6 (
    .clk   (clk),
    .ren   (st_ren[6]),
    .raddr (st_raddr),
    .rdata (st_rdata[6]),
    .wen   (st_wen[6]),
    .waddr (st_waddr),
    .wdata (st_wdata),
    .wmask ({64{1'b1}})
  );

  ssm_rf_128x64 u_st7 (
    .clk   (clk),
    .ren   (st_ren[7]),
    .raddr (st_raddr),
    .rdata (st_rdata[7]),
    .wen   (st_wen[7]),
    .waddr (st_waddr),
    .wdata (st_wdata),
    .wmask ({64{1'b1}})
  );

  // stream configuration banks: stream i in bank i[9:8], row i[7:0]
  ssm_ram_256x128 u_cfg0 (
    .clk   (clk),
    .ce    (cfg_ce[0]),
    .we    (cfg_we[0]),
    .addr  (cfg_addr),
    .wdata (cfg_wdata),
    .rdata (cfg_rdata[0])
  );

  ssm_ram_256x128 u_cfg1 (
    .clk   (clk),
    .ce    (cfg_ce[1]),
    .we    (cfg_we[1]),
    .addr  (cfg_addr),
    .wdata (cfg_wdata),
    .rdata (cfg_rdata[1])
  );

  ssm_ram_256x128 u_cfg2 (
    .clk   (clk),
    .ce    (cfg_ce[2]),
    .we    (cfg_we[2]),
    .addr  (cfg_addr),
    .wdata (cfg_wdata),
    .rdata (cfg_rdata[2])
  );

  ssm_ram_256x128 u_cfg3 (
    .clk   (clk),
    .ce    (cfg_ce[3]),
    .we    (cfg_we[3]),
    .addr  (cfg_addr),
    .wdata (cfg_wdata),
    .rdata (cfg_rdata[3])
  );

endmodule
