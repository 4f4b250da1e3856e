// ============================================================================
// cnoc_fabric_xcheck_tb.sv : fabric top outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module cnoc_fabric_xcheck_tb;

  import cnoc_pkg::*;
  import cnoc_xcheck_pkg::*;

  localparam real         CLK_PERIOD_NS  = 0.7407;
  localparam real         PCLK_PERIOD_NS = 10.0;
  localparam real         PCLK_PHASE_NS  = 1.3;
  localparam int unsigned SCAN_CHAINS    = 37;

  // Reset lengths are the specification's minimum, placed off both clocks
  localparam real         RST_FALL_NS     = 3.0;
  localparam real         RST_LOW_NS      = 32.0;
  localparam real         PRESET_FALL_NS  = 5.5;
  localparam real         PRESET_LOW_NS   = 30.0;

  localparam int unsigned CLK_SETTLE  = 8;
  localparam int unsigned PCLK_SETTLE = 2;
  localparam int unsigned CLK_CYCLES  = 160;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic                   clk;
  logic                   rst_n;
  logic                   pclk;
  logic                   presetn;
  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  `define LOCAL_PORT(r) \
    logic                  loc``r``_in_valid; \
    logic [1:0]            loc``r``_in_vc; \
    logic                  loc``r``_in_head; \
    logic                  loc``r``_in_tail; \
    logic                  loc``r``_in_error; \
    logic [DEST_WIDTH-1:0] loc``r``_in_dest; \
    logic [DATA_WIDTH-1:0] loc``r``_in_data; \
    logic                  loc``r``_in_ready; \
    logic [NUM_VCS-1:0]    loc``r``_in_credit; \
    logic                  loc``r``_out_valid; \
    logic [1:0]            loc``r``_out_vc; \
    logic                  loc``r``_out_head; \
    logic                  loc``r``_out_tail; \
    logic                  loc``r``_out_error; \
    logic [DEST_WIDTH-1:0] loc``r``_out_dest; \
    logic [DATA_WIDTH-1:0] loc``r``_out_data; \
    logic                  loc``r``_out_ready; \
    logic [NUM_VCS-1:0]    loc``r``_out_credit;

  `LOCAL_PORT(0)
  `LOCAL_PORT(1)
  `LOCAL_PORT(2)
  `LOCAL_PORT(3)
  `LOCAL_PORT(4)
  `LOCAL_PORT(5)
  `LOCAL_PORT(6)
  `LOCAL_PORT(7)
  `undef LOCAL_PORT

  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  cnoc_fabric u_dut (.*);

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // ---------------------------------------------------------------------------
  // Idle inputs
  // ---------------------------------------------------------------------------

  // Every cluster is out of reset and sends nothing
  `define IDLE_LOCAL(r) \
    initial begin \
      loc``r``_in_valid   = 1'b0; \
      loc``r``_in_vc      = '0; \
      loc``r``_in_head    = 1'b0; \
      loc``r``_in_tail    = 1'b0; \
      loc``r``_in_error   = 1'b0; \
      loc``r``_in_dest    = '0; \
      loc``r``_in_data    = '0; \
      loc``r``_in_ready   = 1'b1; \
      loc``r``_out_credit = '0; \
    end

  `IDLE_LOCAL(0)
  `IDLE_LOCAL(1)
  `IDLE_LOCAL(2)
  `IDLE_LOCAL(3)
  `IDLE_LOCAL(4)
  `IDLE_LOCAL(5)
  `IDLE_LOCAL(6)
  `IDLE_LOCAL(7)
  `undef IDLE_LOCAL

  initial begin
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
    apb_paddr   = '0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_pwdata  = '0;
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Both reset pins start unknown, as at power-up
  initial begin
    rst_n = 1'bx;
    #(RST_FALL_NS);
    rst_n = 1'b0;
    #(RST_LOW_NS);
    rst_n = 1'b1;
  end

  initial begin
    presetn = 1'bx;
    #(PRESET_FALL_NS);
    presetn = 1'b0;
    #(PRESET_LOW_NS);
    presetn = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The payload loc<r>_out_data has no reset and holds the last flit, so it
  // is unknown until the first flit and is left out of this check.
  `define CHECK_LOCAL(r, cycle) \
    check(`"loc``r``_in_credit`", "control", loc``r``_in_credit, cycle); \
    check(`"loc``r``_out_valid`", "control", loc``r``_out_valid, cycle); \
    check(`"loc``r``_out_head`",  "control", loc``r``_out_head,  cycle); \
    check(`"loc``r``_out_tail`",  "control", loc``r``_out_tail,  cycle); \
    check(`"loc``r``_out_error`", "control", loc``r``_out_error, cycle); \
    check(`"loc``r``_out_ready`", "control", loc``r``_out_ready, cycle); \
    if (cycle >= CLK_SETTLE) begin \
      check(`"loc``r``_out_vc`",   "data", loc``r``_out_vc,   cycle); \
      check(`"loc``r``_out_dest`", "data", loc``r``_out_dest, cycle); \
    end

  task automatic check_clk_outputs(int cycle);
    `CHECK_LOCAL(0, cycle)
    `CHECK_LOCAL(1, cycle)
    `CHECK_LOCAL(2, cycle)
    `CHECK_LOCAL(3, cycle)
    `CHECK_LOCAL(4, cycle)
    `CHECK_LOCAL(5, cycle)
    `CHECK_LOCAL(6, cycle)
    `CHECK_LOCAL(7, cycle)
    if (cycle >= CLK_SETTLE) begin
      check("scan_out", "data", scan_out, cycle);
    end
  endtask

  `undef CHECK_LOCAL

  task automatic check_pclk_outputs(int cycle);
    check("apb_pready",  "control", apb_pready,  cycle);
    check("apb_pslverr", "control", apb_pslverr, cycle);
    if (cycle >= PCLK_SETTLE) begin
      check("apb_prdata", "data", apb_prdata, cycle);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  // Cycle 0 of each domain is its first sample after its reset is released
  bit clk_done = 1'b0;

  initial begin
    wait (rst_n === 1'b1);
    for (int cycle = 0; cycle < CLK_CYCLES; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      check_clk_outputs(cycle);
    end
    clk_done = 1'b1;
  end

  initial begin
    int cycle;
    cycle = 0;
    wait (presetn === 1'b1);
    while (!clk_done) begin
      @(posedge pclk);
      @(negedge pclk);
      check_pclk_outputs(cycle);
      cycle++;
    end
    if (report("cnoc_fabric") != 0) begin
      $error("XCHECK FAIL: cnoc_fabric");
    end else begin
      $display("XCHECK PASS: cnoc_fabric, rst_n %.1f ns, presetn %.1f ns, %0d clk and %0d pclk cycles checked",
               RST_LOW_NS, PRESET_LOW_NS, CLK_CYCLES, cycle);
    end
    $finish;
  end

endmodule
