package vps_pkg;

  // sizes
  localparam int VIEWPORTS = 16;
  localparam int CONTEXTS = 8;
  localparam int BANKS = 2;
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = VIEWPORTS * TILE_SCAN_CHAINS + 1;
  localparam int AHB_SCAN_CHAIN = TOP_SCAN_CHAINS - 1;
  localparam int RECORD_CREDITS = 32;
  localparam int REPLAY_DEPTH = 16;

  // fixed point and edge widths
  localparam int FIX_W = 24;
  localparam int SLOPE_W = 25;
  localparam int CONST_W = 51;
  localparam int EDGE_W = 2 * SLOPE_W + CONST_W;
  localparam int BOX_W = 64;
  localparam int TILE_REC_W = 3 * EDGE_W + BOX_W;
  localparam int SLOT_W = TILE_REC_W + 4;
  localparam int REC_W = 383;

  // record fields
  localparam int REC_EDGE0_LSB = 0;
  localparam int REC_EDGE1_LSB = EDGE_W;
  localparam int REC_EDGE2_LSB = 2 * EDGE_W;
  localparam int REC_XMIN_LSB = 3 * EDGE_W;
  localparam int REC_YMIN_LSB = REC_XMIN_LSB + 16;
  localparam int REC_XMAX_LSB = REC_XMIN_LSB + 32;
  localparam int REC_YMAX_LSB = REC_XMIN_LSB + 48;
  localparam int REC_VIEWPORT_LSB = TILE_REC_W;
  localparam int REC_CONTEXT_LSB = REC_VIEWPORT_LSB + 4;
  localparam int REC_SERIAL_LSB = REC_CONTEXT_LSB + 3;
  localparam int REC_LAST_BIT = REC_SERIAL_LSB + 8;

  // viewport state word, as loaded into a tile bank
  localparam int STATE_W = 192;
  localparam int STATE_SCALE_X_LSB = 0;
  localparam int STATE_SCALE_Y_LSB = 32;
  localparam int STATE_OFFSET_X_LSB = 64;
  localparam int STATE_OFFSET_Y_LSB = 96;
  localparam int STATE_SCISSOR_LSB = 128;

  // status token kinds
  localparam logic [1:0] TOKEN_DROP = 2'd0;
  localparam logic [1:0] TOKEN_RECORD = 2'd1;
  localparam logic [1:0] TOKEN_CLIP = 2'd2;

  // ahb register map
  localparam logic [1:0] AHB_REGION_SCALE = 2'd0;
  localparam logic [1:0] AHB_REGION_OFFSET = 2'd1;
  localparam logic [1:0] AHB_REGION_SCISSOR = 2'd2;
  localparam logic [1:0] AHB_REGION_CONTROL = 2'd3;
  localparam logic [11:0] AHB_CLIP_ERRORS = 12'hC00;
  localparam logic [11:0] AHB_FRAME_ERRORS = 12'hC04;
  localparam logic [11:0] AHB_BANK_STATUS = 12'hC08;

endpackage
