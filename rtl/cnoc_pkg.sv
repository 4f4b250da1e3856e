// ============================================================================
// cnoc_pkg.sv : shared widths, sizes and direction codes
// ============================================================================

package cnoc_pkg;

  // Sizing
  localparam int unsigned FIFO_DEPTH   = 5;
  localparam int unsigned NUM_VCS      = 3;
  localparam int unsigned NUM_PORTS    = 5;
  localparam int unsigned NUM_ROUTERS  = 8;
  localparam int unsigned DATA_WIDTH   = 128;
  localparam int unsigned DEST_WIDTH   = 3;
  localparam int unsigned CONG_WIDTH   = 8;
  localparam int unsigned CREDIT_WIDTH = 4;
  localparam int unsigned TILE_CHAINS  = 4;

  // Stored flit: head, tail, error, dest, data
  localparam int unsigned ENTRY_WIDTH  = 3 + DEST_WIDTH + DATA_WIDTH;

  // Ring port roles (strap ring<k>_dir)
  localparam logic [1:0] DIR_XPLUS  = 2'd0;
  localparam logic [1:0] DIR_XMINUS = 2'd1;
  localparam logic [1:0] DIR_YPLUS  = 2'd2;
  localparam logic [1:0] DIR_YMINUS = 2'd3;

  // Physical port index
  localparam int unsigned PORT_LOCAL = 4;

  // Virtual channels
  localparam logic [1:0] VC_ESCAPE0  = 2'd0;
  localparam logic [1:0] VC_ESCAPE1  = 2'd1;
  localparam logic [1:0] VC_ADAPTIVE = 2'd2;

  // Stored flit field positions
  localparam int unsigned ENTRY_HEAD   = ENTRY_WIDTH - 1;
  localparam int unsigned ENTRY_TAIL   = ENTRY_WIDTH - 2;
  localparam int unsigned ENTRY_ERROR  = ENTRY_WIDTH - 3;
  localparam int unsigned ENTRY_DEST   = DATA_WIDTH;

  // Tile structure
  localparam int unsigned RING_PORTS   = 4;
  localparam int unsigned INPUT_VCS    = NUM_PORTS * NUM_VCS;
  localparam int unsigned COUNT_WIDTH  = $clog2(FIFO_DEPTH + 1);
  localparam int unsigned CREDIT_LIMIT = 15;

endpackage
