// Scheduler retry queue
module ssm_retry_queue (
  input  logic        clk,
  input  logic        rst,

  // visit that found no room
  input  logic        push,
  input  logic [9:0]  push_stream,
  input  logic [14:0] push_target,
  input  logic [14:0] push_start,

  // head retried: taken to the search, then placed or moved on
  output logic        head_ready,
  output logic [9:0]  head_stream,
  output logic [14:0] head_target,
  output logic [14:0] head_start,
  input  logic        head_take,
  input  logic        head_placed,
  input  logic        head_missed,
  input  logic [14:0] head_next_start,

  output logic [3:0]  count_next,
  output logic        empty
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][9:0]  entry_stream;
  logic [DEPTH-1:0][14:0] entry_target;
  logic [DEPTH-1:0][14:0] entry_start;
  logic [2:0]             head;
  logic [2:0]             tail;
  logic [3:0]             count;
  logic                   in_flight;

  assign empty       = (count == 4'd0);
  assign head_ready  = ~empty & ~in_flight;
  assign head_stream = entry_stream[head];
  assign head_target = entry_target[head];
  assign head_start  = entry_start[head];
  assign count_next  = count + {3'b000, push} - {3'b000, head_placed};

  // pointers and the head's search in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      head      <= 3'd0;
      tail      <= 3'd0;
      count     <= 4'd0;
      in_flight <= 1'b0;
    end else begin
      head      <= head + {2'b00, head_placed};
      tail      <= tail + {2'b00, push};
      count     <= count_next;
      if (head_take) begin
        in_flight <= 1'b1;
      end else if (head_placed || head_missed) begin
        in_flight <= 1'b0;
      end
    end
  end

  // store a new entry; a missed head searches the next four slots
  // Each entry has its own enable: a write at a variable index of a packed
  // array is simulated wrongly after some netlist writers.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (push && (tail == 3'(entry))) begin
        entry_stream[entry] <= push_stream;
        entry_target[entry] <= push_target;
        entry_start[entry]  <= push_start;
      end
      if (head_missed && (head == 3'(entry))) begin
        entry_start[entry] <= head_next_start;
      end
    end
  end

  // the retry queue never overflows
  assert_retry_queue_no_overflow: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    push |-> (count < 4'(DEPTH))
  );

endmodule
