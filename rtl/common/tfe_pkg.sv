// Shared sizes and field layouts of the texture-address front end.
package tfe_pkg;

  // SIZES
  localparam int QUAD_LANES = 4;
  localparam int LINE_BITS = 34;
  localparam int SLOT_BITS = 8;
  localparam int SLOTS = 256;
  localparam int BANKS = 8;
  localparam int SLICES = 4;
  localparam int REQ_PORTS = 2;
  localparam int LINK_CREDITS = 6;
  localparam int LANE_DATA_BITS = 128;
  localparam int DESC_BITS = 256;
  localparam int MAP_WORDS = 128;
  localparam int DESC_WORDS = 64;
  localparam int FIFO_WORDS = 128;
  localparam int MACROS_PER_SLICE = 5;

  // SCAN
  localparam int SLICE_SCAN_CHAINS = 12;
  localparam int SPINE_CLK_CHAINS = 11;
  localparam int SPINE_PCLK_CHAINS = 1;
  localparam int CLUSTER_SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + SPINE_CLK_CHAINS + SPINE_PCLK_CHAINS;

  // QUAD FIELDS
  localparam int QUAD_COORD_BITS = 64 * QUAD_LANES;  // lane l: u at [64l +: 32], v at [64l+32 +: 32]
  localparam int TILE_BITS = 6;
  localparam int DESC_INDEX_BITS = 6;

  // LANE DATA FIELDS
  localparam int LANE_FIELD_BITS = 28;
  localparam int LANE_FIELD_BASE = 16;

  // LOAD TARGETS
  localparam logic [1:0] LOAD_MAP_EYE0 = 2'd0;
  localparam logic [1:0] LOAD_MAP_EYE1 = 2'd1;
  localparam logic [1:0] LOAD_DESCRIPTOR = 2'd2;

  // MACRO NUMBERS WITHIN A SLICE
  localparam int MACRO_MAP_EYE0 = 0;
  localparam int MACRO_MAP_EYE1 = 1;
  localparam int MACRO_DESCRIPTOR = 2;
  localparam int MACRO_FIFO_BANK0 = 3;
  localparam int MACRO_FIFO_BANK1 = 4;

endpackage
