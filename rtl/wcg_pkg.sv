package wcg_pkg;

  // slice sizing
  localparam int LINE_ENTRIES = 24;
  localparam int BUFFER_ROWS = 64;

  // credit pools
  localparam int DIST_CREDITS = 6;
  localparam int RET_CREDITS = 6;
  localparam int MESH_CREDITS = 8;
  localparam int RECORD_SLOTS = 9;

  // port widths
  localparam int ADDR_BITS = 40;
  localparam int BEAT_BYTES = 32;
  localparam int FLIT_BITS = 256;
  localparam int LANE_BITS = 16;
  localparam int FLIT_LANES = 16;
  localparam int LINE_ELEMENTS = 32;
  localparam int LINE_BYTES = 64;
  localparam int SCAN_CHAINS = 8;

  // record format
  localparam int HEADER_LANES = 8;
  localparam int BITMAP_LANES = 2;
  localparam int MAX_PACKET_FLITS = 8;

  // configuration registers
  localparam logic [6:0] REG_DEST_MAP = 7'h00;
  localparam logic [6:0] REG_MAP_SHIFT = 7'h40;
  localparam logic [6:0] REG_AGE_LIMIT = 7'h41;
  localparam logic [6:0] REG_TICK_PERIOD = 7'h42;
  localparam logic [6:0] REG_FILL_LIMIT = 7'h43;
  localparam logic [6:0] REG_FLUSH = 7'h44;
  localparam logic [6:0] REG_MESH_CREDITS = 7'h45;

  localparam int RESET_MAP_SHIFT = 12;
  localparam int RESET_AGE_LIMIT = 16;
  localparam int RESET_TICK_PERIOD = 256;
  localparam int RESET_FILL_LIMIT = 64;

endpackage
