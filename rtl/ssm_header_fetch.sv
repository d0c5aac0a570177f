// Header fetch
module ssm_header_fetch
  import ssm_pkg::*;
#(
  parameter int NUM_MOD = 4
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  run,
  input  logic                  hold_next,
  input  logic [4:0]            valid,
  input  logic [7:0]            template_number,

  input  logic                  dec_valid,
  output logic                  dec_ready,
  input  logic [7:0]            dec_list_row,
  input  logic [7:0]            dec_dscset,
  output logic                  accept,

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

  output logic [3:0]            template_enable,
  output logic [3:0]            template_write,
  output logic [3:0][7:0]       template_address,
  output logic [1:0]            descriptor_enable,
  output logic [1:0]            descriptor_write,
  output logic [1:0][7:0]       descriptor_address,
  output logic                  list_enable,
  output logic                  list_write,
  output logic [7:0]            list_address,
  output logic [127:0]          write_data,

  input  logic [1:0][127:0]     descriptor_rdata,
  input  logic [127:0]          list_rdata,
  output logic [NUM_MOD*39-1:0] records,
  output logic [18:0]           controls,
  output logic [127:0]          list_row,

  input  logic [3:0][127:0]     template_row,
  output logic                  load_template
);

  // memory access from the configuration master
  logic         access_idle;
  logic         access_wait;
  logic         access_wait_next;
  logic         access_insert;
  logic         access_write;
  logic [7:0]   access_address;
  logic [6:0]   access_target;
  logic [6:0]   request_target;
  logic [255:0] descriptor_row;
  logic [5:0]   token;
  logic         template_access;
  logic         front_return;
  logic         template_return;
  logic [127:0] front_data;
  logic [127:0] template_data;

  // access finished while the stages hold
  logic         held;
  logic         read_returned;
  logic         side_access;
  logic         side_write;
  logic         side_miss;
  logic         side_drop;

  // macro pins from the stages
  logic [3:0]      pipe_template_enable;
  logic [3:0]      pipe_template_write;
  logic [3:0][7:0] pipe_template_address;
  logic [1:0]      pipe_descriptor_enable;
  logic [1:0]      pipe_descriptor_write;
  logic [1:0][7:0] pipe_descriptor_address;
  logic            pipe_list_enable;
  logic            pipe_list_write;
  logic [7:0]      pipe_list_address;

  // macro enables
  logic         front_valid_next;
  logic         front_token_next;
  logic [2:0]   front_use_next;
  logic [3:0]   template_use_next;

  // Decode the memory of a request
  // Targets 0 to 3 are TPL0 to TPL3, 4 and 5 DSC0 and DSC1, 6 LST; an unknown group has none.
  always_comb begin
    case (hmem_sel)
      HMEM_TPL: request_target = 7'd1 << hmem_addr[1:0];
      HMEM_DSC: request_target = hmem_addr[0] ? 7'b010_0000 : 7'b001_0000;
      HMEM_LST: request_target = 7'b100_0000;
      default:  request_target = 7'b000_0000;
    endcase
  end

  // Take a request when none is open
  always_ff @(posedge clk) begin
    if (access_idle && hmem_req) begin
      access_write   <= hmem_we;
      access_address <= hmem_addr[9:2];
      access_target  <= request_target;
    end
    if (access_idle && hmem_req && hmem_we) begin
      write_data <= hmem_wdata;
    end
  end

  // Acknowledge the request at once
  // The request is held in this unit, so the acknowledge does not wait for the memory.
  always_ff @(posedge clk) begin
    if (rst) begin
      hmem_ack <= 1'b0;
    end else begin
      hmem_ack <= access_idle & hmem_req;
    end
  end

  // Insert the access as a bubble in the decision stream
  // While an access waits, dec_ready is low, so the slot at the front is free for it.
  assign access_insert    = access_wait & run;
  assign access_wait_next = (access_idle & hmem_req) | (access_wait & ~run);

  // Track the access state
  always_ff @(posedge clk) begin
    if (rst) begin
      access_idle <= 1'b1;
      access_wait <= 1'b0;
    end else if (access_idle && hmem_req) begin
      access_idle <= 1'b0;
      access_wait <= 1'b1;
    end else if (side_access) begin
      access_idle <= 1'b1;
      access_wait <= 1'b0;
    end else if (access_insert) begin
      access_wait <= 1'b0;
    end else if (run && token[5]) begin
      access_idle <= 1'b1;
    end
  end

  // Finish an open access in a cycle in which the stages hold
  // held is registered from hold_next, as the stage hold is, so in such a cycle no stage
  // moves and no chip enable from the stages is high. A write is written at once: a macro
  // output holds on a write, so a read waiting at the output stays. A read cannot be done
  // while a waiting frame's row may sit at the macro output; once hmem_late says that a
  // later ring word waits, so the read's slots have passed, it returns as missed. A front
  // read that has returned is closed. The access's token is dropped with it: its slot holds
  // no frame, and a chip enable already registered for it repeats the same write, with the
  // same data, or reads for that empty slot.
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else begin
      held <= hold_next;
    end
  end

  assign read_returned = ~access_write & ~template_access & (|token[5:3]);
  assign side_write    = held & ~access_idle & access_write;
  assign side_miss     = held & ~access_idle & ~access_write & ~read_returned & hmem_late;
  assign side_drop     = held & ~access_idle & read_returned;
  assign side_access   = side_write | side_miss | side_drop;

  // Drive the macro pins, the stages' or a write finished while they hold
  assign template_enable   = pipe_template_enable | ({4{side_write}} & access_target[3:0]);
  assign template_write    = pipe_template_write | ({4{side_write}} & access_target[3:0]);
  assign descriptor_enable = pipe_descriptor_enable | ({2{side_write}} & access_target[5:4]);
  assign descriptor_write  = pipe_descriptor_write | ({2{side_write}} & access_target[5:4]);
  assign list_enable       = pipe_list_enable | (side_write & access_target[6]);
  assign list_write        = pipe_list_write | (side_write & access_target[6]);
  assign list_address      = side_write ? access_address : pipe_list_address;

  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      template_address[quarter] = side_write ? access_address : pipe_template_address[quarter];
    end
    for (int half = 0; half < 2; half++) begin
      descriptor_address[half] = side_write ? access_address : pipe_descriptor_address[half];
    end
  end

  // Move the access token with the stages
  always_ff @(posedge clk) begin
    if (rst) begin
      token <= 6'd0;
    end else if (side_access) begin
      token <= 6'd0;
    end else if (run) begin
      token <= {token[4:0], access_wait};
    end
  end

  // Register the decision ready
  always_ff @(posedge clk) begin
    if (rst) begin
      dec_ready <= 1'b0;
    end else begin
      dec_ready <= ~hold_next & ~access_wait_next;
    end
  end

  // Take a decision
  assign accept = dec_valid & dec_ready;

  // Find the front macros in use next cycle
  // A chip enable is low while the stages hold, so a read waiting in a macro stays at its output.
  assign front_valid_next = run ? accept : valid[0];
  assign front_token_next = run ? access_wait : token[0];
  assign front_use_next   = {3{front_valid_next}} | ({3{front_token_next}} & access_target[6:4]);

  // Register the front chip enables
  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_descriptor_enable <= 2'b00;
      pipe_list_enable       <= 1'b0;
    end else begin
      pipe_descriptor_enable <= {2{~hold_next}} & front_use_next[1:0];
      pipe_list_enable       <= ~hold_next & front_use_next[2];
    end
  end

  // Register the front addresses
  always_ff @(posedge clk) begin
    if (accept) begin
      pipe_descriptor_address[0] <= dec_dscset;
      pipe_descriptor_address[1] <= dec_dscset;
      pipe_list_address          <= dec_list_row;
    end else if (access_insert) begin
      if (access_target[4]) begin
        pipe_descriptor_address[0] <= access_address;
      end
      if (access_target[5]) begin
        pipe_descriptor_address[1] <= access_address;
      end
      if (access_target[6]) begin
        pipe_list_address <= access_address;
      end
    end
  end

  // Register the front write enables
  always_ff @(posedge clk) begin
    if (run) begin
      pipe_descriptor_write <= {2{access_wait & access_write}} & access_target[5:4];
      pipe_list_write       <= access_wait & access_write & access_target[6];
    end
  end

  // Register the descriptor and list rows
  always_ff @(posedge clk) begin
    if (run && (valid[1] || (token[1] && !template_access))) begin
      descriptor_row <= {descriptor_rdata[1], descriptor_rdata[0]};
      list_row       <= list_rdata;
    end
  end

  // Hand out the records in use and the controls
  // Record k is bits 39k + 38 to 39k; the controls are bits 252:234 (Pipit-SSM interface, Memories).
  assign records  = descriptor_row[NUM_MOD*39-1:0];
  assign controls = descriptor_row[252:234];

  // Find the template macros in use next cycle
  assign template_use_next = run ? ({4{valid[2]}} | ({4{token[2]}} & access_target[3:0]))
                                 : ({4{valid[3]}} | ({4{token[3]}} & access_target[3:0]));

  // Register the template chip enables
  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_template_enable <= 4'd0;
    end else begin
      pipe_template_enable <= {4{~hold_next}} & template_use_next;
    end
  end

  // Register the template addresses, three stages after the descriptor
  // The template row is needed only at modifier apply, so it is read later than the
  // descriptor and list rather than carried through the modifier stages.
  always_ff @(posedge clk) begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      if (run && valid[2]) begin
        pipe_template_address[quarter] <= template_number;
      end else if (run && token[2] && access_target[quarter]) begin
        pipe_template_address[quarter] <= access_address;
      end
    end
  end

  // Register the template write enables
  always_ff @(posedge clk) begin
    if (run) begin
      pipe_template_write <= {4{token[2] & access_write}} & access_target[3:0];
    end
  end

  // Load the quarters' template registers
  assign template_access = |access_target[3:0];
  assign load_template   = run & (valid[4] | (token[4] & template_access));

  // Pick the data of a read
  always_comb begin
    front_data = (descriptor_row[127:0]   & {128{access_target[4]}})
               | (descriptor_row[255:128] & {128{access_target[5]}})
               | (list_row                & {128{access_target[6]}});
    template_data = 128'd0;
    for (int quarter = 0; quarter < 4; quarter++) begin
      template_data = template_data | (template_row[quarter] & {128{access_target[quarter]}});
    end
  end

  // Return a read once its row is registered
  assign front_return    = run & token[2] & ~access_write & ~template_access;
  assign template_return = run & token[5] & ~access_write & template_access;

  // Register the read data, or a read missed while the stages hold
  always_ff @(posedge clk) begin
    if (rst) begin
      hmem_rvalid <= 1'b0;
      hmem_rmiss  <= 1'b0;
    end else begin
      hmem_rvalid <= front_return | template_return | side_miss;
      hmem_rmiss  <= side_miss;
    end
  end

  // Capture the row read
  always_ff @(posedge clk) begin
    if (front_return) begin
      hmem_rdata <= front_data;
    end else if (template_return) begin
      hmem_rdata <= template_data;
    end
  end

endmodule
