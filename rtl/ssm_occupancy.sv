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
  logic [3:0][127:0][3:0] occupied_next;

  // read the scan's slot
  assign snapshot_bits = occupied[snapshot_slot[1:0]][snapshot_slot[8:2]];

  // banks before the start's bank take the next row
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      window_row[bank]  = window_start[8:2] + {6'd0, (2'(bank) < window_start[1:0])};
      window_bits[bank] = occupied[bank][window_row[bank]];
    end
  end

  // clear due entries and set the placed one
  // The slot decoder is written out: a write at a variable index of a packed
  // array is simulated wrongly after some netlist writers.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int row = 0; row < 128; row++) begin
        occupied_next[bank][row] = occupied[bank][row];
        if ((clear_slot[1:0] == 2'(bank)) && (clear_slot[8:2] == 7'(row))) begin
          occupied_next[bank][row] = occupied[bank][row] & ~clear_mask;
        end
        for (int entry = 0; entry < 4; entry++) begin
          if (set_valid && (set_slot[1:0] == 2'(bank)) && (set_slot[8:2] == 7'(row)) && (set_entry == 2'(entry))) begin
            occupied_next[bank][row][entry] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear_all) begin
      occupied <= '0;
    end else begin
      occupied <= occupied_next;
    end
  end

endmodule
