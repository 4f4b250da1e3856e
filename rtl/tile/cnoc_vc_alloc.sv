// ============================================================================
// cnoc_vc_alloc.sv : one round-robin arbiter per output VC
// ============================================================================

module cnoc_vc_alloc
  import cnoc_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic [INPUT_VCS-1:0]                         request_valid,
  input  logic [INPUT_VCS-1:0][NUM_PORTS-1:0]          request_port,
  input  logic [INPUT_VCS-1:0][NUM_VCS-1:0]            request_vc,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]            output_free,
  output logic [INPUT_VCS-1:0]                         va_grant,
  output logic [NUM_PORTS-1:0][NUM_VCS-1:0]            output_taken
);

  // Checks start after a reset of three clock edges or more, so neither a
  // random power-up state nor the random contents of a reset synchronizer
  // is reported as a fault
  bit checks_on;
  bit [1:0] reset_edges;
  logic checking;

  initial begin
    checks_on = 1'b0;
    reset_edges = 2'b00;
  end

  always @(posedge clk) begin
    reset_edges <= (reset === 1'b1) ? {reset_edges[0], 1'b1} : 2'b00;
    if (reset === 1'b1 && reset_edges == 2'b11) begin
      checks_on <= 1'b1;
    end
  end

  assign checking = checks_on & (reset === 1'b0);

  // Requests that routing can form. A ring input never turns back onto its own
  // port, escape VCs 0 and 1 of a ring input never ask for VC 2, VC 1 asks only
  // for VC 1, and ejection keeps VC 0 or takes VC 2. Leaving the rest out keeps
  // the arbiters on the allocation path narrow.
  function automatic bit may_request(int unsigned source, int unsigned port, int unsigned vc);
    int unsigned input_port;
    int unsigned input_vc;
    bit          to_local;
    input_port = source / NUM_VCS;
    input_vc   = source % NUM_VCS;
    to_local   = (port == PORT_LOCAL);
    if (!to_local && input_port == port) begin
      return 1'b0;
    end
    if (input_port == PORT_LOCAL || input_vc == 2) begin
      return !(to_local && vc == 1);
    end
    if (input_vc == 1) begin
      return vc == 1;
    end
    return (vc == 0) || (vc == 1 && !to_local);
  endfunction

  function automatic int unsigned requester_count(int unsigned port, int unsigned vc);
    int unsigned total;
    total = 0;
    for (int unsigned s = 0; s < INPUT_VCS; s++) begin
      if (may_request(s, port, vc)) begin
        total++;
      end
    end
    return total;
  endfunction

  function automatic int unsigned requester_position(int unsigned port, int unsigned vc, int unsigned source);
    int unsigned position;
    position = 0;
    for (int unsigned s = 0; s < source; s++) begin
      if (may_request(s, port, vc)) begin
        position++;
      end
    end
    return position;
  endfunction

  logic [NUM_PORTS-1:0][NUM_VCS-1:0][INPUT_VCS-1:0] grant_matrix;

  // Arbiter per output VC
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
      localparam int unsigned COUNT = requester_count(p, v);

      logic [COUNT-1:0] request;
      logic [COUNT-1:0] grant;

      for (genvar s = 0; s < INPUT_VCS; s++) begin : g_source
        if (may_request(s, p, v)) begin : g_allowed
          localparam int unsigned POSITION = requester_position(p, v, s);

          assign request[POSITION]  = request_valid[s] & request_port[s][p] & request_vc[s][v] & output_free[p][v];
          assign grant_matrix[p][v][s] = grant[POSITION];
        end else begin : g_excluded
          assign grant_matrix[p][v][s] = 1'b0;
        end
      end

      cnoc_rr_arbiter #(
        .WIDTH (COUNT)
      ) u_arbiter (
        .clk     (clk),
        .reset   (reset),
        .request (request),
        .urgent  ('0),
        .advance (|grant),
        .grant   (grant)
      );

      assign output_taken[p][v] = |grant;
    end
  end

  // Grant per input VC
  always_comb begin
    va_grant = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        va_grant = va_grant | grant_matrix[p][v];
      end
    end
  end

  // A request outside the formed set would never be granted
  for (genvar s = 0; s < INPUT_VCS; s++) begin : g_check
    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
      for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
        if (!may_request(s, p, v)) begin : g_excluded
          assert property (@(posedge clk) checking |-> (!(request_valid[s] && request_port[s][p] && request_vc[s][v])));
        end
      end
    end
  end

endmodule
