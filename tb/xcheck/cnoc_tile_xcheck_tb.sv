// ============================================================================
// cnoc_tile_xcheck_tb.sv : router tile outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module cnoc_tile_xcheck_tb;

  import cnoc_pkg::*;
  import cnoc_xcheck_pkg::*;

  localparam real         PERIOD_NS    = 0.7407;
  localparam int unsigned UNKNOWN_LEAD = 4;
  localparam int unsigned RESET_CYCLES = 2;
  localparam int unsigned SETTLE       = 8;
  localparam int unsigned CYCLES       = 64;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic                   clk;
  logic                   rst_n;
  logic                   scan_en;
  logic                   test_mode;
  logic [TILE_CHAINS-1:0] scan_in;
  logic [TILE_CHAINS-1:0] scan_out;
  logic [1:0]             node_x;
  logic                   node_y;
  logic [1:0]             ring0_dir;
  logic [1:0]             ring1_dir;
  logic [1:0]             ring2_dir;
  logic [1:0]             ring3_dir;

  `define RING_PORT(k) \
    logic                  ring``k``_in_valid; \
    logic [1:0]            ring``k``_in_vc; \
    logic                  ring``k``_in_head; \
    logic                  ring``k``_in_tail; \
    logic                  ring``k``_in_error; \
    logic [DEST_WIDTH-1:0] ring``k``_in_dest; \
    logic [DATA_WIDTH-1:0] ring``k``_in_data; \
    logic [CONG_WIDTH-1:0] ring``k``_in_cong; \
    logic [NUM_VCS-1:0]    ring``k``_in_credit; \
    logic                  ring``k``_out_valid; \
    logic [1:0]            ring``k``_out_vc; \
    logic                  ring``k``_out_head; \
    logic                  ring``k``_out_tail; \
    logic                  ring``k``_out_error; \
    logic [DEST_WIDTH-1:0] ring``k``_out_dest; \
    logic [DATA_WIDTH-1:0] ring``k``_out_data; \
    logic [CONG_WIDTH-1:0] ring``k``_out_cong; \
    logic [NUM_VCS-1:0]    ring``k``_out_credit;

  `RING_PORT(0)
  `RING_PORT(1)
  `RING_PORT(2)
  `RING_PORT(3)
  `undef RING_PORT

  logic                  loc_in_valid;
  logic [1:0]            loc_in_vc;
  logic                  loc_in_head;
  logic                  loc_in_tail;
  logic                  loc_in_error;
  logic [DEST_WIDTH-1:0] loc_in_dest;
  logic [DATA_WIDTH-1:0] loc_in_data;
  logic [NUM_VCS-1:0]    loc_in_credit;
  logic                  loc_out_valid;
  logic [1:0]            loc_out_vc;
  logic                  loc_out_head;
  logic                  loc_out_tail;
  logic                  loc_out_error;
  logic [DEST_WIDTH-1:0] loc_out_dest;
  logic [DATA_WIDTH-1:0] loc_out_data;
  logic [NUM_VCS-1:0]    loc_out_credit;

  cnoc_tile u_dut (.*);

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // Idle inputs
  // ---------------------------------------------------------------------------

  // Straps of the centre router (x 1, y 1)
  initial begin
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    node_x    = 2'd1;
    node_y    = 1'b1;
    ring0_dir = DIR_YMINUS;
    ring1_dir = DIR_YPLUS;
    ring2_dir = DIR_XPLUS;
    ring3_dir = DIR_XMINUS;
  end

  `define IDLE_RING(k) \
    initial begin \
      ring``k``_in_valid   = 1'b0; \
      ring``k``_in_vc      = '0; \
      ring``k``_in_head    = 1'b0; \
      ring``k``_in_tail    = 1'b0; \
      ring``k``_in_error   = 1'b0; \
      ring``k``_in_dest    = '0; \
      ring``k``_in_data    = '0; \
      ring``k``_in_cong    = '0; \
      ring``k``_out_credit = '0; \
    end

  `IDLE_RING(0)
  `IDLE_RING(1)
  `IDLE_RING(2)
  `IDLE_RING(3)
  `undef IDLE_RING

  initial begin
    loc_in_valid   = 1'b0;
    loc_in_vc      = '0;
    loc_in_head    = 1'b0;
    loc_in_tail    = 1'b0;
    loc_in_error   = 1'b0;
    loc_in_dest    = '0;
    loc_in_data    = '0;
    loc_out_credit = '0;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  `define CHECK_RING(k, cycle) \
    check(`"ring``k``_out_valid`", "control", ring``k``_out_valid, cycle); \
    check(`"ring``k``_out_head`", "control", ring``k``_out_head,  cycle); \
    check(`"ring``k``_out_tail`", "control", ring``k``_out_tail,  cycle); \
    check(`"ring``k``_out_error`", "control", ring``k``_out_error, cycle); \
    check(`"ring``k``_out_cong`", "control", ring``k``_out_cong,  cycle); \
    check(`"ring``k``_in_credit`", "control", ring``k``_in_credit, cycle); \
    if (cycle >= SETTLE) begin \
      check(`"ring``k``_out_vc`", "data", ring``k``_out_vc,   cycle); \
      check(`"ring``k``_out_dest`", "data", ring``k``_out_dest, cycle); \
      check(`"ring``k``_out_data`", "data", ring``k``_out_data, cycle); \
    end

  task automatic check_outputs(int cycle);
    `CHECK_RING(0, cycle)
    `CHECK_RING(1, cycle)
    `CHECK_RING(2, cycle)
    `CHECK_RING(3, cycle)
    check("loc_out_valid", "control", loc_out_valid, cycle);
    check("loc_out_head",  "control", loc_out_head,  cycle);
    check("loc_out_tail",  "control", loc_out_tail,  cycle);
    check("loc_out_error", "control", loc_out_error, cycle);
    check("loc_in_credit", "control", loc_in_credit, cycle);
    if (cycle >= SETTLE) begin
      check("loc_out_vc",   "data", loc_out_vc,   cycle);
      check("loc_out_dest", "data", loc_out_dest, cycle);
      check("loc_out_data", "data", loc_out_data, cycle);
      check("scan_out",     "data", scan_out,     cycle);
    end
  endtask

  `undef CHECK_RING

  // ---------------------------------------------------------------------------
  // Reset and run
  // ---------------------------------------------------------------------------

  // The reset pin itself starts unknown, as at power-up, and is then held low
  // for exactly the minimum length. Cycle 0 is the first sample after release.
  initial begin
    rst_n = 1'bx;
    repeat (UNKNOWN_LEAD) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      check_outputs(cycle);
    end
    if (report("cnoc_tile") != 0) begin
      $error("XCHECK FAIL: cnoc_tile");
    end else begin
      $display("XCHECK PASS: cnoc_tile, reset %0d cycles, %0d cycles checked", RESET_CYCLES, CYCLES);
    end
    $finish;
  end

endmodule
