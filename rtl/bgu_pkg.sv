// Sizes, entry fields and register addresses shared by the RTL and the testbench.
package bgu_pkg;

  // SIZING
  localparam int LANES = 4;
  localparam int PASSES_PER_GROUP = 8 / LANES;

  // ENTRY FIELDS
  localparam int ENTRY_W = 64;
  localparam int OX_LSB = 32;
  localparam int OY_LSB = 35;
  localparam int TILE_X_LSB = 38;
  localparam int TILE_Y_LSB = 44;
  localparam int CAMERA_LSB = 50;
  localparam int SLOT_BIT = 53;
  localparam int CELL_LSB = 54;
  localparam int RESERVED_LSB = 60;

  // CHUNKS, TILES, BUCKETS
  localparam int CHUNK_ENTRIES = 128;
  localparam int CELLS = 64;
  localparam int BUCKETS = 16;
  localparam int TILE_BEATS = 64;
  localparam int GROUPS = 4;

  // REGISTER ADDRESSES
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CORE = 6'h01;
  localparam logic [5:0] ADDR_CTRL = 6'h02;
  localparam logic [5:0] ADDR_STATUS = 6'h03;
  localparam logic [5:0] ADDR_SCALE = 6'h04;
  localparam logic [5:0] ADDR_BASE = 6'h08;
  localparam logic [5:0] ADDR_PITCH = 6'h10;
  localparam logic [5:0] ADDR_ENTRIES = 6'h20;
  localparam logic [5:0] ADDR_ILLEGAL = 6'h21;
  localparam logic [5:0] ADDR_DUPLICATE = 6'h22;
  localparam logic [5:0] ADDR_SPILL = 6'h23;
  localparam logic [5:0] ADDR_CHUNKS = 6'h24;
  localparam logic [5:0] ADDR_READ_ERR = 6'h25;
  localparam logic [15:0] ID_PRODUCT = 16'h4247;
  localparam logic [7:0] ID_VERSION = 8'h01;     // drawn as tie cells in bgu_revision
  localparam logic [31:0] ID_VALUE = {ID_PRODUCT, ID_VERSION, 8'(LANES)};

endpackage
