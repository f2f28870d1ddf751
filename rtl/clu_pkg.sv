package clu_pkg;

  // sizing
  localparam int NUM_SEEDS      = 12;
  localparam int NUM_WEDGES     = 8;

  // routing and events
  localparam int BOUNDARY_WIDTH = 64;
  localparam int CELL_CAP       = 256;
  localparam int FIFO_DEPTH     = 8;
  localparam int MIN_EVENT_GAP  = 24;

  // power sequence
  localparam int SETTLE_CYCLES  = 64;
  localparam int RESET_CYCLES   = 16;

  // partition interface
  localparam int WEDGE_CREDITS  = 8;
  localparam int CELL_BUFFERS   = 3;
  localparam int HIST_BANKS     = 2;
  localparam int SCAN_CHAINS    = 4;
  localparam int TOP_SCAN_PORTS = 37;

  // field widths
  localparam int ENERGY_BITS    = 18;
  localparam int RZ_BITS        = 12;
  localparam int PHI_BITS       = 12;
  localparam int LAYER_BITS     = 6;
  localparam int CELL_BITS      = 48;
  localparam int BIN_BITS       = 16;
  localparam int SMOOTH_BITS    = 18;
  localparam int COUNT_BITS     = 9;
  localparam int SUM_E_BITS     = 26;
  localparam int SUM_ERZ_BITS   = 38;
  localparam int SUM_EPHI_BITS  = 36;
  localparam int SUM_ELAYER_BITS  = 32;
  localparam int SUM_ELAYER2_BITS = 38;
  localparam int RECORD_BITS    = 184;

  // output word types
  localparam logic [1:0] WORD_CLUSTER       = 2'b01;
  localparam logic [1:0] WORD_WEDGE_TRAILER = 2'b10;
  localparam logic [1:0] WORD_EVENT_TRAILER = 2'b11;

  // register reset values
  localparam logic [3:0]  HIST_SHIFT_RESET     = 4'd4;
  localparam logic [17:0] SEED_THRESHOLD_RESET = 18'd1024;
  localparam logic [15:0] RADIUS_SQ_RESET      = 16'd2048;
  localparam logic [31:0] BLOCK_ID             = 32'h434C_5530;

endpackage
