// ============================================================================
// cnoc_sideband.sv : congestion figures, fold and send
// ============================================================================

module cnoc_sideband
  import cnoc_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic [RING_PORTS-1:0]                     port_is_y,
  input  logic [NUM_PORTS-1:0][COUNT_WIDTH+1:0]     occupancy,
  input  logic [RING_PORTS-1:0][CONG_WIDTH-1:0]     link_cong_in,
  output logic [RING_PORTS-1:0][CONG_WIDTH-1:0]     link_cong_out,
  output logic [RING_PORTS-1:0][CONG_WIDTH-1:0]     fold
);

  localparam int unsigned FIGURE_WIDTH = CONG_WIDTH / 2;
  localparam int unsigned OWN_WIDTH    = COUNT_WIDTH + 4;
  localparam int unsigned SUM_WIDTH    = FIGURE_WIDTH + 2;

  logic [RING_PORTS-1:0][CONG_WIDTH-1:0]  report;
  logic [1:0][OWN_WIDTH-1:0]              own;
  logic [1:0][FIGURE_WIDTH-1:0]           own_figure;
  logic [1:0][SUM_WIDTH-1:0]              fold_sum;
  logic [CONG_WIDTH-1:0]                  send;

  // Receive register
  always_ff @(posedge clk) begin
    if (reset) begin
      report <= '0;
    end else begin
      report <= link_cong_in;
    end
  end

  // Fold with weight one half on the newest report. The half is rounded
  // toward the report, so the fold reaches both 0 and 15.
  for (genvar k = 0; k < RING_PORTS; k++) begin : g_port
    for (genvar d = 0; d < 2; d++) begin : g_dimension
      logic [FIGURE_WIDTH:0] next_sum;
      logic                  rising;

      assign rising   = report[k][d*FIGURE_WIDTH +: FIGURE_WIDTH] > fold[k][d*FIGURE_WIDTH +: FIGURE_WIDTH];
      assign next_sum = (FIGURE_WIDTH+1)'(fold[k][d*FIGURE_WIDTH +: FIGURE_WIDTH])
                      + (FIGURE_WIDTH+1)'(report[k][d*FIGURE_WIDTH +: FIGURE_WIDTH])
                      + (FIGURE_WIDTH+1)'(rising);

      always_ff @(posedge clk) begin
        if (reset) begin
          fold[k][d*FIGURE_WIDTH +: FIGURE_WIDTH] <= '0;
        end else begin
          fold[k][d*FIGURE_WIDTH +: FIGURE_WIDTH] <= FIGURE_WIDTH'(next_sum >> 1);
        end
      end
    end
  end

  // Own occupancy per dimension, X at index 0
  always_comb begin
    own      = '0;
    fold_sum = '0;
    for (int k = 0; k < RING_PORTS; k++) begin
      own[port_is_y[k]] = own[port_is_y[k]] + OWN_WIDTH'(occupancy[k]);
      for (int d = 0; d < 2; d++) begin
        fold_sum[d] = fold_sum[d] + SUM_WIDTH'(fold[k][d*FIGURE_WIDTH +: FIGURE_WIDTH]);
      end
    end
  end

  for (genvar d = 0; d < 2; d++) begin : g_send
    logic [OWN_WIDTH-2:0]  own_half;
    logic [FIGURE_WIDTH:0] send_sum;

    assign own_half      = own[d][OWN_WIDTH-1:1];
    assign own_figure[d] = (own_half > (OWN_WIDTH-1)'(15)) ? FIGURE_WIDTH'(15) : own_half[FIGURE_WIDTH-1:0];
    assign send_sum      = (FIGURE_WIDTH+1)'(own_figure[d])
                         + (FIGURE_WIDTH+1)'(fold_sum[d][SUM_WIDTH-1:2])
                         + (FIGURE_WIDTH+1)'(1);
    assign send[d*FIGURE_WIDTH +: FIGURE_WIDTH] = FIGURE_WIDTH'(send_sum >> 1);
  end

  // One send register per ring port, placed beside its pins
  always_ff @(posedge clk) begin
    if (reset) begin
      link_cong_out <= '0;
    end else begin
      for (int k = 0; k < RING_PORTS; k++) begin
        link_cong_out[k] <= send;
      end
    end
  end

endmodule
