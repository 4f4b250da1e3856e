// ============================================================================
// cnoc_route_compute.sv : adaptive and escape choice per destination
// ============================================================================

module cnoc_route_compute
  import cnoc_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic [NUM_ROUTERS-1:0][NUM_PORTS-1:0]        productive,
  input  logic [NUM_ROUTERS-1:0][NUM_PORTS-1:0]        escape_port,
  input  logic [NUM_ROUTERS-1:0]                       escape_y_tie,
  input  logic [RING_PORTS-1:0]                        port_xplus,
  input  logic [RING_PORTS-1:0]                        port_yplus,
  input  logic [RING_PORTS-1:0]                        port_yminus,
  input  logic                                         node_x_odd,
  input  logic [RING_PORTS-1:0][CONG_WIDTH-1:0]        fold,
  input  logic [NUM_PORTS-1:0]                         adaptive_free,
  input  logic                                         y_tie_granted,
  output logic [NUM_ROUTERS-1:0]                       choice_found,
  output logic [NUM_ROUTERS-1:0][NUM_PORTS-1:0]        choice_port,
  output logic [NUM_ROUTERS-1:0]                       choice_y_tie,
  output logic [NUM_ROUTERS-1:0][NUM_PORTS-1:0]        fallback_port,
  output logic [NUM_ROUTERS-1:0]                       fallback_y_tie
);

  localparam int unsigned FIGURE_WIDTH = CONG_WIDTH / 2;

  logic                                          y_toggle;
  logic [RING_PORTS-1:0]                         port_is_y;
  logic [RING_PORTS-1:0][FIGURE_WIDTH-1:0]       cost;
  logic [RING_PORTS-1:0][RING_PORTS-1:0]         beats;
  logic [FIGURE_WIDTH-1:0]                       cost_yplus;
  logic [FIGURE_WIDTH-1:0]                       cost_yminus;
  logic                                          y_costs_equal;

  // Y tie toggle
  always_ff @(posedge clk) begin
    if (reset) begin
      y_toggle <= 1'b0;
    end else if (y_tie_granted) begin
      y_toggle <= ~y_toggle;
    end
  end

  // Cost per ring port in its own dimension
  for (genvar k = 0; k < RING_PORTS; k++) begin : g_cost
    assign port_is_y[k] = port_yplus[k] | port_yminus[k];
    assign cost[k]      = port_is_y[k] ? fold[k][CONG_WIDTH-1:FIGURE_WIDTH] : fold[k][FIGURE_WIDTH-1:0];
  end

  always_comb begin
    cost_yplus  = '0;
    cost_yminus = '0;
    for (int k = 0; k < RING_PORTS; k++) begin
      cost_yplus  = cost_yplus | ({FIGURE_WIDTH{port_yplus[k]}} & cost[k]);
      cost_yminus = cost_yminus | ({FIGURE_WIDTH{port_yminus[k]}} & cost[k]);
    end
  end

  assign y_costs_equal = (cost_yplus == cost_yminus);

  // Pairwise order: lower cost first, then X before Y, X+ first at even node_x,
  // and the Y pair by the toggle. Every pair is decided, so one candidate wins.
  for (genvar k = 0; k < RING_PORTS; k++) begin : g_row
    for (genvar j = 0; j < RING_PORTS; j++) begin : g_column
      if (j == k) begin : g_self
        assign beats[k][j] = 1'b1;
      end else if (k < j) begin : g_pair
        logic first_on_tie;

        assign first_on_tie = (port_is_y[k] != port_is_y[j]) ? ~port_is_y[k]
                            : (!port_is_y[k])                ? ((port_xplus[k] & ~port_xplus[j]) ^ node_x_odd)
                            :                                  ((port_yplus[k] & ~port_yplus[j]) ^ y_toggle);
        assign beats[k][j]  = (cost[k] < cost[j]) | ((cost[k] == cost[j]) & first_on_tie);
      end else begin : g_mirror
        assign beats[k][j] = ~beats[j][k];
      end
    end
  end

  // Choice per destination
  for (genvar d = 0; d < NUM_ROUTERS; d++) begin : g_destination
    logic [NUM_PORTS-1:0]  candidate;
    logic [RING_PORTS-1:0] winner;

    assign candidate = productive[d] & adaptive_free;

    for (genvar k = 0; k < RING_PORTS; k++) begin : g_winner
      assign winner[k] = candidate[k] & (&(~candidate[RING_PORTS-1:0] | beats[k]));
    end

    assign choice_found[d]   = |candidate;
    assign choice_port[d]    = {candidate[PORT_LOCAL], winner};
    assign choice_y_tie[d]   = (|(winner & port_is_y))
                             & (|(candidate[RING_PORTS-1:0] & port_yplus))
                             & (|(candidate[RING_PORTS-1:0] & port_yminus))
                             & y_costs_equal;
    assign fallback_port[d]  = escape_y_tie[d] ? {1'b0, (y_toggle ? port_yminus : port_yplus)} : escape_port[d];
    assign fallback_y_tie[d] = escape_y_tie[d];
  end

endmodule
