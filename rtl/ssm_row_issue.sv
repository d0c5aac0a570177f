// Scheduler row issue and memory port
module ssm_row_issue
  import ssm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   port_state,
  input  logic         begin_seeding,

  // configuration master port
  input  logic         sch_req,
  input  logic         sch_we,
  input  logic         sch_sel_st,
  input  logic [9:0]   sch_addr,
  input  logic [127:0] sch_wdata,
  output logic         sch_ack,
  output logic         sch_refused,
  output logic         sch_rvalid,
  output logic [127:0] sch_rdata,

  // oldest due visit
  input  logic         pop_allowed,
  input  logic         visit_avail,
  input  logic [9:0]   visit_stream,
  input  logic [14:0]  visit_found,
  output logic         visit_take,

  // seeding walk
  input  logic         seed_hold,
  input  logic         seed_fail,
  input  logic         seed_resume,
  input  logic [9:0]   seed_resume_stream,
  input  logic         seed_busy,
  output logic         seed_epoch,
  output logic         seeding_done,

  // configuration and stream state read pins
  output logic [3:0]   cfg_ce,
  output logic [3:0]   cfg_we,
  output logic [7:0]   cfg_addr,
  output logic [127:0] cfg_wdata,
  output logic [7:0]   st_ren,
  output logic [6:0]   st_raddr,

  // row read in flight
  output logic         issue_visit,
  output logic         issue_seed,
  output logic         issue_access,
  output logic [9:0]   issue_stream,
  output logic [14:0]  issue_found,
  output logic         issue_epoch,

  // stream state write by the configuration master
  output logic         st_write_go,

  // rows read, bank selected
  input  logic [127:0] cfg_row,
  input  logic [63:0]  st_row,

  output logic         idle
);

  logic        seeding;
  logic        visiting;
  logic        request_open;
  logic        st_write;
  logic        access_go;
  logic        seed_go;
  logic [10:0] seed_next;
  logic        read_wait;
  logic        read_is_st;
  logic [2:0]  read_stage;

  assign seeding  = (port_state == PORT_SEEDING);
  assign visiting = (port_state == PORT_RUNNING) | (port_state == PORT_DRAINING);

  // a request is open from req until its ack, and a read until its data
  assign request_open = sch_req & ~sch_ack & ~read_wait;
  assign st_write     = request_open & sch_we & sch_sel_st;
  assign st_write_go  = st_write & (port_state == PORT_IDLE);

  // other accesses take the next issue cycle, ahead of visits and seeding
  assign access_go = request_open & ~(sch_we & sch_sel_st);

  // pop a due visit, or seed the next stream
  assign visit_take = visiting & pop_allowed & visit_avail & ~access_go;
  assign seed_go    = seeding & ~seed_next[10] & ~seed_hold & ~access_go;

  // memory enables and the kind of row read
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ce       <= 4'b0000;
      cfg_we       <= 4'b0000;
      st_ren       <= 8'h00;
      issue_visit  <= 1'b0;
      issue_seed   <= 1'b0;
      issue_access <= 1'b0;
    end else begin
      issue_visit  <= visit_take;
      issue_seed   <= seed_go;
      issue_access <= access_go;
      cfg_ce       <= 4'b0000;
      cfg_we       <= 4'b0000;
      st_ren       <= 8'h00;
      if (access_go) begin
        if (sch_sel_st) begin
          st_ren <= 8'h01 << sch_addr[9:7];
        end else begin
          cfg_ce <= 4'b0001 << sch_addr[9:8];
          if (sch_we) begin
            cfg_we <= 4'b0001 << sch_addr[9:8];
          end
        end
      end else if (visit_take) begin
        cfg_ce <= 4'b0001 << visit_stream[9:8];
        st_ren <= 8'h01 << visit_stream[9:7];
      end else if (seed_go) begin
        cfg_ce <= 4'b0001 << seed_next[9:8];
      end
    end
  end

  // row addresses, shared by the banks
  always_ff @(posedge clk) begin
    if (access_go) begin
      issue_stream <= sch_addr;
      cfg_addr     <= sch_addr[7:0];
      st_raddr     <= sch_addr[6:0];
      read_is_st   <= sch_sel_st;
      if (sch_we) begin
        cfg_wdata <= sch_wdata;
      end
    end else if (visit_take) begin
      issue_stream <= visit_stream;
      issue_found  <= visit_found;
      cfg_addr     <= visit_stream[7:0];
      st_raddr     <= visit_stream[6:0];
    end else if (seed_go) begin
      issue_stream <= seed_next[9:0];
      issue_epoch  <= seed_epoch;
      cfg_addr     <= seed_next[7:0];
    end
  end

  // walk the streams; after a failed placement resume behind that stream
  always_ff @(posedge clk) begin
    if (rst) begin
      seed_next  <= 11'd1024;
      seed_epoch <= 1'b0;
    end else begin
      if (begin_seeding) begin
        seed_next <= 11'd0;
      end else if (seed_resume) begin
        seed_next <= {1'b0, seed_resume_stream} + 11'd1;
      end else if (seed_go) begin
        seed_next <= seed_next + 11'd1;
      end
      if (seed_fail) begin
        seed_epoch <= ~seed_epoch;
      end
    end
  end

  assign seeding_done = seeding & seed_next[10] & ~issue_seed & ~seed_busy;

  // acknowledge, refuse a stream state write unless idle, return read data
  always_ff @(posedge clk) begin
    if (rst) begin
      sch_ack     <= 1'b0;
      sch_refused <= 1'b0;
      sch_rvalid  <= 1'b0;
      read_wait   <= 1'b0;
      read_stage  <= 3'b000;
    end else begin
      sch_ack     <= access_go | st_write;
      sch_refused <= st_write & ~st_write_go;
      sch_rvalid  <= read_stage[2];
      read_stage  <= {read_stage[1:0], access_go & ~sch_we};
      if (access_go && !sch_we) begin
        read_wait <= 1'b1;
      end else if (read_stage[2]) begin
        read_wait <= 1'b0;
      end
    end
  end

  // the read's row is registered three cycles after its issue
  always_ff @(posedge clk) begin
    if (read_stage[2]) begin
      sch_rdata <= read_is_st ? {64'd0, st_row} : cfg_row;
    end
  end

  assign idle = ~issue_visit & ~issue_seed & ~issue_access;

endmodule
