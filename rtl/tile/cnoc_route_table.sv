// ============================================================================
// cnoc_route_table.sv : per-destination route table from straps
// ============================================================================

module cnoc_route_table
  import cnoc_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic [1:0]                                   node_x,
  input  logic                                         node_y,
  input  logic [RING_PORTS-1:0][1:0]                   ring_dir,
  output logic [NUM_ROUTERS-1:0][NUM_PORTS-1:0]        productive,
  output logic [NUM_ROUTERS-1:0][NUM_PORTS-1:0]        escape_port,
  output logic [NUM_ROUTERS-1:0]                       escape_y_tie,
  output logic [NUM_ROUTERS-1:0]                       escape_crosses,
  output logic [RING_PORTS-1:0]                        port_xplus,
  output logic [RING_PORTS-1:0]                        port_yplus,
  output logic [RING_PORTS-1:0]                        port_yminus,
  output logic                                         node_x_odd
);

  logic [RING_PORTS-1:0]                  strap_xplus;
  logic [RING_PORTS-1:0]                  strap_xminus;
  logic [RING_PORTS-1:0]                  strap_yplus;
  logic [RING_PORTS-1:0]                  strap_yminus;
  logic [NUM_ROUTERS-1:0][NUM_PORTS-1:0]  table_productive;
  logic [NUM_ROUTERS-1:0][NUM_PORTS-1:0]  table_escape_port;
  logic [NUM_ROUTERS-1:0]                 table_escape_y_tie;
  logic [NUM_ROUTERS-1:0]                 table_escape_crosses;

  // Port roles
  for (genvar k = 0; k < RING_PORTS; k++) begin : g_role
    assign strap_xplus[k]  = (ring_dir[k] == DIR_XPLUS);
    assign strap_xminus[k] = (ring_dir[k] == DIR_XMINUS);
    assign strap_yplus[k]  = (ring_dir[k] == DIR_YPLUS);
    assign strap_yminus[k] = (ring_dir[k] == DIR_YMINUS);
  end

  // Table content
  for (genvar d = 0; d < NUM_ROUTERS; d++) begin : g_destination
    logic [1:0] dx;
    logic       dy;
    logic       self;
    logic       want_xplus;
    logic       want_xminus;
    logic       escape_xplus;
    logic       escape_xminus;

    assign dx            = 2'(d % 4) - node_x;
    assign dy            = 1'(d / 4) ^ node_y;
    assign self          = (dx == 2'd0) & ~dy;
    assign want_xplus    = (dx == 2'd1) | (dx == 2'd2);
    assign want_xminus   = (dx == 2'd3) | (dx == 2'd2);
    assign escape_xplus  = (dx == 2'd1) | ((dx == 2'd2) & ~node_x[0]);
    assign escape_xminus = (dx == 2'd3) | ((dx == 2'd2) & node_x[0]);

    assign table_productive[d][PORT_LOCAL]          = self;
    assign table_productive[d][RING_PORTS-1:0]      = ({RING_PORTS{want_xplus}} & strap_xplus)
                                                    | ({RING_PORTS{want_xminus}} & strap_xminus)
                                                    | ({RING_PORTS{dy}} & (strap_yplus | strap_yminus));
    assign table_escape_port[d][PORT_LOCAL]         = self;
    assign table_escape_port[d][RING_PORTS-1:0]     = ({RING_PORTS{escape_xplus}} & strap_xplus)
                                                    | ({RING_PORTS{escape_xminus}} & strap_xminus);
    assign table_escape_y_tie[d]                    = (dx == 2'd0) & dy;
    assign table_escape_crosses[d]                  = (escape_xplus & (node_x == 2'd3))
                                                    | (escape_xminus & (node_x == 2'd0));
  end

  // Loaded while in reset, held afterwards
  always_ff @(posedge clk) begin
    if (reset) begin
      productive     <= table_productive;
      escape_port    <= table_escape_port;
      escape_y_tie   <= table_escape_y_tie;
      escape_crosses <= table_escape_crosses;
      port_xplus     <= strap_xplus;
      port_yplus     <= strap_yplus;
      port_yminus    <= strap_yminus;
      node_x_odd     <= node_x[0];
    end
  end

endmodule
