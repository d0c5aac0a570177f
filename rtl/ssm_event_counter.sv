// Event counter of 48 bits
module ssm_event_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic [1:0]  amount,
  output logic [47:0] value
);

  // The count is kept in six 8-bit segments so that no carry runs through 48 bits in one cycle.
  // A segment steps when every segment below it wraps; flags of full segments stand in for the carry.
  logic [7:0] segment [6];
  logic [4:1] full;
  logic [8:0] low_sum;
  logic [5:1] step;

  // Add to the lowest segment
  assign low_sum = {1'b0, segment[0]} + {7'd0, amount};

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      segment[0] <= 8'd0;
    end else begin
      segment[0] <= low_sum[7:0];
    end
  end

  // Carry through full segments
  assign step[1] = low_sum[8];

  for (genvar index = 2; index < 6; index++) begin : g_step
    assign step[index] = step[index-1] & full[index-1];
  end

  // Step the upper segments
  for (genvar index = 1; index < 6; index++) begin : g_segment
    always_ff @(posedge clk) begin
      if (rst | clear) begin
        segment[index] <= 8'd0;
      end else if (step[index]) begin
        segment[index] <= segment[index] + 8'd1;
      end
    end
  end

  // Track the full segments that carry to a higher one
  for (genvar index = 1; index < 5; index++) begin : g_full
    always_ff @(posedge clk) begin
      if (rst | clear) begin
        full[index] <= 1'b0;
      end else if (step[index]) begin
        full[index] <= (segment[index] == 8'hFE);
      end
    end
  end

  assign value = {segment[5], segment[4], segment[3], segment[2], segment[1], segment[0]};

endmodule
