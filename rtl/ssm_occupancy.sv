// Calendar occupancy array
module ssm_occupancy (
  input  logic            clk,
  input  logic            rst,
  input  logic            clear_all,

  // slot read by the scan
  input  logic [8:0]      snapshot_slot,
  output logic [3:0]      snapshot_bits,

  // four slots from a search start, one in each bank
  input  logic [8:0]      window_start,
  output logic [3:0][6:0] window_row,
  output logic [3:0][3:0] window_bits,

  // entry taken by a placement
  input  logic            set_valid,
  input  logic [8:0]      set_slot,
  input  logic [1:0]      set_entry,

  // entries leaving as due
  input  logic [8:0]      clear_slot,
  input  logic [3:0]      clear_mask
);

  // one bit per entry: slot s is bank s[1:0], row s[8:2]
  logic [3:0][127:0][3:0] occupied;

  // read the scan's slot
  assign snapshot_bits = occupied[snapshot_slot[1:0]][snapshot_slot[8:2]];

  // banks before the start's bank take the next row
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      window_row[bank]  = window_start[8:2] + {6'd0, (2'(bank) < window_start[1:0])};
      window_bits[bank] = occupied[bank][window_row[bank]];
    end
  end

  // the entry bit that a placement sets
  logic [3:0] set_bits;

  always_comb begin
    set_bits = '0;
    for (int entry = 0; entry < 4; entry++) begin
      if (set_valid && (set_entry == 2'(entry))) begin
        set_bits[entry] = 1'b1;
      end
    end
  end

  // One register for each slot: clear its due entries, then set the placed one
  // Each slot decodes its own address. Written as one 2,048-bit next state,
  // the array became a single expression that a C++ compiler took over an hour
  // to build in the mutant check's simulation; by slot it builds in seconds.
  for (genvar slot = 0; slot < 512; slot++) begin : gen_slot
    logic [3:0] bits;
    logic       cleared;
    logic       placed;

    assign cleared = (clear_slot == 9'(slot));
    assign placed  = (set_slot == 9'(slot));

    always_ff @(posedge clk) begin
      if (rst || clear_all) begin
        bits <= '0;
      end else if (cleared || placed) begin
        bits <= (bits & ~(cleared ? clear_mask : 4'b0000)) | (placed ? set_bits : 4'b0000);
      end
    end

    assign occupied[slot % 4][slot / 4] = bits;
  end

endmodule
