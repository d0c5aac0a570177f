// Header output stage
module ssm_output_stage (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_frame,
  output logic         hold,
  output logic         hold_next,

  output logic [511:0] hdr_data,
  output logic [63:0]  hdr_desc,
  output logic         hdr_valid,
  input  logic         hdr_ready,

  output logic         ev_frame,
  output logic         ev_ready_stall
);

  // skid buffer
  logic [1:0][575:0] skid_entry;
  logic [1:0]        skid_count;
  logic              skid_read;
  logic              skid_write;
  logic              skid_nonempty;

  // output register control
  logic         offer;
  logic         load;
  logic         load_data;
  logic         take_skid;
  logic         keep_input;
  logic [575:0] next_item;

  // Name the skid occupancy
  assign skid_nonempty = skid_count != 2'd0;

  // Offer an item to the output register
  assign offer = skid_nonempty | in_valid;

  // Load the output register when it is empty or sent
  // hdr_ready arrives late: it reaches only these enables, the skid control and the event flops.
  assign load      = hdr_ready | ~hdr_valid;
  assign load_data = load & offer;

  // Move the skid head out, or keep the input in the skid
  assign take_skid  = load & skid_nonempty;
  assign keep_input = in_valid & ~(load & ~skid_nonempty);

  // Choose the oldest item
  assign next_item = skid_nonempty ? skid_entry[skid_read] : {in_data, in_frame};

  // Register the header bus
  always_ff @(posedge clk) begin
    if (load_data) begin
      {hdr_data, hdr_desc} <= next_item;
    end
  end

  // Register the header valid
  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_valid <= 1'b0;
    end else if (load) begin
      hdr_valid <= offer;
    end
  end

  // Write every input into the free skid entry
  // The entry is free whenever an input arrives, so this write needs no hdr_ready.
  always_ff @(posedge clk) begin
    if (in_valid && !skid_write) begin
      skid_entry[0] <= {in_data, in_frame};
    end
    if (in_valid && skid_write) begin
      skid_entry[1] <= {in_data, in_frame};
    end
  end

  // Update the skid pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_read  <= 1'b0;
      skid_write <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      if (take_skid) begin
        skid_read <= ~skid_read;
      end
      if (keep_input) begin
        skid_write <= ~skid_write;
      end
      if (keep_input && !take_skid) begin
        skid_count <= skid_count + 2'd1;
      end else if (take_skid && !keep_input) begin
        skid_count <= skid_count - 2'd1;
      end
    end
  end

  // Hold the pipeline before the stage can overflow
  // Output register and skid hold three items; without hdr_ready the count after this
  // cycle is at most the current one plus the input, so hold when that reaches three.
  assign hold_next = skid_count[1] | (skid_count[0] & in_valid);

  // Register the hold flag
  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
    end else begin
      hold <= hold_next;
    end
  end

  // Register the bus events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_frame       <= 1'b0;
      ev_ready_stall <= 1'b0;
    end else begin
      ev_frame       <= hdr_valid & hdr_ready;
      ev_ready_stall <= hdr_valid & ~hdr_ready;
    end
  end

endmodule
