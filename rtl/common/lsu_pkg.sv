package lsu_pkg;

  // encoder sizing, 4 or 8
  localparam int PIXELS_PER_CYCLE = 4;

  // core ops
  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;

  // metadata codes
  localparam logic [3:0] META_CLEAR = 4'd0;
  localparam logic [3:0] META_RAW = 4'd8;

  // configuration bus addresses
  localparam logic [1:0] CFG_CTRL = 2'd0;
  localparam logic [1:0] CFG_CLEAR_COLOR = 2'd1;
  localparam logic [1:0] CFG_META_BASE = 2'd2;

  // register map
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_CLEAR_COLOR = 8'h08;
  localparam logic [7:0] REG_META_BASE = 8'h0C;

  // L2 credits after reset
  localparam int L2_READ_CREDITS = 16;
  localparam int L2_WRITE_CREDITS = 16;

  // read identifiers inside a slice
  localparam logic [2:0] READ_ID_META = 3'd4;

  // metadata cache operations
  localparam logic [1:0] META_OP_READ = 2'd0;
  localparam logic [1:0] META_OP_WRITEBACK = 2'd1;
  localparam logic [1:0] META_OP_FLUSH = 2'd2;

  // block states
  localparam logic [1:0] BLOCK_ABSENT = 2'd0;
  localparam logic [1:0] BLOCK_FILL = 2'd1;
  localparam logic [1:0] BLOCK_CLEAN = 2'd2;
  localparam logic [1:0] BLOCK_DIRTY = 2'd3;

  // sizes
  localparam int TILE_TAG_BITS = 27;
  localparam int BLOCK_ADDR_BITS = 33;
  localparam int SECTOR_ADDR_BITS = 35;

endpackage
