// ============================================================================
// cnoc_rr_arbiter.sv : round-robin arbiter with urgent class
// ============================================================================

module cnoc_rr_arbiter #(
  parameter int unsigned WIDTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] urgent,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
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

  // Positions after the last grant
  logic [WIDTH-1:0] above_last;

  logic [WIDTH-1:0] urgent_high;
  logic [WIDTH-1:0] request_high;
  logic [WIDTH-1:0] urgent_high_first;
  logic [WIDTH-1:0] urgent_first;
  logic [WIDTH-1:0] request_high_first;
  logic [WIDTH-1:0] request_first;
  logic [WIDTH-1:0] above_grant;

  assign urgent_high  = urgent & request & above_last;
  assign request_high = request & above_last;

  // Four lowest-set searches in parallel
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      urgent_high_first[i]  = urgent_high[i];
      urgent_first[i]       = urgent[i] & request[i];
      request_high_first[i] = request_high[i];
      request_first[i]      = request[i];
      for (int j = 0; j < i; j++) begin
        urgent_high_first[i]  = urgent_high_first[i] & ~urgent_high[j];
        urgent_first[i]       = urgent_first[i] & ~(urgent[j] & request[j]);
        request_high_first[i] = request_high_first[i] & ~request_high[j];
        request_first[i]      = request_first[i] & ~request[j];
      end
    end
  end

  // Pick by class, then by pointer
  always_comb begin
    if (|urgent_high) begin
      grant = urgent_high_first;
    end else if (|(urgent & request)) begin
      grant = urgent_first;
    end else if (|request_high) begin
      grant = request_high_first;
    end else begin
      grant = request_first;
    end
  end

  // Pointer update
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      above_grant[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        above_grant[i] = above_grant[i] | grant[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      above_last <= '0;
    end else if (advance) begin
      above_last <= above_grant;
    end
  end

  // Invariants
  assert property (@(posedge clk) checking |-> ($onehot0(grant)));
  assert property (@(posedge clk) checking |-> ((grant & ~request) == '0));

endmodule
