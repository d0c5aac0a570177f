// Asynchronous FIFO of eight words
module ssm_async_fifo #(
  parameter int WIDTH = 32
) (
  input  logic             wclk,
  input  logic             wrst,
  input  logic             wpush,
  input  logic [WIDTH-1:0] wdata,
  output logic             wfull,
  input  logic             rclk,
  input  logic             rrst,
  output logic             rvalid,
  output logic [WIDTH-1:0] rdata,
  input  logic             rpop
);

  // storage, in the write domain
  logic [WIDTH-1:0] words [8];

  // write pointer
  logic [3:0] write_binary;
  logic [3:0] write_binary_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_at_write;
  logic       write_accept;

  // read pointer
  logic [3:0] read_binary;
  logic [3:0] read_binary_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_at_read;
  logic       read_accept;

  // Cross each Gray pointer bit through its own synchroniser
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_cross
    ssm_sync u_read_to_write (
      .clk (wclk),
      .rst (wrst),
      .d   (read_gray[bit_index]),
      .q   (read_gray_at_write[bit_index])
    );

    ssm_sync u_write_to_read (
      .clk (rclk),
      .rst (rrst),
      .d   (write_gray[bit_index]),
      .q   (write_gray_at_read[bit_index])
    );
  end

  // Compare with the read pointer, wrap bits inverted
  assign wfull = (write_gray == {~read_gray_at_write[3:2], read_gray_at_write[1:0]});

  // Ignore a push into a full FIFO
  assign write_accept      = wpush & ~wfull;
  assign write_binary_next = write_binary + 4'd1;

  // Store the word
  always_ff @(posedge wclk) begin
    if (write_accept) begin
      words[write_binary[2:0]] <= wdata;
    end
  end

  // Advance the write pointer
  always_ff @(posedge wclk) begin
    if (wrst) begin
      write_binary <= 4'd0;
      write_gray   <= 4'd0;
    end else if (write_accept) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Show the oldest word while the pointers differ
  assign rvalid = (read_gray != write_gray_at_read);

  // Select the word by the read pointer
  // A word is stored at least two read clocks before the reader can take it.
  assign rdata = words[read_binary[2:0]];

  assign read_accept      = rpop & rvalid;
  assign read_binary_next = read_binary + 4'd1;

  // Advance the read pointer
  always_ff @(posedge rclk) begin
    if (rrst) begin
      read_binary <= 4'd0;
      read_gray   <= 4'd0;
    end else if (read_accept) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
