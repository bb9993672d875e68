// Olivewood-RTU shared sizes, field positions and tile timing
package rtu_pkg;

  // sizing
  localparam int TILES = 12;
  localparam int ROW_TILES = TILES / 2;
  localparam int SLOTS = 256;
  localparam int STACK_DEPTH = 8;
  localparam int TRAIL_LEVELS = 72;
  localparam int SCAN_CHAINS = TILES + 4;

  // tile engine timing, in cycles from the first beat at the tile's ports
  localparam int NODE_INTERVAL = 12;
  localparam int NODE_LATENCY = 28;
  localparam int TRI_INTERVAL = 48;
  localparam int TRI_GAP = 60;
  localparam int TRI_LATENCY = 65;

  // item kinds, as in work_kind and the tag's top bit
  localparam logic KIND_NODE = 1'b0;
  localparam logic KIND_TRI = 1'b1;

  // child reference kinds, bits 31:30 of a reference
  localparam logic [1:0] REF_EMPTY = 2'd0;
  localparam logic [1:0] REF_NODE = 2'd1;
  localparam logic [1:0] REF_TRI = 2'd2;

  // ray port word
  localparam int RAY_ORIGIN_LSB = 0;
  localparam int RAY_RCP_LSB = 96;
  localparam int RAY_SHEAR_LSB = 192;
  localparam int RAY_TMIN_LSB = 288;
  localparam int RAY_TMAX_LSB = 320;
  localparam int RAY_TIME_LSB = 352;
  localparam int RAY_PERM_LSB = 364;
  localparam int RAY_TAG_LSB = 368;

  // ray sideband on the spine, 272 bits sent as two halves of 136
  localparam int SIDE_BITS = 272;
  localparam int SIDE_HALF = 136;
  localparam int SIDE_ORIGIN_LSB = 0;
  localparam int SIDE_DIR_LSB = 96;
  localparam int SIDE_TMIN_LSB = 192;
  localparam int SIDE_TMAX_LSB = 224;
  localparam int SIDE_TIME_LSB = 256;
  localparam int SIDE_PERM_LSB = 268;

  // hit record on the hit port
  localparam int HIT_T_LSB = 0;
  localparam int HIT_PRIM_LSB = 32;
  localparam int HIT_U_LSB = 64;
  localparam int HIT_V_LSB = 96;
  localparam int HIT_TAG_LSB = 128;
  localparam int HIT_FLAG_BIT = 144;
  localparam int HIT_RESTART_BIT = 145;

  // register offsets on the AXI4-Lite port
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_BVH_ROOT = 8'h08;
  localparam logic [7:0] REG_BVH_ROOT_ACTIVE = 8'h0c;
  localparam logic [7:0] REG_RAYS_IN = 8'h10;
  localparam logic [7:0] REG_HITS_OUT = 8'h14;
  localparam logic [7:0] REG_NODE_ITEMS = 8'h18;
  localparam logic [7:0] REG_TRI_ITEMS = 8'h1c;
  localparam logic [7:0] REG_RESTARTS = 8'h20;
  localparam logic [7:0] REG_FILL_DISCARDS = 8'h24;
  localparam logic [7:0] REG_FILL_STALLS = 8'h28;

endpackage
