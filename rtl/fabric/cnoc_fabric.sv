// ============================================================================
// cnoc_fabric.sv : fabric top, eight router tiles and their links
// ============================================================================

module cnoc_fabric
  import cnoc_pkg::*;
  import cnoc_site_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    pclk,
  input  logic                    presetn,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [36:0]             scan_in,
  output logic [36:0]             scan_out,

  // Local port 0
  input  logic                    loc0_in_valid,
  input  logic [1:0]              loc0_in_vc,
  input  logic                    loc0_in_head,
  input  logic                    loc0_in_tail,
  input  logic                    loc0_in_error,
  input  logic [DEST_WIDTH-1:0]   loc0_in_dest,
  input  logic [DATA_WIDTH-1:0]   loc0_in_data,
  input  logic                    loc0_in_ready,
  output logic [NUM_VCS-1:0]      loc0_in_credit,
  output logic                    loc0_out_valid,
  output logic [1:0]              loc0_out_vc,
  output logic                    loc0_out_head,
  output logic                    loc0_out_tail,
  output logic                    loc0_out_error,
  output logic [DEST_WIDTH-1:0]   loc0_out_dest,
  output logic [DATA_WIDTH-1:0]   loc0_out_data,
  output logic                    loc0_out_ready,
  input  logic [NUM_VCS-1:0]      loc0_out_credit,

  // Local port 1
  input  logic                    loc1_in_valid,
  input  logic [1:0]              loc1_in_vc,
  input  logic                    loc1_in_head,
  input  logic                    loc1_in_tail,
  input  logic                    loc1_in_error,
  input  logic [DEST_WIDTH-1:0]   loc1_in_dest,
  input  logic [DATA_WIDTH-1:0]   loc1_in_data,
  input  logic                    loc1_in_ready,
  output logic [NUM_VCS-1:0]      loc1_in_credit,
  output logic                    loc1_out_valid,
  output logic [1:0]              loc1_out_vc,
  output logic                    loc1_out_head,
  output logic                    loc1_out_tail,
  output logic                    loc1_out_error,
  output logic [DEST_WIDTH-1:0]   loc1_out_dest,
  output logic [DATA_WIDTH-1:0]   loc1_out_data,
  output logic                    loc1_out_ready,
  input  logic [NUM_VCS-1:0]      loc1_out_credit,

  // Local port 2
  input  logic                    loc2_in_valid,
  input  logic [1:0]              loc2_in_vc,
  input  logic                    loc2_in_head,
  input  logic                    loc2_in_tail,
  input  logic                    loc2_in_error,
  input  logic [DEST_WIDTH-1:0]   loc2_in_dest,
  input  logic [DATA_WIDTH-1:0]   loc2_in_data,
  input  logic                    loc2_in_ready,
  output logic [NUM_VCS-1:0]      loc2_in_credit,
  output logic                    loc2_out_valid,
  output logic [1:0]              loc2_out_vc,
  output logic                    loc2_out_head,
  output logic                    loc2_out_tail,
  output logic                    loc2_out_error,
  output logic [DEST_WIDTH-1:0]   loc2_out_dest,
  output logic [DATA_WIDTH-1:0]   loc2_out_data,
  output logic                    loc2_out_ready,
  input  logic [NUM_VCS-1:0]      loc2_out_credit,

  // Local port 3
  input  logic                    loc3_in_valid,
  input  logic [1:0]              loc3_in_vc,
  input  logic                    loc3_in_head,
  input  logic                    loc3_in_tail,
  input  logic                    loc3_in_error,
  input  logic [DEST_WIDTH-1:0]   loc3_in_dest,
  input  logic [DATA_WIDTH-1:0]   loc3_in_data,
  input  logic                    loc3_in_ready,
  output logic [NUM_VCS-1:0]      loc3_in_credit,
  output logic                    loc3_out_valid,
  output logic [1:0]              loc3_out_vc,
  output logic                    loc3_out_head,
  output logic                    loc3_out_tail,
  output logic                    loc3_out_error,
  output logic [DEST_WIDTH-1:0]   loc3_out_dest,
  output logic [DATA_WIDTH-1:0]   loc3_out_data,
  output logic                    loc3_out_ready,
  input  logic [NUM_VCS-1:0]      loc3_out_credit,

  // Local port 4
  input  logic                    loc4_in_valid,
  input  logic [1:0]              loc4_in_vc,
  input  logic                    loc4_in_head,
  input  logic                    loc4_in_tail,
  input  logic                    loc4_in_error,
  input  logic [DEST_WIDTH-1:0]   loc4_in_dest,
  input  logic [DATA_WIDTH-1:0]   loc4_in_data,
  input  logic                    loc4_in_ready,
  output logic [NUM_VCS-1:0]      loc4_in_credit,
  output logic                    loc4_out_valid,
  output logic [1:0]              loc4_out_vc,
  output logic                    loc4_out_head,
  output logic                    loc4_out_tail,
  output logic                    loc4_out_error,
  output logic [DEST_WIDTH-1:0]   loc4_out_dest,
  output logic [DATA_WIDTH-1:0]   loc4_out_data,
  output logic                    loc4_out_ready,
  input  logic [NUM_VCS-1:0]      loc4_out_credit,

  // Local port 5
  input  logic                    loc5_in_valid,
  input  logic [1:0]              loc5_in_vc,
  input  logic                    loc5_in_head,
  input  logic                    loc5_in_tail,
  input  logic                    loc5_in_error,
  input  logic [DEST_WIDTH-1:0]   loc5_in_dest,
  input  logic [DATA_WIDTH-1:0]   loc5_in_data,
  input  logic                    loc5_in_ready,
  output logic [NUM_VCS-1:0]      loc5_in_credit,
  output logic                    loc5_out_valid,
  output logic [1:0]              loc5_out_vc,
  output logic                    loc5_out_head,
  output logic                    loc5_out_tail,
  output logic                    loc5_out_error,
  output logic [DEST_WIDTH-1:0]   loc5_out_dest,
  output logic [DATA_WIDTH-1:0]   loc5_out_data,
  output logic                    loc5_out_ready,
  input  logic [NUM_VCS-1:0]      loc5_out_credit,

  // Local port 6
  input  logic                    loc6_in_valid,
  input  logic [1:0]              loc6_in_vc,
  input  logic                    loc6_in_head,
  input  logic                    loc6_in_tail,
  input  logic                    loc6_in_error,
  input  logic [DEST_WIDTH-1:0]   loc6_in_dest,
  input  logic [DATA_WIDTH-1:0]   loc6_in_data,
  input  logic                    loc6_in_ready,
  output logic [NUM_VCS-1:0]      loc6_in_credit,
  output logic                    loc6_out_valid,
  output logic [1:0]              loc6_out_vc,
  output logic                    loc6_out_head,
  output logic                    loc6_out_tail,
  output logic                    loc6_out_error,
  output logic [DEST_WIDTH-1:0]   loc6_out_dest,
  output logic [DATA_WIDTH-1:0]   loc6_out_data,
  output logic                    loc6_out_ready,
  input  logic [NUM_VCS-1:0]      loc6_out_credit,

  // Local port 7
  input  logic                    loc7_in_valid,
  input  logic [1:0]              loc7_in_vc,
  input  logic                    loc7_in_head,
  input  logic                    loc7_in_tail,
  input  logic                    loc7_in_error,
  input  logic [DEST_WIDTH-1:0]   loc7_in_dest,
  input  logic [DATA_WIDTH-1:0]   loc7_in_data,
  input  logic                    loc7_in_ready,
  output logic [NUM_VCS-1:0]      loc7_in_credit,
  output logic                    loc7_out_valid,
  output logic [1:0]              loc7_out_vc,
  output logic                    loc7_out_head,
  output logic                    loc7_out_tail,
  output logic                    loc7_out_error,
  output logic [DEST_WIDTH-1:0]   loc7_out_dest,
  output logic [DATA_WIDTH-1:0]   loc7_out_data,
  output logic                    loc7_out_ready,
  input  logic [NUM_VCS-1:0]      loc7_out_credit,

  // APB
  input  logic [11:0]             apb_paddr,
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr
);

  localparam int unsigned NUM_COUNTERS  = NUM_ROUTERS * NUM_PORTS + NUM_ROUTERS;
  localparam int unsigned COUNTER_WIDTH = 48;
  localparam int unsigned INDEX_WIDTH   = 6;
  localparam int unsigned TILE_SCAN     = NUM_ROUTERS * TILE_CHAINS;

  // ===========================================================================
  // Torus geometry
  // ===========================================================================

  function automatic logic [1:0] node_x(int r);
    node_x = 2'(r % 4);
  endfunction

  function automatic logic node_y(int r);
    node_y = 1'(r / 4);
  endfunction

  // Router one hop away from r in direction dir
  function automatic int neighbour(int r, logic [1:0] dir);
    int x;
    int y;
    x = r % 4;
    y = r / 4;
    case (dir)
      DIR_XPLUS:  neighbour = 4 * y + (x + 1) % 4;
      DIR_XMINUS: neighbour = 4 * y + (x + 3) % 4;
      // A Y ring has two nodes, so Y+ and Y- lead to the same router
      default:    neighbour = 4 * (1 - y) + x;
    endcase
  endfunction

  function automatic bit has_station(logic [2:0] r, logic [1:0] k);
    has_station = STRETCHED[r][k];
  endfunction

  function automatic bit has_channel_stage(logic [2:0] r);
    has_channel_stage = LOCAL_CHANNEL[r];
  endfunction

  function automatic int peer_router(logic [2:0] r, logic [1:0] k);
    peer_router = neighbour(int'(r), RING_DIR[r][k]);
  endfunction

  // The far end of a link is the neighbour's port playing the opposite role.
  // X+ and X- differ in bit 0, as do Y+ and Y-.
  function automatic int peer_port(logic [2:0] r, logic [1:0] k);
    logic [2:0] n;
    n = 3'(neighbour(int'(r), RING_DIR[r][k]));
    peer_port = -1;
    for (int j = 0; j < RING_PORTS; j++) begin
      if (RING_DIR[n][j] == (RING_DIR[r][k] ^ 2'd1)) begin
        peer_port = j;
      end
    end
  endfunction

  // ===========================================================================
  // Reset
  // ===========================================================================

  logic                   fabric_rst_sync_n;
  logic                   apb_rst_sync_n;
  logic [NUM_ROUTERS-1:0] tile_rst_n;
  logic [NUM_ROUTERS-1:0] port_rst_n;
  logic                   counter_rst_n;

  cnoc_reset_sync u_fabric_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (fabric_rst_sync_n)
  );

  cnoc_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (apb_rst_sync_n)
  );

  // One fan-out copy per tile and unit, placed beside it. The copies are
  // equal by design and must be kept apart in synthesis.
  always_ff @(posedge clk) begin
    tile_rst_n    <= {NUM_ROUTERS{fabric_rst_sync_n}};
    port_rst_n    <= {NUM_ROUTERS{fabric_rst_sync_n}};
    counter_rst_n <= fabric_rst_sync_n;
  end

  // ===========================================================================
  // Scan
  // ===========================================================================

  // Chains 32 to 36 belong to the top's own flops and are stitched in the
  // layout flow, so the RTL ties their outputs low.
  logic [36:TILE_SCAN] unused_scan_in;

  assign unused_scan_in         = scan_in[36:TILE_SCAN];
  assign scan_out[36:TILE_SCAN] = '0;

  // ===========================================================================
  // Local port pins
  // ===========================================================================

  logic                  pin_in_valid   [NUM_ROUTERS];
  logic [1:0]            pin_in_vc      [NUM_ROUTERS];
  logic                  pin_in_head    [NUM_ROUTERS];
  logic                  pin_in_tail    [NUM_ROUTERS];
  logic                  pin_in_error   [NUM_ROUTERS];
  logic [DEST_WIDTH-1:0] pin_in_dest    [NUM_ROUTERS];
  logic [DATA_WIDTH-1:0] pin_in_data    [NUM_ROUTERS];
  logic                  pin_in_ready   [NUM_ROUTERS];
  logic [NUM_VCS-1:0]    pin_in_credit  [NUM_ROUTERS];
  logic                  pin_out_valid  [NUM_ROUTERS];
  logic [1:0]            pin_out_vc     [NUM_ROUTERS];
  logic                  pin_out_head   [NUM_ROUTERS];
  logic                  pin_out_tail   [NUM_ROUTERS];
  logic                  pin_out_error  [NUM_ROUTERS];
  logic [DEST_WIDTH-1:0] pin_out_dest   [NUM_ROUTERS];
  logic [DATA_WIDTH-1:0] pin_out_data   [NUM_ROUTERS];
  logic                  pin_out_ready  [NUM_ROUTERS];
  logic [NUM_VCS-1:0]    pin_out_credit [NUM_ROUTERS];

  // Local port 0
  assign pin_in_valid[0]    = loc0_in_valid;
  assign pin_in_vc[0]       = loc0_in_vc;
  assign pin_in_head[0]     = loc0_in_head;
  assign pin_in_tail[0]     = loc0_in_tail;
  assign pin_in_error[0]    = loc0_in_error;
  assign pin_in_dest[0]     = loc0_in_dest;
  assign pin_in_data[0]     = loc0_in_data;
  assign pin_in_ready[0]    = loc0_in_ready;
  assign loc0_in_credit     = pin_in_credit[0];
  assign loc0_out_valid     = pin_out_valid[0];
  assign loc0_out_vc        = pin_out_vc[0];
  assign loc0_out_head      = pin_out_head[0];
  assign loc0_out_tail      = pin_out_tail[0];
  assign loc0_out_error     = pin_out_error[0];
  assign loc0_out_dest      = pin_out_dest[0];
  assign loc0_out_data      = pin_out_data[0];
  assign loc0_out_ready     = pin_out_ready[0];
  assign pin_out_credit[0]  = loc0_out_credit;

  // Local port 1
  assign pin_in_valid[1]    = loc1_in_valid;
  assign pin_in_vc[1]       = loc1_in_vc;
  assign pin_in_head[1]     = loc1_in_head;
  assign pin_in_tail[1]     = loc1_in_tail;
  assign pin_in_error[1]    = loc1_in_error;
  assign pin_in_dest[1]     = loc1_in_dest;
  assign pin_in_data[1]     = loc1_in_data;
  assign pin_in_ready[1]    = loc1_in_ready;
  assign loc1_in_credit     = pin_in_credit[1];
  assign loc1_out_valid     = pin_out_valid[1];
  assign loc1_out_vc        = pin_out_vc[1];
  assign loc1_out_head      = pin_out_head[1];
  assign loc1_out_tail      = pin_out_tail[1];
  assign loc1_out_error     = pin_out_error[1];
  assign loc1_out_dest      = pin_out_dest[1];
  assign loc1_out_data      = pin_out_data[1];
  assign loc1_out_ready     = pin_out_ready[1];
  assign pin_out_credit[1]  = loc1_out_credit;

  // Local port 2
  assign pin_in_valid[2]    = loc2_in_valid;
  assign pin_in_vc[2]       = loc2_in_vc;
  assign pin_in_head[2]     = loc2_in_head;
  assign pin_in_tail[2]     = loc2_in_tail;
  assign pin_in_error[2]    = loc2_in_error;
  assign pin_in_dest[2]     = loc2_in_dest;
  assign pin_in_data[2]     = loc2_in_data;
  assign pin_in_ready[2]    = loc2_in_ready;
  assign loc2_in_credit     = pin_in_credit[2];
  assign loc2_out_valid     = pin_out_valid[2];
  assign loc2_out_vc        = pin_out_vc[2];
  assign loc2_out_head      = pin_out_head[2];
  assign loc2_out_tail      = pin_out_tail[2];
  assign loc2_out_error     = pin_out_error[2];
  assign loc2_out_dest      = pin_out_dest[2];
  assign loc2_out_data      = pin_out_data[2];
  assign loc2_out_ready     = pin_out_ready[2];
  assign pin_out_credit[2]  = loc2_out_credit;

  // Local port 3
  assign pin_in_valid[3]    = loc3_in_valid;
  assign pin_in_vc[3]       = loc3_in_vc;
  assign pin_in_head[3]     = loc3_in_head;
  assign pin_in_tail[3]     = loc3_in_tail;
  assign pin_in_error[3]    = loc3_in_error;
  assign pin_in_dest[3]     = loc3_in_dest;
  assign pin_in_data[3]     = loc3_in_data;
  assign pin_in_ready[3]    = loc3_in_ready;
  assign loc3_in_credit     = pin_in_credit[3];
  assign loc3_out_valid     = pin_out_valid[3];
  assign loc3_out_vc        = pin_out_vc[3];
  assign loc3_out_head      = pin_out_head[3];
  assign loc3_out_tail      = pin_out_tail[3];
  assign loc3_out_error     = pin_out_error[3];
  assign loc3_out_dest      = pin_out_dest[3];
  assign loc3_out_data      = pin_out_data[3];
  assign loc3_out_ready     = pin_out_ready[3];
  assign pin_out_credit[3]  = loc3_out_credit;

  // Local port 4
  assign pin_in_valid[4]    = loc4_in_valid;
  assign pin_in_vc[4]       = loc4_in_vc;
  assign pin_in_head[4]     = loc4_in_head;
  assign pin_in_tail[4]     = loc4_in_tail;
  assign pin_in_error[4]    = loc4_in_error;
  assign pin_in_dest[4]     = loc4_in_dest;
  assign pin_in_data[4]     = loc4_in_data;
  assign pin_in_ready[4]    = loc4_in_ready;
  assign loc4_in_credit     = pin_in_credit[4];
  assign loc4_out_valid     = pin_out_valid[4];
  assign loc4_out_vc        = pin_out_vc[4];
  assign loc4_out_head      = pin_out_head[4];
  assign loc4_out_tail      = pin_out_tail[4];
  assign loc4_out_error     = pin_out_error[4];
  assign loc4_out_dest      = pin_out_dest[4];
  assign loc4_out_data      = pin_out_data[4];
  assign loc4_out_ready     = pin_out_ready[4];
  assign pin_out_credit[4]  = loc4_out_credit;

  // Local port 5
  assign pin_in_valid[5]    = loc5_in_valid;
  assign pin_in_vc[5]       = loc5_in_vc;
  assign pin_in_head[5]     = loc5_in_head;
  assign pin_in_tail[5]     = loc5_in_tail;
  assign pin_in_error[5]    = loc5_in_error;
  assign pin_in_dest[5]     = loc5_in_dest;
  assign pin_in_data[5]     = loc5_in_data;
  assign pin_in_ready[5]    = loc5_in_ready;
  assign loc5_in_credit     = pin_in_credit[5];
  assign loc5_out_valid     = pin_out_valid[5];
  assign loc5_out_vc        = pin_out_vc[5];
  assign loc5_out_head      = pin_out_head[5];
  assign loc5_out_tail      = pin_out_tail[5];
  assign loc5_out_error     = pin_out_error[5];
  assign loc5_out_dest      = pin_out_dest[5];
  assign loc5_out_data      = pin_out_data[5];
  assign loc5_out_ready     = pin_out_ready[5];
  assign pin_out_credit[5]  = loc5_out_credit;

  // Local port 6
  assign pin_in_valid[6]    = loc6_in_valid;
  assign pin_in_vc[6]       = loc6_in_vc;
  assign pin_in_head[6]     = loc6_in_head;
  assign pin_in_tail[6]     = loc6_in_tail;
  assign pin_in_error[6]    = loc6_in_error;
  assign pin_in_dest[6]     = loc6_in_dest;
  assign pin_in_data[6]     = loc6_in_data;
  assign pin_in_ready[6]    = loc6_in_ready;
  assign loc6_in_credit     = pin_in_credit[6];
  assign loc6_out_valid     = pin_out_valid[6];
  assign loc6_out_vc        = pin_out_vc[6];
  assign loc6_out_head      = pin_out_head[6];
  assign loc6_out_tail      = pin_out_tail[6];
  assign loc6_out_error     = pin_out_error[6];
  assign loc6_out_dest      = pin_out_dest[6];
  assign loc6_out_data      = pin_out_data[6];
  assign loc6_out_ready     = pin_out_ready[6];
  assign pin_out_credit[6]  = loc6_out_credit;

  // Local port 7
  assign pin_in_valid[7]    = loc7_in_valid;
  assign pin_in_vc[7]       = loc7_in_vc;
  assign pin_in_head[7]     = loc7_in_head;
  assign pin_in_tail[7]     = loc7_in_tail;
  assign pin_in_error[7]    = loc7_in_error;
  assign pin_in_dest[7]     = loc7_in_dest;
  assign pin_in_data[7]     = loc7_in_data;
  assign pin_in_ready[7]    = loc7_in_ready;
  assign loc7_in_credit     = pin_in_credit[7];
  assign loc7_out_valid     = pin_out_valid[7];
  assign loc7_out_vc        = pin_out_vc[7];
  assign loc7_out_head      = pin_out_head[7];
  assign loc7_out_tail      = pin_out_tail[7];
  assign loc7_out_error     = pin_out_error[7];
  assign loc7_out_dest      = pin_out_dest[7];
  assign loc7_out_data      = pin_out_data[7];
  assign loc7_out_ready     = pin_out_ready[7];
  assign pin_out_credit[7]  = loc7_out_credit;

  // ===========================================================================
  // Tile channels
  // ===========================================================================

  // Ring channel [r][k] is port k of router r
  logic                  ring_in_valid   [NUM_ROUTERS][RING_PORTS];
  logic [1:0]            ring_in_vc      [NUM_ROUTERS][RING_PORTS];
  logic                  ring_in_head    [NUM_ROUTERS][RING_PORTS];
  logic                  ring_in_tail    [NUM_ROUTERS][RING_PORTS];
  logic                  ring_in_error   [NUM_ROUTERS][RING_PORTS];
  logic [DEST_WIDTH-1:0] ring_in_dest    [NUM_ROUTERS][RING_PORTS];
  logic [DATA_WIDTH-1:0] ring_in_data    [NUM_ROUTERS][RING_PORTS];
  logic [CONG_WIDTH-1:0] ring_in_cong    [NUM_ROUTERS][RING_PORTS];
  logic [NUM_VCS-1:0]    ring_in_credit  [NUM_ROUTERS][RING_PORTS];
  logic                  ring_out_valid  [NUM_ROUTERS][RING_PORTS];
  logic [1:0]            ring_out_vc     [NUM_ROUTERS][RING_PORTS];
  logic                  ring_out_head   [NUM_ROUTERS][RING_PORTS];
  logic                  ring_out_tail   [NUM_ROUTERS][RING_PORTS];
  logic                  ring_out_error  [NUM_ROUTERS][RING_PORTS];
  logic [DEST_WIDTH-1:0] ring_out_dest   [NUM_ROUTERS][RING_PORTS];
  logic [DATA_WIDTH-1:0] ring_out_data   [NUM_ROUTERS][RING_PORTS];
  logic [CONG_WIDTH-1:0] ring_out_cong   [NUM_ROUTERS][RING_PORTS];
  logic [NUM_VCS-1:0]    ring_out_credit [NUM_ROUTERS][RING_PORTS];

  // Local channel at the tile pins
  logic                  tile_in_valid   [NUM_ROUTERS];
  logic [1:0]            tile_in_vc      [NUM_ROUTERS];
  logic                  tile_in_head    [NUM_ROUTERS];
  logic                  tile_in_tail    [NUM_ROUTERS];
  logic                  tile_in_error   [NUM_ROUTERS];
  logic [DEST_WIDTH-1:0] tile_in_dest    [NUM_ROUTERS];
  logic [DATA_WIDTH-1:0] tile_in_data    [NUM_ROUTERS];
  logic [NUM_VCS-1:0]    tile_in_credit  [NUM_ROUTERS];
  logic                  tile_out_valid  [NUM_ROUTERS];
  logic [1:0]            tile_out_vc     [NUM_ROUTERS];
  logic                  tile_out_head   [NUM_ROUTERS];
  logic                  tile_out_tail   [NUM_ROUTERS];
  logic                  tile_out_error  [NUM_ROUTERS];
  logic [DEST_WIDTH-1:0] tile_out_dest   [NUM_ROUTERS];
  logic [DATA_WIDTH-1:0] tile_out_data   [NUM_ROUTERS];
  logic [NUM_VCS-1:0]    tile_out_credit [NUM_ROUTERS];

  // ===========================================================================
  // Router tiles
  // ===========================================================================

  cnoc_tile u_tile0 (
    .clk             (clk),
    .rst_n           (tile_rst_n[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .node_x          (node_x(0)),
    .node_y          (node_y(0)),
    .ring0_dir       (RING_DIR[0][0]),
    .ring1_dir       (RING_DIR[0][1]),
    .ring2_dir       (RING_DIR[0][2]),
    .ring3_dir       (RING_DIR[0][3]),
    .ring0_in_valid  (ring_in_valid[0][0]),
    .ring0_in_vc     (ring_in_vc[0][0]),
    .ring0_in_head   (ring_in_head[0][0]),
    .ring0_in_tail   (ring_in_tail[0][0]),
    .ring0_in_error  (ring_in_error[0][0]),
    .ring0_in_dest   (ring_in_dest[0][0]),
    .ring0_in_data   (ring_in_data[0][0]),
    .ring0_in_cong   (ring_in_cong[0][0]),
    .ring0_in_credit (ring_in_credit[0][0]),
    .ring0_out_valid (ring_out_valid[0][0]),
    .ring0_out_vc    (ring_out_vc[0][0]),
    .ring0_out_head  (ring_out_head[0][0]),
    .ring0_out_tail  (ring_out_tail[0][0]),
    .ring0_out_error (ring_out_error[0][0]),
    .ring0_out_dest  (ring_out_dest[0][0]),
    .ring0_out_data  (ring_out_data[0][0]),
    .ring0_out_cong  (ring_out_cong[0][0]),
    .ring0_out_credit(ring_out_credit[0][0]),
    .ring1_in_valid  (ring_in_valid[0][1]),
    .ring1_in_vc     (ring_in_vc[0][1]),
    .ring1_in_head   (ring_in_head[0][1]),
    .ring1_in_tail   (ring_in_tail[0][1]),
    .ring1_in_error  (ring_in_error[0][1]),
    .ring1_in_dest   (ring_in_dest[0][1]),
    .ring1_in_data   (ring_in_data[0][1]),
    .ring1_in_cong   (ring_in_cong[0][1]),
    .ring1_in_credit (ring_in_credit[0][1]),
    .ring1_out_valid (ring_out_valid[0][1]),
    .ring1_out_vc    (ring_out_vc[0][1]),
    .ring1_out_head  (ring_out_head[0][1]),
    .ring1_out_tail  (ring_out_tail[0][1]),
    .ring1_out_error (ring_out_error[0][1]),
    .ring1_out_dest  (ring_out_dest[0][1]),
    .ring1_out_data  (ring_out_data[0][1]),
    .ring1_out_cong  (ring_out_cong[0][1]),
    .ring1_out_credit(ring_out_credit[0][1]),
    .ring2_in_valid  (ring_in_valid[0][2]),
    .ring2_in_vc     (ring_in_vc[0][2]),
    .ring2_in_head   (ring_in_head[0][2]),
    .ring2_in_tail   (ring_in_tail[0][2]),
    .ring2_in_error  (ring_in_error[0][2]),
    .ring2_in_dest   (ring_in_dest[0][2]),
    .ring2_in_data   (ring_in_data[0][2]),
    .ring2_in_cong   (ring_in_cong[0][2]),
    .ring2_in_credit (ring_in_credit[0][2]),
    .ring2_out_valid (ring_out_valid[0][2]),
    .ring2_out_vc    (ring_out_vc[0][2]),
    .ring2_out_head  (ring_out_head[0][2]),
    .ring2_out_tail  (ring_out_tail[0][2]),
    .ring2_out_error (ring_out_error[0][2]),
    .ring2_out_dest  (ring_out_dest[0][2]),
    .ring2_out_data  (ring_out_data[0][2]),
    .ring2_out_cong  (ring_out_cong[0][2]),
    .ring2_out_credit(ring_out_credit[0][2]),
    .ring3_in_valid  (ring_in_valid[0][3]),
    .ring3_in_vc     (ring_in_vc[0][3]),
    .ring3_in_head   (ring_in_head[0][3]),
    .ring3_in_tail   (ring_in_tail[0][3]),
    .ring3_in_error  (ring_in_error[0][3]),
    .ring3_in_dest   (ring_in_dest[0][3]),
    .ring3_in_data   (ring_in_data[0][3]),
    .ring3_in_cong   (ring_in_cong[0][3]),
    .ring3_in_credit (ring_in_credit[0][3]),
    .ring3_out_valid (ring_out_valid[0][3]),
    .ring3_out_vc    (ring_out_vc[0][3]),
    .ring3_out_head  (ring_out_head[0][3]),
    .ring3_out_tail  (ring_out_tail[0][3]),
    .ring3_out_error (ring_out_error[0][3]),
    .ring3_out_dest  (ring_out_dest[0][3]),
    .ring3_out_data  (ring_out_data[0][3]),
    .ring3_out_cong  (ring_out_cong[0][3]),
    .ring3_out_credit(ring_out_credit[0][3]),
    .loc_in_valid    (tile_in_valid[0]),
    .loc_in_vc       (tile_in_vc[0]),
    .loc_in_head     (tile_in_head[0]),
    .loc_in_tail     (tile_in_tail[0]),
    .loc_in_error    (tile_in_error[0]),
    .loc_in_dest     (tile_in_dest[0]),
    .loc_in_data     (tile_in_data[0]),
    .loc_in_credit   (tile_in_credit[0]),
    .loc_out_valid   (tile_out_valid[0]),
    .loc_out_vc      (tile_out_vc[0]),
    .loc_out_head    (tile_out_head[0]),
    .loc_out_tail    (tile_out_tail[0]),
    .loc_out_error   (tile_out_error[0]),
    .loc_out_dest    (tile_out_dest[0]),
    .loc_out_data    (tile_out_data[0]),
    .loc_out_credit  (tile_out_credit[0])
  );

  cnoc_tile u_tile1 (
    .clk             (clk),
    .rst_n           (tile_rst_n[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .node_x          (node_x(1)),
    .node_y          (node_y(1)),
    .ring0_dir       (RING_DIR[1][0]),
    .ring1_dir       (RING_DIR[1][1]),
    .ring2_dir       (RING_DIR[1][2]),
    .ring3_dir       (RING_DIR[1][3]),
    .ring0_in_valid  (ring_in_valid[1][0]),
    .ring0_in_vc     (ring_in_vc[1][0]),
    .ring0_in_head   (ring_in_head[1][0]),
    .ring0_in_tail   (ring_in_tail[1][0]),
    .ring0_in_error  (ring_in_error[1][0]),
    .ring0_in_dest   (ring_in_dest[1][0]),
    .ring0_in_data   (ring_in_data[1][0]),
    .ring0_in_cong   (ring_in_cong[1][0]),
    .ring0_in_credit (ring_in_credit[1][0]),
    .ring0_out_valid (ring_out_valid[1][0]),
    .ring0_out_vc    (ring_out_vc[1][0]),
    .ring0_out_head  (ring_out_head[1][0]),
    .ring0_out_tail  (ring_out_tail[1][0]),
    .ring0_out_error (ring_out_error[1][0]),
    .ring0_out_dest  (ring_out_dest[1][0]),
    .ring0_out_data  (ring_out_data[1][0]),
    .ring0_out_cong  (ring_out_cong[1][0]),
    .ring0_out_credit(ring_out_credit[1][0]),
    .ring1_in_valid  (ring_in_valid[1][1]),
    .ring1_in_vc     (ring_in_vc[1][1]),
    .ring1_in_head   (ring_in_head[1][1]),
    .ring1_in_tail   (ring_in_tail[1][1]),
    .ring1_in_error  (ring_in_error[1][1]),
    .ring1_in_dest   (ring_in_dest[1][1]),
    .ring1_in_data   (ring_in_data[1][1]),
    .ring1_in_cong   (ring_in_cong[1][1]),
    .ring1_in_credit (ring_in_credit[1][1]),
    .ring1_out_valid (ring_out_valid[1][1]),
    .ring1_out_vc    (ring_out_vc[1][1]),
    .ring1_out_head  (ring_out_head[1][1]),
    .ring1_out_tail  (ring_out_tail[1][1]),
    .ring1_out_error (ring_out_error[1][1]),
    .ring1_out_dest  (ring_out_dest[1][1]),
    .ring1_out_data  (ring_out_data[1][1]),
    .ring1_out_cong  (ring_out_cong[1][1]),
    .ring1_out_credit(ring_out_credit[1][1]),
    .ring2_in_valid  (ring_in_valid[1][2]),
    .ring2_in_vc     (ring_in_vc[1][2]),
    .ring2_in_head   (ring_in_head[1][2]),
    .ring2_in_tail   (ring_in_tail[1][2]),
    .ring2_in_error  (ring_in_error[1][2]),
    .ring2_in_dest   (ring_in_dest[1][2]),
    .ring2_in_data   (ring_in_data[1][2]),
    .ring2_in_cong   (ring_in_cong[1][2]),
    .ring2_in_credit (ring_in_credit[1][2]),
    .ring2_out_valid (ring_out_valid[1][2]),
    .ring2_out_vc    (ring_out_vc[1][2]),
    .ring2_out_head  (ring_out_head[1][2]),
    .ring2_out_tail  (ring_out_tail[1][2]),
    .ring2_out_error (ring_out_error[1][2]),
    .ring2_out_dest  (ring_out_dest[1][2]),
    .ring2_out_data  (ring_out_data[1][2]),
    .ring2_out_cong  (ring_out_cong[1][2]),
    .ring2_out_credit(ring_out_credit[1][2]),
    .ring3_in_valid  (ring_in_valid[1][3]),
    .ring3_in_vc     (ring_in_vc[1][3]),
    .ring3_in_head   (ring_in_head[1][3]),
    .ring3_in_tail   (ring_in_tail[1][3]),
    .ring3_in_error  (ring_in_error[1][3]),
    .ring3_in_dest   (ring_in_dest[1][3]),
    .ring3_in_data   (ring_in_data[1][3]),
    .ring3_in_cong   (ring_in_cong[1][3]),
    .ring3_in_credit (ring_in_credit[1][3]),
    .ring3_out_valid (ring_out_valid[1][3]),
    .ring3_out_vc    (ring_out_vc[1][3]),
    .ring3_out_head  (ring_out_head[1][3]),
    .ring3_out_tail  (ring_out_tail[1][3]),
    .ring3_out_error (ring_out_error[1][3]),
    .ring3_out_dest  (ring_out_dest[1][3]),
    .ring3_out_data  (ring_out_data[1][3]),
    .ring3_out_cong  (ring_out_cong[1][3]),
    .ring3_out_credit(ring_out_credit[1][3]),
    .loc_in_valid    (tile_in_valid[1]),
    .loc_in_vc       (tile_in_vc[1]),
    .loc_in_head     (tile_in_head[1]),
    .loc_in_tail     (tile_in_tail[1]),
    .loc_in_error    (tile_in_error[1]),
    .loc_in_dest     (tile_in_dest[1]),
    .loc_in_data     (tile_in_data[1]),
    .loc_in_credit   (tile_in_credit[1]),
    .loc_out_valid   (tile_out_valid[1]),
    .loc_out_vc      (tile_out_vc[1]),
    .loc_out_head    (tile_out_head[1]),
    .loc_out_tail    (tile_out_tail[1]),
    .loc_out_error   (tile_out_error[1]),
    .loc_out_dest    (tile_out_dest[1]),
    .loc_out_data    (tile_out_data[1]),
    .loc_out_credit  (tile_out_credit[1])
  );

  cnoc_tile u_tile2 (
    .clk             (clk),
    .rst_n           (tile_rst_n[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .node_x          (node_x(2)),
    .node_y          (node_y(2)),
    .ring0_dir       (RING_DIR[2][0]),
    .ring1_dir       (RING_DIR[2][1]),
    .ring2_dir       (RING_DIR[2][2]),
    .ring3_dir       (RING_DIR[2][3]),
    .ring0_in_valid  (ring_in_valid[2][0]),
    .ring0_in_vc     (ring_in_vc[2][0]),
    .ring0_in_head   (ring_in_head[2][0]),
    .ring0_in_tail   (ring_in_tail[2][0]),
    .ring0_in_error  (ring_in_error[2][0]),
    .ring0_in_dest   (ring_in_dest[2][0]),
    .ring0_in_data   (ring_in_data[2][0]),
    .ring0_in_cong   (ring_in_cong[2][0]),
    .ring0_in_credit (ring_in_credit[2][0]),
    .ring0_out_valid (ring_out_valid[2][0]),
    .ring0_out_vc    (ring_out_vc[2][0]),
    .ring0_out_head  (ring_out_head[2][0]),
    .ring0_out_tail  (ring_out_tail[2][0]),
    .ring0_out_error (ring_out_error[2][0]),
    .ring0_out_dest  (ring_out_dest[2][0]),
    .ring0_out_data  (ring_out_data[2][0]),
    .ring0_out_cong  (ring_out_cong[2][0]),
    .ring0_out_credit(ring_out_credit[2][0]),
    .ring1_in_valid  (ring_in_valid[2][1]),
    .ring1_in_vc     (ring_in_vc[2][1]),
    .ring1_in_head   (ring_in_head[2][1]),
    .ring1_in_tail   (ring_in_tail[2][1]),
    .ring1_in_error  (ring_in_error[2][1]),
    .ring1_in_dest   (ring_in_dest[2][1]),
    .ring1_in_data   (ring_in_data[2][1]),
    .ring1_in_cong   (ring_in_cong[2][1]),
    .ring1_in_credit (ring_in_credit[2][1]),
    .ring1_out_valid (ring_out_valid[2][1]),
    .ring1_out_vc    (ring_out_vc[2][1]),
    .ring1_out_head  (ring_out_head[2][1]),
    .ring1_out_tail  (ring_out_tail[2][1]),
    .ring1_out_error (ring_out_error[2][1]),
    .ring1_out_dest  (ring_out_dest[2][1]),
    .ring1_out_data  (ring_out_data[2][1]),
    .ring1_out_cong  (ring_out_cong[2][1]),
    .ring1_out_credit(ring_out_credit[2][1]),
    .ring2_in_valid  (ring_in_valid[2][2]),
    .ring2_in_vc     (ring_in_vc[2][2]),
    .ring2_in_head   (ring_in_head[2][2]),
    .ring2_in_tail   (ring_in_tail[2][2]),
    .ring2_in_error  (ring_in_error[2][2]),
    .ring2_in_dest   (ring_in_dest[2][2]),
    .ring2_in_data   (ring_in_data[2][2]),
    .ring2_in_cong   (ring_in_cong[2][2]),
    .ring2_in_credit (ring_in_credit[2][2]),
    .ring2_out_valid (ring_out_valid[2][2]),
    .ring2_out_vc    (ring_out_vc[2][2]),
    .ring2_out_head  (ring_out_head[2][2]),
    .ring2_out_tail  (ring_out_tail[2][2]),
    .ring2_out_error (ring_out_error[2][2]),
    .ring2_out_dest  (ring_out_dest[2][2]),
    .ring2_out_data  (ring_out_data[2][2]),
    .ring2_out_cong  (ring_out_cong[2][2]),
    .ring2_out_credit(ring_out_credit[2][2]),
    .ring3_in_valid  (ring_in_valid[2][3]),
    .ring3_in_vc     (ring_in_vc[2][3]),
    .ring3_in_head   (ring_in_head[2][3]),
    .ring3_in_tail   (ring_in_tail[2][3]),
    .ring3_in_error  (ring_in_error[2][3]),
    .ring3_in_dest   (ring_in_dest[2][3]),
    .ring3_in_data   (ring_in_data[2][3]),
    .ring3_in_cong   (ring_in_cong[2][3]),
    .ring3_in_credit (ring_in_credit[2][3]),
    .ring3_out_valid (ring_out_valid[2][3]),
    .ring3_out_vc    (ring_out_vc[2][3]),
    .ring3_out_head  (ring_out_head[2][3]),
    .ring3_out_tail  (ring_out_tail[2][3]),
    .ring3_out_error (ring_out_error[2][3]),
    .ring3_out_dest  (ring_out_dest[2][3]),
    .ring3_out_data  (ring_out_data[2][3]),
    .ring3_out_cong  (ring_out_cong[2][3]),
    .ring3_out_credit(ring_out_credit[2][3]),
    .loc_in_valid    (tile_in_valid[2]),
    .loc_in_vc       (tile_in_vc[2]),
    .loc_in_head     (tile_in_head[2]),
    .loc_in_tail     (tile_in_tail[2]),
    .loc_in_error    (tile_in_error[2]),
    .loc_in_dest     (tile_in_dest[2]),
    .loc_in_data     (tile_in_data[2]),
    .loc_in_credit   (tile_in_credit[2]),
    .loc_out_valid   (tile_out_valid[2]),
    .loc_out_vc      (tile_out_vc[2]),
    .loc_out_head    (tile_out_head[2]),
    .loc_out_tail    (tile_out_tail[2]),
    .loc_out_error   (tile_out_error[2]),
    .loc_out_dest    (tile_out_dest[2]),
    .loc_out_data    (tile_out_data[2]),
    .loc_out_credit  (tile_out_credit[2])
  );

  cnoc_tile u_tile3 (
    .clk             (clk),
    .rst_n           (tile_rst_n[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .node_x          (node_x(3)),
    .node_y          (node_y(3)),
    .ring0_dir       (RING_DIR[3][0]),
    .ring1_dir       (RING_DIR[3][1]),
    .ring2_dir       (RING_DIR[3][2]),
    .ring3_dir       (RING_DIR[3][3]),
    .ring0_in_valid  (ring_in_valid[3][0]),
    .ring0_in_vc     (ring_in_vc[3][0]),
    .ring0_in_head   (ring_in_head[3][0]),
    .ring0_in_tail   (ring_in_tail[3][0]),
    .ring0_in_error  (ring_in_error[3][0]),
    .ring0_in_dest   (ring_in_dest[3][0]),
    .ring0_in_data   (ring_in_data[3][0]),
    .ring0_in_cong   (ring_in_cong[3][0]),
    .ring0_in_credit (ring_in_credit[3][0]),
    .ring0_out_valid (ring_out_valid[3][0]),
    .ring0_out_vc    (ring_out_vc[3][0]),
    .ring0_out_head  (ring_out_head[3][0]),
    .ring0_out_tail  (ring_out_tail[3][0]),
    .ring0_out_error (ring_out_error[3][0]),
    .ring0_out_dest  (ring_out_dest[3][0]),
    .ring0_out_data  (ring_out_data[3][0]),
    .ring0_out_cong  (ring_out_cong[3][0]),
    .ring0_out_credit(ring_out_credit[3][0]),
    .ring1_in_valid  (ring_in_valid[3][1]),
    .ring1_in_vc     (ring_in_vc[3][1]),
    .ring1_in_head   (ring_in_head[3][1]),
    .ring1_in_tail   (ring_in_tail[3][1]),
    .ring1_in_error  (ring_in_error[3][1]),
    .ring1_in_dest   (ring_in_dest[3][1]),
    .ring1_in_data   (ring_in_data[3][1]),
    .ring1_in_cong   (ring_in_cong[3][1]),
    .ring1_in_credit (ring_in_credit[3][1]),
    .ring1_out_valid (ring_out_valid[3][1]),
    .ring1_out_vc    (ring_out_vc[3][1]),
    .ring1_out_head  (ring_out_head[3][1]),
    .ring1_out_tail  (ring_out_tail[3][1]),
    .ring1_out_error (ring_out_error[3][1]),
    .ring1_out_dest  (ring_out_dest[3][1]),
    .ring1_out_data  (ring_out_data[3][1]),
    .ring1_out_cong  (ring_out_cong[3][1]),
    .ring1_out_credit(ring_out_credit[3][1]),
    .ring2_in_valid  (ring_in_valid[3][2]),
    .ring2_in_vc     (ring_in_vc[3][2]),
    .ring2_in_head   (ring_in_head[3][2]),
    .ring2_in_tail   (ring_in_tail[3][2]),
    .ring2_in_error  (ring_in_error[3][2]),
    .ring2_in_dest   (ring_in_dest[3][2]),
    .ring2_in_data   (ring_in_data[3][2]),
    .ring2_in_cong   (ring_in_cong[3][2]),
    .ring2_in_credit (ring_in_credit[3][2]),
    .ring2_out_valid (ring_out_valid[3][2]),
    .ring2_out_vc    (ring_out_vc[3][2]),
    .ring2_out_head  (ring_out_head[3][2]),
    .ring2_out_tail  (ring_out_tail[3][2]),
    .ring2_out_error (ring_out_error[3][2]),
    .ring2_out_dest  (ring_out_dest[3][2]),
    .ring2_out_data  (ring_out_data[3][2]),
    .ring2_out_cong  (ring_out_cong[3][2]),
    .ring2_out_credit(ring_out_credit[3][2]),
    .ring3_in_valid  (ring_in_valid[3][3]),
    .ring3_in_vc     (ring_in_vc[3][3]),
    .ring3_in_head   (ring_in_head[3][3]),
    .ring3_in_tail   (ring_in_tail[3][3]),
    .ring3_in_error  (ring_in_error[3][3]),
    .ring3_in_dest   (ring_in_dest[3][3]),
    .ring3_in_data   (ring_in_data[3][3]),
    .ring3_in_cong   (ring_in_cong[3][3]),
    .ring3_in_credit (ring_in_credit[3][3]),
    .ring3_out_valid (ring_out_valid[3][3]),
    .ring3_out_vc    (ring_out_vc[3][3]),
    .ring3_out_head  (ring_out_head[3][3]),
    .ring3_out_tail  (ring_out_tail[3][3]),
    .ring3_out_error (ring_out_error[3][3]),
    .ring3_out_dest  (ring_out_dest[3][3]),
    .ring3_out_data  (ring_out_data[3][3]),
    .ring3_out_cong  (ring_out_cong[3][3]),
    .ring3_out_credit(ring_out_credit[3][3]),
    .loc_in_valid    (tile_in_valid[3]),
    .loc_in_vc       (tile_in_vc[3]),
    .loc_in_head     (tile_in_head[3]),
    .loc_in_tail     (tile_in_tail[3]),
    .loc_in_error    (tile_in_error[3]),
    .loc_in_dest     (tile_in_dest[3]),
    .loc_in_data     (tile_in_data[3]),
    .loc_in_credit   (tile_in_credit[3]),
    .loc_out_valid   (tile_out_valid[3]),
    .loc_out_vc      (tile_out_vc[3]),
    .loc_out_head    (tile_out_head[3]),
    .loc_out_tail    (tile_out_tail[3]),
    .loc_out_error   (tile_out_error[3]),
    .loc_out_dest    (tile_out_dest[3]),
    .loc_out_data    (tile_out_data[3]),
    .loc_out_credit  (tile_out_credit[3])
  );

  cnoc_tile u_tile4 (
    .clk             (clk),
    .rst_n           (tile_rst_n[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .node_x          (node_x(4)),
    .node_y          (node_y(4)),
    .ring0_dir       (RING_DIR[4][0]),
    .ring1_dir       (RING_DIR[4][1]),
    .ring2_dir       (RING_DIR[4][2]),
    .ring3_dir       (RING_DIR[4][3]),
    .ring0_in_valid  (ring_in_valid[4][0]),
    .ring0_in_vc     (ring_in_vc[4][0]),
    .ring0_in_head   (ring_in_head[4][0]),
    .ring0_in_tail   (ring_in_tail[4][0]),
    .ring0_in_error  (ring_in_error[4][0]),
    .ring0_in_dest   (ring_in_dest[4][0]),
    .ring0_in_data   (ring_in_data[4][0]),
    .ring0_in_cong   (ring_in_cong[4][0]),
    .ring0_in_credit (ring_in_credit[4][0]),
    .ring0_out_valid (ring_out_valid[4][0]),
    .ring0_out_vc    (ring_out_vc[4][0]),
    .ring0_out_head  (ring_out_head[4][0]),
    .ring0_out_tail  (ring_out_tail[4][0]),
    .ring0_out_error (ring_out_error[4][0]),
    .ring0_out_dest  (ring_out_dest[4][0]),
    .ring0_out_data  (ring_out_data[4][0]),
    .ring0_out_cong  (ring_out_cong[4][0]),
    .ring0_out_credit(ring_out_credit[4][0]),
    .ring1_in_valid  (ring_in_valid[4][1]),
    .ring1_in_vc     (ring_in_vc[4][1]),
    .ring1_in_head   (ring_in_head[4][1]),
    .ring1_in_tail   (ring_in_tail[4][1]),
    .ring1_in_error  (ring_in_error[4][1]),
    .ring1_in_dest   (ring_in_dest[4][1]),
    .ring1_in_data   (ring_in_data[4][1]),
    .ring1_in_cong   (ring_in_cong[4][1]),
    .ring1_in_credit (ring_in_credit[4][1]),
    .ring1_out_valid (ring_out_valid[4][1]),
    .ring1_out_vc    (ring_out_vc[4][1]),
    .ring1_out_head  (ring_out_head[4][1]),
    .ring1_out_tail  (ring_out_tail[4][1]),
    .ring1_out_error (ring_out_error[4][1]),
    .ring1_out_dest  (ring_out_dest[4][1]),
    .ring1_out_data  (ring_out_data[4][1]),
    .ring1_out_cong  (ring_out_cong[4][1]),
    .ring1_out_credit(ring_out_credit[4][1]),
    .ring2_in_valid  (ring_in_valid[4][2]),
    .ring2_in_vc     (ring_in_vc[4][2]),
    .ring2_in_head   (ring_in_head[4][2]),
    .ring2_in_tail   (ring_in_tail[4][2]),
    .ring2_in_error  (ring_in_error[4][2]),
    .ring2_in_dest   (ring_in_dest[4][2]),
    .ring2_in_data   (ring_in_data[4][2]),
    .ring2_in_cong   (ring_in_cong[4][2]),
    .ring2_in_credit (ring_in_credit[4][2]),
    .ring2_out_valid (ring_out_valid[4][2]),
    .ring2_out_vc    (ring_out_vc[4][2]),
    .ring2_out_head  (ring_out_head[4][2]),
    .ring2_out_tail  (ring_out_tail[4][2]),
    .ring2_out_error (ring_out_error[4][2]),
    .ring2_out_dest  (ring_out_dest[4][2]),
    .ring2_out_data  (ring_out_data[4][2]),
    .ring2_out_cong  (ring_out_cong[4][2]),
    .ring2_out_credit(ring_out_credit[4][2]),
    .ring3_in_valid  (ring_in_valid[4][3]),
    .ring3_in_vc     (ring_in_vc[4][3]),
    .ring3_in_head   (ring_in_head[4][3]),
    .ring3_in_tail   (ring_in_tail[4][3]),
    .ring3_in_error  (ring_in_error[4][3]),
    .ring3_in_dest   (ring_in_dest[4][3]),
    .ring3_in_data   (ring_in_data[4][3]),
    .ring3_in_cong   (ring_in_cong[4][3]),
    .ring3_in_credit (ring_in_credit[4][3]),
    .ring3_out_valid (ring_out_valid[4][3]),
    .ring3_out_vc    (ring_out_vc[4][3]),
    .ring3_out_head  (ring_out_head[4][3]),
    .ring3_out_tail  (ring_out_tail[4][3]),
    .ring3_out_error (ring_out_error[4][3]),
    .ring3_out_dest  (ring_out_dest[4][3]),
    .ring3_out_data  (ring_out_data[4][3]),
    .ring3_out_cong  (ring_out_cong[4][3]),
    .ring3_out_credit(ring_out_credit[4][3]),
    .loc_in_valid    (tile_in_valid[4]),
    .loc_in_vc       (tile_in_vc[4]),
    .loc_in_head     (tile_in_head[4]),
    .loc_in_tail     (tile_in_tail[4]),
    .loc_in_error    (tile_in_error[4]),
    .loc_in_dest     (tile_in_dest[4]),
    .loc_in_data     (tile_in_data[4]),
    .loc_in_credit   (tile_in_credit[4]),
    .loc_out_valid   (tile_out_valid[4]),
    .loc_out_vc      (tile_out_vc[4]),
    .loc_out_head    (tile_out_head[4]),
    .loc_out_tail    (tile_out_tail[4]),
    .loc_out_error   (tile_out_error[4]),
    .loc_out_dest    (tile_out_dest[4]),
    .loc_out_data    (tile_out_data[4]),
    .loc_out_credit  (tile_out_credit[4])
  );

  cnoc_tile u_tile5 (
    .clk             (clk),
    .rst_n           (tile_rst_n[5]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20]),
    .node_x          (node_x(5)),
    .node_y          (node_y(5)),
    .ring0_dir       (RING_DIR[5][0]),
    .ring1_dir       (RING_DIR[5][1]),
    .ring2_dir       (RING_DIR[5][2]),
    .ring3_dir       (RING_DIR[5][3]),
    .ring0_in_valid  (ring_in_valid[5][0]),
    .ring0_in_vc     (ring_in_vc[5][0]),
    .ring0_in_head   (ring_in_head[5][0]),
    .ring0_in_tail   (ring_in_tail[5][0]),
    .ring0_in_error  (ring_in_error[5][0]),
    .ring0_in_dest   (ring_in_dest[5][0]),
    .ring0_in_data   (ring_in_data[5][0]),
    .ring0_in_cong   (ring_in_cong[5][0]),
    .ring0_in_credit (ring_in_credit[5][0]),
    .ring0_out_valid (ring_out_valid[5][0]),
    .ring0_out_vc    (ring_out_vc[5][0]),
    .ring0_out_head  (ring_out_head[5][0]),
    .ring0_out_tail  (ring_out_tail[5][0]),
    .ring0_out_error (ring_out_error[5][0]),
    .ring0_out_dest  (ring_out_dest[5][0]),
    .ring0_out_data  (ring_out_data[5][0]),
    .ring0_out_cong  (ring_out_cong[5][0]),
    .ring0_out_credit(ring_out_credit[5][0]),
    .ring1_in_valid  (ring_in_valid[5][1]),
    .ring1_in_vc     (ring_in_vc[5][1]),
    .ring1_in_head   (ring_in_head[5][1]),
    .ring1_in_tail   (ring_in_tail[5][1]),
    .ring1_in_error  (ring_in_error[5][1]),
    .ring1_in_dest   (ring_in_dest[5][1]),
    .ring1_in_data   (ring_in_data[5][1]),
    .ring1_in_cong   (ring_in_cong[5][1]),
    .ring1_in_credit (ring_in_credit[5][1]),
    .ring1_out_valid (ring_out_valid[5][1]),
    .ring1_out_vc    (ring_out_vc[5][1]),
    .ring1_out_head  (ring_out_head[5][1]),
    .ring1_out_tail  (ring_out_tail[5][1]),
    .ring1_out_error (ring_out_error[5][1]),
    .ring1_out_dest  (ring_out_dest[5][1]),
    .ring1_out_data  (ring_out_data[5][1]),
    .ring1_out_cong  (ring_out_cong[5][1]),
    .ring1_out_credit(ring_out_credit[5][1]),
    .ring2_in_valid  (ring_in_valid[5][2]),
    .ring2_in_vc     (ring_in_vc[5][2]),
    .ring2_in_head   (ring_in_head[5][2]),
    .ring2_in_tail   (ring_in_tail[5][2]),
    .ring2_in_error  (ring_in_error[5][2]),
    .ring2_in_dest   (ring_in_dest[5][2]),
    .ring2_in_data   (ring_in_data[5][2]),
    .ring2_in_cong   (ring_in_cong[5][2]),
    .ring2_in_credit (ring_in_credit[5][2]),
    .ring2_out_valid (ring_out_valid[5][2]),
    .ring2_out_vc    (ring_out_vc[5][2]),
    .ring2_out_head  (ring_out_head[5][2]),
    .ring2_out_tail  (ring_out_tail[5][2]),
    .ring2_out_error (ring_out_error[5][2]),
    .ring2_out_dest  (ring_out_dest[5][2]),
    .ring2_out_data  (ring_out_data[5][2]),
    .ring2_out_cong  (ring_out_cong[5][2]),
    .ring2_out_credit(ring_out_credit[5][2]),
    .ring3_in_valid  (ring_in_valid[5][3]),
    .ring3_in_vc     (ring_in_vc[5][3]),
    .ring3_in_head   (ring_in_head[5][3]),
    .ring3_in_tail   (ring_in_tail[5][3]),
    .ring3_in_error  (ring_in_error[5][3]),
    .ring3_in_dest   (ring_in_dest[5][3]),
    .ring3_in_data   (ring_in_data[5][3]),
    .ring3_in_cong   (ring_in_cong[5][3]),
    .ring3_in_credit (ring_in_credit[5][3]),
    .ring3_out_valid (ring_out_valid[5][3]),
    .ring3_out_vc    (ring_out_vc[5][3]),
    .ring3_out_head  (ring_out_head[5][3]),
    .ring3_out_tail  (ring_out_tail[5][3]),
    .ring3_out_error (ring_out_error[5][3]),
    .ring3_out_dest  (ring_out_dest[5][3]),
    .ring3_out_data  (ring_out_data[5][3]),
    .ring3_out_cong  (ring_out_cong[5][3]),
    .ring3_out_credit(ring_out_credit[5][3]),
    .loc_in_valid    (tile_in_valid[5]),
    .loc_in_vc       (tile_in_vc[5]),
    .loc_in_head     (tile_in_head[5]),
    .loc_in_tail     (tile_in_tail[5]),
    .loc_in_error    (tile_in_error[5]),
    .loc_in_dest     (tile_in_dest[5]),
    .loc_in_data     (tile_in_data[5]),
    .loc_in_credit   (tile_in_credit[5]),
    .loc_out_valid   (tile_out_valid[5]),
    .loc_out_vc      (tile_out_vc[5]),
    .loc_out_head    (tile_out_head[5]),
    .loc_out_tail    (tile_out_tail[5]),
    .loc_out_error   (tile_out_error[5]),
    .loc_out_dest    (tile_out_dest[5]),
    .loc_out_data    (tile_out_data[5]),
    .loc_out_credit  (tile_out_credit[5])
  );

  cnoc_tile u_tile6 (
    .clk             (clk),
    .rst_n           (tile_rst_n[6]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24]),
    .node_x          (node_x(6)),
    .node_y          (node_y(6)),
    .ring0_dir       (RING_DIR[6][0]),
    .ring1_dir       (RING_DIR[6][1]),
    .ring2_dir       (RING_DIR[6][2]),
    .ring3_dir       (RING_DIR[6][3]),
    .ring0_in_valid  (ring_in_valid[6][0]),
    .ring0_in_vc     (ring_in_vc[6][0]),
    .ring0_in_head   (ring_in_head[6][0]),
    .ring0_in_tail   (ring_in_tail[6][0]),
    .ring0_in_error  (ring_in_error[6][0]),
    .ring0_in_dest   (ring_in_dest[6][0]),
    .ring0_in_data   (ring_in_data[6][0]),
    .ring0_in_cong   (ring_in_cong[6][0]),
    .ring0_in_credit (ring_in_credit[6][0]),
    .ring0_out_valid (ring_out_valid[6][0]),
    .ring0_out_vc    (ring_out_vc[6][0]),
    .ring0_out_head  (ring_out_head[6][0]),
    .ring0_out_tail  (ring_out_tail[6][0]),
    .ring0_out_error (ring_out_error[6][0]),
    .ring0_out_dest  (ring_out_dest[6][0]),
    .ring0_out_data  (ring_out_data[6][0]),
    .ring0_out_cong  (ring_out_cong[6][0]),
    .ring0_out_credit(ring_out_credit[6][0]),
    .ring1_in_valid  (ring_in_valid[6][1]),
    .ring1_in_vc     (ring_in_vc[6][1]),
    .ring1_in_head   (ring_in_head[6][1]),
    .ring1_in_tail   (ring_in_tail[6][1]),
    .ring1_in_error  (ring_in_error[6][1]),
    .ring1_in_dest   (ring_in_dest[6][1]),
    .ring1_in_data   (ring_in_data[6][1]),
    .ring1_in_cong   (ring_in_cong[6][1]),
    .ring1_in_credit (ring_in_credit[6][1]),
    .ring1_out_valid (ring_out_valid[6][1]),
    .ring1_out_vc    (ring_out_vc[6][1]),
    .ring1_out_head  (ring_out_head[6][1]),
    .ring1_out_tail  (ring_out_tail[6][1]),
    .ring1_out_error (ring_out_error[6][1]),
    .ring1_out_dest  (ring_out_dest[6][1]),
    .ring1_out_data  (ring_out_data[6][1]),
    .ring1_out_cong  (ring_out_cong[6][1]),
    .ring1_out_credit(ring_out_credit[6][1]),
    .ring2_in_valid  (ring_in_valid[6][2]),
    .ring2_in_vc     (ring_in_vc[6][2]),
    .ring2_in_head   (ring_in_head[6][2]),
    .ring2_in_tail   (ring_in_tail[6][2]),
    .ring2_in_error  (ring_in_error[6][2]),
    .ring2_in_dest   (ring_in_dest[6][2]),
    .ring2_in_data   (ring_in_data[6][2]),
    .ring2_in_cong   (ring_in_cong[6][2]),
    .ring2_in_credit (ring_in_credit[6][2]),
    .ring2_out_valid (ring_out_valid[6][2]),
    .ring2_out_vc    (ring_out_vc[6][2]),
    .ring2_out_head  (ring_out_head[6][2]),
    .ring2_out_tail  (ring_out_tail[6][2]),
    .ring2_out_error (ring_out_error[6][2]),
    .ring2_out_dest  (ring_out_dest[6][2]),
    .ring2_out_data  (ring_out_data[6][2]),
    .ring2_out_cong  (ring_out_cong[6][2]),
    .ring2_out_credit(ring_out_credit[6][2]),
    .ring3_in_valid  (ring_in_valid[6][3]),
    .ring3_in_vc     (ring_in_vc[6][3]),
    .ring3_in_head   (ring_in_head[6][3]),
    .ring3_in_tail   (ring_in_tail[6][3]),
    .ring3_in_error  (ring_in_error[6][3]),
    .ring3_in_dest   (ring_in_dest[6][3]),
    .ring3_in_data   (ring_in_data[6][3]),
    .ring3_in_cong   (ring_in_cong[6][3]),
    .ring3_in_credit (ring_in_credit[6][3]),
    .ring3_out_valid (ring_out_valid[6][3]),
    .ring3_out_vc    (ring_out_vc[6][3]),
    .ring3_out_head  (ring_out_head[6][3]),
    .ring3_out_tail  (ring_out_tail[6][3]),
    .ring3_out_error (ring_out_error[6][3]),
    .ring3_out_dest  (ring_out_dest[6][3]),
    .ring3_out_data  (ring_out_data[6][3]),
    .ring3_out_cong  (ring_out_cong[6][3]),
    .ring3_out_credit(ring_out_credit[6][3]),
    .loc_in_valid    (tile_in_valid[6]),
    .loc_in_vc       (tile_in_vc[6]),
    .loc_in_head     (tile_in_head[6]),
    .loc_in_tail     (tile_in_tail[6]),
    .loc_in_error    (tile_in_error[6]),
    .loc_in_dest     (tile_in_dest[6]),
    .loc_in_data     (tile_in_data[6]),
    .loc_in_credit   (tile_in_credit[6]),
    .loc_out_valid   (tile_out_valid[6]),
    .loc_out_vc      (tile_out_vc[6]),
    .loc_out_head    (tile_out_head[6]),
    .loc_out_tail    (tile_out_tail[6]),
    .loc_out_error   (tile_out_error[6]),
    .loc_out_dest    (tile_out_dest[6]),
    .loc_out_data    (tile_out_data[6]),
    .loc_out_credit  (tile_out_credit[6])
  );

  cnoc_tile u_tile7 (
    .clk             (clk),
    .rst_n           (tile_rst_n[7]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28]),
    .node_x          (node_x(7)),
    .node_y          (node_y(7)),
    .ring0_dir       (RING_DIR[7][0]),
    .ring1_dir       (RING_DIR[7][1]),
    .ring2_dir       (RING_DIR[7][2]),
    .ring3_dir       (RING_DIR[7][3]),
    .ring0_in_valid  (ring_in_valid[7][0]),
    .ring0_in_vc     (ring_in_vc[7][0]),
    .ring0_in_head   (ring_in_head[7][0]),
    .ring0_in_tail   (ring_in_tail[7][0]),
    .ring0_in_error  (ring_in_error[7][0]),
    .ring0_in_dest   (ring_in_dest[7][0]),
    .ring0_in_data   (ring_in_data[7][0]),
    .ring0_in_cong   (ring_in_cong[7][0]),
    .ring0_in_credit (ring_in_credit[7][0]),
    .ring0_out_valid (ring_out_valid[7][0]),
    .ring0_out_vc    (ring_out_vc[7][0]),
    .ring0_out_head  (ring_out_head[7][0]),
    .ring0_out_tail  (ring_out_tail[7][0]),
    .ring0_out_error (ring_out_error[7][0]),
    .ring0_out_dest  (ring_out_dest[7][0]),
    .ring0_out_data  (ring_out_data[7][0]),
    .ring0_out_cong  (ring_out_cong[7][0]),
    .ring0_out_credit(ring_out_credit[7][0]),
    .ring1_in_valid  (ring_in_valid[7][1]),
    .ring1_in_vc     (ring_in_vc[7][1]),
    .ring1_in_head   (ring_in_head[7][1]),
    .ring1_in_tail   (ring_in_tail[7][1]),
    .ring1_in_error  (ring_in_error[7][1]),
    .ring1_in_dest   (ring_in_dest[7][1]),
    .ring1_in_data   (ring_in_data[7][1]),
    .ring1_in_cong   (ring_in_cong[7][1]),
    .ring1_in_credit (ring_in_credit[7][1]),
    .ring1_out_valid (ring_out_valid[7][1]),
    .ring1_out_vc    (ring_out_vc[7][1]),
    .ring1_out_head  (ring_out_head[7][1]),
    .ring1_out_tail  (ring_out_tail[7][1]),
    .ring1_out_error (ring_out_error[7][1]),
    .ring1_out_dest  (ring_out_dest[7][1]),
    .ring1_out_data  (ring_out_data[7][1]),
    .ring1_out_cong  (ring_out_cong[7][1]),
    .ring1_out_credit(ring_out_credit[7][1]),
    .ring2_in_valid  (ring_in_valid[7][2]),
    .ring2_in_vc     (ring_in_vc[7][2]),
    .ring2_in_head   (ring_in_head[7][2]),
    .ring2_in_tail   (ring_in_tail[7][2]),
    .ring2_in_error  (ring_in_error[7][2]),
    .ring2_in_dest   (ring_in_dest[7][2]),
    .ring2_in_data   (ring_in_data[7][2]),
    .ring2_in_cong   (ring_in_cong[7][2]),
    .ring2_in_credit (ring_in_credit[7][2]),
    .ring2_out_valid (ring_out_valid[7][2]),
    .ring2_out_vc    (ring_out_vc[7][2]),
    .ring2_out_head  (ring_out_head[7][2]),
    .ring2_out_tail  (ring_out_tail[7][2]),
    .ring2_out_error (ring_out_error[7][2]),
    .ring2_out_dest  (ring_out_dest[7][2]),
    .ring2_out_data  (ring_out_data[7][2]),
    .ring2_out_cong  (ring_out_cong[7][2]),
    .ring2_out_credit(ring_out_credit[7][2]),
    .ring3_in_valid  (ring_in_valid[7][3]),
    .ring3_in_vc     (ring_in_vc[7][3]),
    .ring3_in_head   (ring_in_head[7][3]),
    .ring3_in_tail   (ring_in_tail[7][3]),
    .ring3_in_error  (ring_in_error[7][3]),
    .ring3_in_dest   (ring_in_dest[7][3]),
    .ring3_in_data   (ring_in_data[7][3]),
    .ring3_in_cong   (ring_in_cong[7][3]),
    .ring3_in_credit (ring_in_credit[7][3]),
    .ring3_out_valid (ring_out_valid[7][3]),
    .ring3_out_vc    (ring_out_vc[7][3]),
    .ring3_out_head  (ring_out_head[7][3]),
    .ring3_out_tail  (ring_out_tail[7][3]),
    .ring3_out_error (ring_out_error[7][3]),
    .ring3_out_dest  (ring_out_dest[7][3]),
    .ring3_out_data  (ring_out_data[7][3]),
    .ring3_out_cong  (ring_out_cong[7][3]),
    .ring3_out_credit(ring_out_credit[7][3]),
    .loc_in_valid    (tile_in_valid[7]),
    .loc_in_vc       (tile_in_vc[7]),
    .loc_in_head     (tile_in_head[7]),
    .loc_in_tail     (tile_in_tail[7]),
    .loc_in_error    (tile_in_error[7]),
    .loc_in_dest     (tile_in_dest[7]),
    .loc_in_data     (tile_in_data[7]),
    .loc_in_credit   (tile_in_credit[7]),
    .loc_out_valid   (tile_out_valid[7]),
    .loc_out_vc      (tile_out_vc[7]),
    .loc_out_head    (tile_out_head[7]),
    .loc_out_tail    (tile_out_tail[7]),
    .loc_out_error   (tile_out_error[7]),
    .loc_out_dest    (tile_out_dest[7]),
    .loc_out_data    (tile_out_data[7]),
    .loc_out_credit  (tile_out_credit[7])
  );

  // ===========================================================================
  // Ring links
  // ===========================================================================

  for (genvar r = 0; r < NUM_ROUTERS; r++) begin : g_link_router
    for (genvar k = 0; k < RING_PORTS; k++) begin : g_link_port
      localparam int N = peer_router(r, k);
      localparam int J = peer_port(r, k);

      if (J < 0) begin : g_bad_table
        $error("cnoc_fabric: router %0d port %0d has no partner port", r, k);
      end else if (has_station(r, k)) begin : g_station
        logic station_rst_n;

        always_ff @(posedge clk) begin
          station_rst_n <= fabric_rst_sync_n;
        end

        cnoc_link_stage #(
          .WITH_CONG (1'b1)
        ) u_station (
          .clk         (clk),
          .rst_n       (station_rst_n),
          .scan_en     (scan_en),
          .up_valid    (ring_out_valid[r][k]),
          .up_vc       (ring_out_vc[r][k]),
          .up_head     (ring_out_head[r][k]),
          .up_tail     (ring_out_tail[r][k]),
          .up_error    (ring_out_error[r][k]),
          .up_dest     (ring_out_dest[r][k]),
          .up_data     (ring_out_data[r][k]),
          .up_cong     (ring_out_cong[r][k]),
          .up_credit   (ring_out_credit[r][k]),
          .down_valid  (ring_in_valid[N][J]),
          .down_vc     (ring_in_vc[N][J]),
          .down_head   (ring_in_head[N][J]),
          .down_tail   (ring_in_tail[N][J]),
          .down_error  (ring_in_error[N][J]),
          .down_dest   (ring_in_dest[N][J]),
          .down_data   (ring_in_data[N][J]),
          .down_cong   (ring_in_cong[N][J]),
          .down_credit (ring_in_credit[N][J])
        );
      end else begin : g_direct
        assign ring_in_valid[N][J]   = ring_out_valid[r][k];
        assign ring_in_vc[N][J]      = ring_out_vc[r][k];
        assign ring_in_head[N][J]    = ring_out_head[r][k];
        assign ring_in_tail[N][J]    = ring_out_tail[r][k];
        assign ring_in_error[N][J]   = ring_out_error[r][k];
        assign ring_in_dest[N][J]    = ring_out_dest[r][k];
        assign ring_in_data[N][J]    = ring_out_data[r][k];
        assign ring_in_cong[N][J]    = ring_out_cong[r][k];
        assign ring_out_credit[r][k] = ring_in_credit[N][J];
      end
    end
  end

  // ===========================================================================
  // Local ports
  // ===========================================================================

  for (genvar r = 0; r < NUM_ROUTERS; r++) begin : g_local
    logic                  unit_in_valid;
    logic [1:0]            unit_in_vc;
    logic                  unit_in_head;
    logic                  unit_in_tail;
    logic                  unit_in_error;
    logic [DEST_WIDTH-1:0] unit_in_dest;
    logic [DATA_WIDTH-1:0] unit_in_data;
    logic [NUM_VCS-1:0]    unit_in_credit;
    logic                  unit_out_valid;
    logic [1:0]            unit_out_vc;
    logic                  unit_out_head;
    logic                  unit_out_tail;
    logic                  unit_out_error;
    logic [DEST_WIDTH-1:0] unit_out_dest;
    logic [DATA_WIDTH-1:0] unit_out_data;
    logic [NUM_VCS-1:0]    unit_out_credit;

    cnoc_local_port u_local_port (
      .clk             (clk),
      .rst_n           (port_rst_n[r]),
      .scan_en         (scan_en),
      .loc_in_valid    (pin_in_valid[r]),
      .loc_in_vc       (pin_in_vc[r]),
      .loc_in_head     (pin_in_head[r]),
      .loc_in_tail     (pin_in_tail[r]),
      .loc_in_error    (pin_in_error[r]),
      .loc_in_dest     (pin_in_dest[r]),
      .loc_in_data     (pin_in_data[r]),
      .loc_in_ready    (pin_in_ready[r]),
      .loc_in_credit   (pin_in_credit[r]),
      .loc_out_valid   (pin_out_valid[r]),
      .loc_out_vc      (pin_out_vc[r]),
      .loc_out_head    (pin_out_head[r]),
      .loc_out_tail    (pin_out_tail[r]),
      .loc_out_error   (pin_out_error[r]),
      .loc_out_dest    (pin_out_dest[r]),
      .loc_out_data    (pin_out_data[r]),
      .loc_out_ready   (pin_out_ready[r]),
      .loc_out_credit  (pin_out_credit[r]),
      .tile_in_valid   (unit_in_valid),
      .tile_in_vc      (unit_in_vc),
      .tile_in_head    (unit_in_head),
      .tile_in_tail    (unit_in_tail),
      .tile_in_error   (unit_in_error),
      .tile_in_dest    (unit_in_dest),
      .tile_in_data    (unit_in_data),
      .tile_in_credit  (unit_in_credit),
      .tile_out_valid  (unit_out_valid),
      .tile_out_vc     (unit_out_vc),
      .tile_out_head   (unit_out_head),
      .tile_out_tail   (unit_out_tail),
      .tile_out_error  (unit_out_error),
      .tile_out_dest   (unit_out_dest),
      .tile_out_data   (unit_out_data),
      .tile_out_credit (unit_out_credit)
    );

    if (has_channel_stage(r)) begin : g_channel
      logic [CONG_WIDTH-1:0] unused_ingress_cong;
      logic [CONG_WIDTH-1:0] unused_egress_cong;

      // Second stage on a route through a channel, using the unit's reset so
      // that both stages empty together
      cnoc_link_stage #(
        .WITH_CONG (1'b0)
      ) u_ingress_stage (
        .clk         (clk),
        .rst_n       (port_rst_n[r]),
        .scan_en     (scan_en),
        .up_valid    (unit_in_valid),
        .up_vc       (unit_in_vc),
        .up_head     (unit_in_head),
        .up_tail     (unit_in_tail),
        .up_error    (unit_in_error),
        .up_dest     (unit_in_dest),
        .up_data     (unit_in_data),
        .up_cong     ('0),
        .up_credit   (unit_in_credit),
        .down_valid  (tile_in_valid[r]),
        .down_vc     (tile_in_vc[r]),
        .down_head   (tile_in_head[r]),
        .down_tail   (tile_in_tail[r]),
        .down_error  (tile_in_error[r]),
        .down_dest   (tile_in_dest[r]),
        .down_data   (tile_in_data[r]),
        .down_cong   (unused_ingress_cong),
        .down_credit (tile_in_credit[r])
      );

      cnoc_link_stage #(
        .WITH_CONG (1'b0)
      ) u_egress_stage (
        .clk         (clk),
        .rst_n       (port_rst_n[r]),
        .scan_en     (scan_en),
        .up_valid    (tile_out_valid[r]),
        .up_vc       (tile_out_vc[r]),
        .up_head     (tile_out_head[r]),
        .up_tail     (tile_out_tail[r]),
        .up_error    (tile_out_error[r]),
        .up_dest     (tile_out_dest[r]),
        .up_data     (tile_out_data[r]),
        .up_cong     ('0),
        .up_credit   (tile_out_credit[r]),
        .down_valid  (unit_out_valid),
        .down_vc     (unit_out_vc),
        .down_head   (unit_out_head),
        .down_tail   (unit_out_tail),
        .down_error  (unit_out_error),
        .down_dest   (unit_out_dest),
        .down_data   (unit_out_data),
        .down_cong   (unused_egress_cong),
        .down_credit (unit_out_credit)
      );
    end else begin : g_direct
      assign tile_in_valid[r]   = unit_in_valid;
      assign tile_in_vc[r]      = unit_in_vc;
      assign tile_in_head[r]    = unit_in_head;
      assign tile_in_tail[r]    = unit_in_tail;
      assign tile_in_error[r]   = unit_in_error;
      assign tile_in_dest[r]    = unit_in_dest;
      assign tile_in_data[r]    = unit_in_data;
      assign unit_in_credit     = tile_in_credit[r];
      assign unit_out_valid     = tile_out_valid[r];
      assign unit_out_vc        = tile_out_vc[r];
      assign unit_out_head      = tile_out_head[r];
      assign unit_out_tail      = tile_out_tail[r];
      assign unit_out_error     = tile_out_error[r];
      assign unit_out_dest      = tile_out_dest[r];
      assign unit_out_data      = tile_out_data[r];
      assign tile_out_credit[r] = unit_out_credit;
    end
  end

  // ===========================================================================
  // Flit counters
  // ===========================================================================

  logic [NUM_COUNTERS-1:0] tap_valid;
  logic [NUM_COUNTERS-1:0] tap_head;

  // Counter 5r+p is output port p of router r, counter 40+r its injection
  for (genvar r = 0; r < NUM_ROUTERS; r++) begin : g_tap
    for (genvar k = 0; k < RING_PORTS; k++) begin : g_ring
      assign tap_valid[NUM_PORTS * r + k] = ring_out_valid[r][k];
      assign tap_head[NUM_PORTS * r + k]  = ring_out_head[r][k];
    end
    assign tap_valid[NUM_PORTS * r + PORT_LOCAL]  = tile_out_valid[r];
    assign tap_head[NUM_PORTS * r + PORT_LOCAL]   = tile_out_head[r];
    assign tap_valid[NUM_PORTS * NUM_ROUTERS + r] = tile_in_valid[r];
    assign tap_head[NUM_PORTS * NUM_ROUTERS + r]  = tile_in_head[r];
  end

  logic                     command_req;
  logic [1:0]               command_op;
  logic [INDEX_WIDTH-1:0]   command_index;
  logic                     command_mode;
  logic                     command_ack;
  logic                     fabric_active;
  logic                     count_heads;
  logic [NUM_COUNTERS-1:0]  counter_clear;
  logic [NUM_COUNTERS-1:0]  snapshot_select;
  logic [COUNTER_WIDTH-1:0] snapshot;

  cnoc_flit_counters #(
    .NUM_COUNTERS  (NUM_COUNTERS),
    .COUNTER_WIDTH (COUNTER_WIDTH)
  ) u_flit_counters (
    .clk             (clk),
    .rst_n           (counter_rst_n),
    .scan_en         (scan_en),
    .tap_valid       (tap_valid),
    .tap_head        (tap_head),
    .count_heads     (count_heads),
    .clear           (counter_clear),
    .snapshot_select (snapshot_select),
    .snapshot        (snapshot)
  );

  cnoc_counter_ctrl #(
    .NUM_COUNTERS (NUM_COUNTERS),
    .INDEX_WIDTH  (INDEX_WIDTH)
  ) u_counter_ctrl (
    .clk             (clk),
    .rst_n           (counter_rst_n),
    .command_req     (command_req),
    .command_op      (command_op),
    .command_index   (command_index),
    .command_mode    (command_mode),
    .command_ack     (command_ack),
    .fabric_active   (fabric_active),
    .count_heads     (count_heads),
    .clear           (counter_clear),
    .snapshot_select (snapshot_select)
  );

  // ===========================================================================
  // APB register block
  // ===========================================================================

  cnoc_apb_regs #(
    .NUM_COUNTERS (NUM_COUNTERS),
    .COUNTER_WIDTH  (COUNTER_WIDTH),
    .INDEX_WIDTH  (INDEX_WIDTH)
  ) u_apb_regs (
    .pclk          (pclk),
    .rst_n         (apb_rst_sync_n),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .command_req   (command_req),
    .command_op    (command_op),
    .command_index (command_index),
    .command_mode  (command_mode),
    .command_ack   (command_ack),
    .fabric_active (fabric_active),
    .count_heads   (count_heads),
    .snapshot      (snapshot)
  );

endmodule
