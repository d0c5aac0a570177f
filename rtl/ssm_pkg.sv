// Pipit-SSM shared definitions
package ssm_pkg;

  // slot time and stream widths
  localparam int SLOT_BITS   = 9;
  localparam int LAP_BITS    = 6;
  localparam int TIME_BITS   = LAP_BITS + SLOT_BITS;
  localparam int STREAM_BITS = 10;
  localparam int DISP_BITS   = 5;
  localparam int MAX_GAP     = 32000;

  // port states
  localparam logic [1:0] PORT_IDLE     = 2'd0;
  localparam logic [1:0] PORT_SEEDING  = 2'd1;
  localparam logic [1:0] PORT_RUNNING  = 2'd2;
  localparam logic [1:0] PORT_DRAINING = 2'd3;

  // header memory groups on the configuration master's port
  localparam logic [1:0] HMEM_TPL = 2'd0;
  localparam logic [1:0] HMEM_DSC = 2'd1;
  localparam logic [1:0] HMEM_LST = 2'd2;

  // modifier types
  localparam logic [1:0] MOD_OFF  = 2'd0;
  localparam logic [1:0] MOD_INC  = 2'd1;
  localparam logic [1:0] MOD_LFSR = 2'd2;
  localparam logic [1:0] MOD_LIST = 2'd3;

  // LFSR feedback, Galois form, right shift
  localparam logic [31:0] LFSR_TAPS = 32'h8020_0003;

  // ring to core FIFO word tags
  localparam logic [1:0] RX_HEADER = 2'd0;
  localparam logic [1:0] RX_DATA   = 2'd1;
  localparam logic [1:0] RX_CUT    = 2'd2;

  // counters
  localparam int CNT_FRAMES      = 0;
  localparam int CNT_VISITS      = 1;
  localparam int CNT_SPILL1      = 2;
  localparam int CNT_SPILL2      = 3;
  localparam int CNT_SPILL3      = 4;
  localparam int CNT_OVERFLOWS   = 5;
  localparam int CNT_LATE        = 6;
  localparam int CNT_LOST_TICKS  = 7;
  localparam int CNT_READY_STALL = 8;
  localparam int CNT_RING_ERRORS = 9;
  localparam int CNT_IGN_STARTS  = 10;
  localparam int NUM_COUNTERS    = 11;

endpackage
