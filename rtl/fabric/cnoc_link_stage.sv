// ============================================================================
// cnoc_link_stage.sv : one register stage on a channel
// ============================================================================

module cnoc_link_stage
  import cnoc_pkg::*;
#(
  parameter bit WITH_CONG = 1'b1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  up_valid,
  input  logic [1:0]            up_vc,
  input  logic                  up_head,
  input  logic                  up_tail,
  input  logic                  up_error,
  input  logic [DEST_WIDTH-1:0] up_dest,
  input  logic [DATA_WIDTH-1:0] up_data,
  input  logic [CONG_WIDTH-1:0] up_cong,
  output logic [NUM_VCS-1:0]    up_credit,

  output logic                  down_valid,
  output logic [1:0]            down_vc,
  output logic                  down_head,
  output logic                  down_tail,
  output logic                  down_error,
  output logic [DEST_WIDTH-1:0] down_dest,
  output logic [DATA_WIDTH-1:0] down_data,
  output logic [CONG_WIDTH-1:0] down_cong,
  input  logic [NUM_VCS-1:0]    down_credit
);

  logic data_clk;

  // ---------------------------------------------------------------------------
  // Forward control and credit
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      down_valid <= 1'b0;
      up_credit  <= '0;
    end else begin
      down_valid <= up_valid;
      up_credit  <= down_credit;
    end
  end

  // ---------------------------------------------------------------------------
  // Flit fields
  // ---------------------------------------------------------------------------

  // The bank loads only with a valid flit, so its fields are qualified by
  // down_valid and keep no reset.
  cnoc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (up_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    down_vc    <= up_vc;
    down_head  <= up_head;
    down_tail  <= up_tail;
    down_error <= up_error;
    down_dest  <= up_dest;
    down_data  <= up_data;
  end

  // ---------------------------------------------------------------------------
  // Congestion figure
  // ---------------------------------------------------------------------------

  if (WITH_CONG) begin : g_cong
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        down_cong <= '0;
      end else begin
        down_cong <= up_cong;
      end
    end
  end else begin : g_no_cong
    logic [CONG_WIDTH-1:0] unused_cong;
    assign unused_cong = up_cong;
    assign down_cong   = '0;
  end

endmodule
