// ============================================================================
// cnoc_input_port.sv : input register, VC buffers and VC state
// ============================================================================

module cnoc_input_port
  import cnoc_pkg::*;
#(
  parameter bit IS_LOCAL = 1'b0
) (
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic                                         scan_en,

  // Link
  input  logic                                         link_valid,
  input  logic [1:0]                                   link_vc,
  input  logic                                         link_head,
  input  logic                                         link_tail,
  input  logic                                         link_error,
  input  logic [DEST_WIDTH-1:0]                        link_dest,
  input  logic [DATA_WIDTH-1:0]                        link_data,
  output logic [NUM_VCS-1:0]                           link_credit,

  // Route choices per destination
  input  logic [NUM_ROUTERS-1:0]                       choice_found,
  input  logic [NUM_ROUTERS-1:0][NUM_PORTS-1:0]        choice_port,
  input  logic [NUM_ROUTERS-1:0]                       choice_y_tie,
  input  logic [NUM_ROUTERS-1:0][NUM_PORTS-1:0]        fallback_port,
  input  logic [NUM_ROUTERS-1:0]                       fallback_y_tie,
  input  logic [NUM_ROUTERS-1:0]                       escape_crosses,

  // VC state
  output logic [NUM_VCS-1:0]                           request_valid,
  output logic [NUM_VCS-1:0][NUM_PORTS-1:0]            request_port,
  output logic [NUM_VCS-1:0][NUM_VCS-1:0]              request_vc,
  output logic [NUM_VCS-1:0]                           request_y_tie,
  output logic [NUM_VCS-1:0]                           active,
  output logic [NUM_VCS-1:0][NUM_PORTS-1:0]            active_port,
  output logic [NUM_VCS-1:0][NUM_VCS-1:0]              active_vc,
  output logic [NUM_VCS-1:0]                           has_flit,
  output logic [NUM_VCS-1:0]                           front_tail,
  input  logic [NUM_VCS-1:0]                           va_grant,
  input  logic [NUM_VCS-1:0]                           sa_grant,

  // Read stage and occupancy
  output logic [ENTRY_WIDTH-1:0]                       read_entry,
  output logic [COUNT_WIDTH+1:0]                       occupancy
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

  logic                                                in_valid;
  logic [1:0]                                          in_vc;
  logic [ENTRY_WIDTH-1:0]                              in_entry;
  logic [NUM_VCS-1:0][COUNT_WIDTH-1:0]                 count;
  logic [NUM_VCS-1:0][FIFO_DEPTH-1:0]                  front_select;
  logic [NUM_VCS-1:0][FIFO_DEPTH-1:0][ENTRY_WIDTH-1:0] entries;
  logic [NUM_VCS-1:0][FIFO_DEPTH-1:0]                  read_select;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= link_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_vc    <= link_vc;
    in_entry <= {link_head, link_tail, link_error, link_dest, link_data};
  end

  // ---------------------------------------------------------------------------
  // Virtual channels
  // ---------------------------------------------------------------------------

  for (genvar u = 0; u < NUM_VCS; u++) begin : g_vc
    localparam bit CLASS_ONE        = !IS_LOCAL && (u == 1);
    localparam bit ADAPTIVE_ALLOWED = IS_LOCAL || (u == NUM_VCS - 1);

    logic                        write;
    logic                        front_head;
    logic [DEST_WIDTH-1:0]       front_dest;
    logic                        idle;
    logic                        bypass;
    logic                        route_load;
    logic [DEST_WIDTH-1:0]       route_dest;
    logic [NUM_ROUTERS-1:0]      dest_select;
    logic                        found;
    logic [NUM_PORTS-1:0]        adaptive_port;
    logic                        adaptive_y_tie;
    logic [NUM_PORTS-1:0]        escape_port;
    logic                        escape_y_tie;
    logic                        crosses;
    logic                        take_adaptive;
    logic [NUM_VCS-1:0]          escape_vc;
    logic [NUM_PORTS-1:0]        held_escape_port;
    logic [NUM_VCS-1:0]          held_escape_vc;
    logic                        held_escape_y_tie;

    assign write = in_valid & (in_vc == 2'(u));

    cnoc_vc_fifo u_fifo (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .write        (write),
      .write_entry  (in_entry),
      .allocate     (sa_grant[u]),
      .count        (count[u]),
      .has_flit     (has_flit[u]),
      .front_select (front_select[u]),
      .front_head   (front_head),
      .front_tail   (front_tail[u]),
      .front_dest   (front_dest),
      .entries      (entries[u])
    );

    // Route computation, with bypass from the input register into an empty VC
    assign idle       = ~active[u] & ~request_valid[u];
    assign bypass     = ~has_flit[u] & write & in_entry[ENTRY_HEAD];
    assign route_load = idle & (has_flit[u] | bypass);
    assign route_dest = has_flit[u] ? front_dest : in_entry[ENTRY_DEST +: DEST_WIDTH];

    always_comb begin
      dest_select = '0;
      dest_select[route_dest] = 1'b1;
    end

    always_comb begin
      found          = 1'b0;
      adaptive_port  = '0;
      adaptive_y_tie = 1'b0;
      escape_port    = '0;
      escape_y_tie   = 1'b0;
      crosses        = 1'b0;
      for (int d = 0; d < NUM_ROUTERS; d++) begin
        found          = found | (dest_select[d] & choice_found[d]);
        adaptive_port  = adaptive_port | ({NUM_PORTS{dest_select[d]}} & choice_port[d]);
        adaptive_y_tie = adaptive_y_tie | (dest_select[d] & choice_y_tie[d]);
        escape_port    = escape_port | ({NUM_PORTS{dest_select[d]}} & fallback_port[d]);
        escape_y_tie   = escape_y_tie | (dest_select[d] & fallback_y_tie[d]);
        crosses        = crosses | (dest_select[d] & escape_crosses[d]);
      end
    end

    assign take_adaptive = ADAPTIVE_ALLOWED & found;
    assign escape_vc     = (CLASS_ONE || crosses) ? (NUM_VCS'(1) << VC_ESCAPE1) : (NUM_VCS'(1) << VC_ESCAPE0);

    // Request register. A lost adaptive request turns into the escape request
    // of the same head in the next cycle, so a request serves one allocation.
    always_ff @(posedge clk) begin
      if (reset) begin
        request_valid[u] <= 1'b0;
      end else if (route_load) begin
        request_valid[u] <= 1'b1;
      end else if (va_grant[u]) begin
        request_valid[u] <= 1'b0;
      end
    end

    // The fields also turn to escape after a won adaptive request. That is
    // harmless because the valid bit falls in the same cycle, and it keeps the
    // allocator's grant out of these enables.
    always_ff @(posedge clk) begin
      if (reset) begin
        request_port[u]  <= '0;
        request_vc[u]    <= '0;
        request_y_tie[u] <= 1'b0;
      end else if (route_load) begin
        request_port[u]  <= take_adaptive ? adaptive_port : escape_port;
        request_vc[u]    <= take_adaptive ? (NUM_VCS'(1) << VC_ADAPTIVE) : escape_vc;
        request_y_tie[u] <= take_adaptive ? adaptive_y_tie : escape_y_tie;
      end else if (request_valid[u] && request_vc[u][VC_ADAPTIVE]) begin
        request_port[u]  <= held_escape_port;
        request_vc[u]    <= held_escape_vc;
        request_y_tie[u] <= held_escape_y_tie;
      end
    end

    always_ff @(posedge clk) begin
      if (route_load) begin
        held_escape_port  <= escape_port;
        held_escape_vc    <= escape_vc;
        held_escape_y_tie <= escape_y_tie;
      end
    end

    // Output VC held by this input VC
    always_ff @(posedge clk) begin
      if (reset) begin
        active[u] <= 1'b0;
      end else if (sa_grant[u] && front_tail[u]) begin
        active[u] <= 1'b0;
      end else if (va_grant[u]) begin
        active[u] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        active_port[u] <= '0;
        active_vc[u]   <= '0;
      end else if (va_grant[u]) begin
        active_port[u] <= request_port[u];
        active_vc[u]   <= request_vc[u];
      end
    end

    // Invariants
    assert property (@(posedge clk) checking |-> (!(idle && has_flit[u] && !front_head)));
    assert property (@(posedge clk) checking |-> (!(active[u] && request_valid[u])));
    assert property (@(posedge clk) checking |-> (!(va_grant[u] && !request_valid[u])));
    assert property (@(posedge clk) checking |-> (!(sa_grant[u] && !(active[u] || va_grant[u]))));
  end

  // ---------------------------------------------------------------------------
  // Credit register and read stage
  // ---------------------------------------------------------------------------

  // The credit leaves with the grant, because the entry is read in the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      link_credit <= '0;
      read_select <= '0;
    end else begin
      link_credit <= sa_grant;
      for (int u = 0; u < NUM_VCS; u++) begin
        read_select[u] <= {FIFO_DEPTH{sa_grant[u]}} & front_select[u];
      end
    end
  end

  always_comb begin
    read_entry = '0;
    for (int u = 0; u < NUM_VCS; u++) begin
      for (int e = 0; e < FIFO_DEPTH; e++) begin
        read_entry = read_entry | ({ENTRY_WIDTH{read_select[u][e]}} & entries[u][e]);
      end
    end
  end

  assign occupancy = (COUNT_WIDTH+2)'(count[0]) + (COUNT_WIDTH+2)'(count[1]) + (COUNT_WIDTH+2)'(count[2]);

  // Link rules
  assert property (@(posedge clk) checking |-> (!(in_valid && in_vc == 2'd3)));
  assert property (@(posedge clk) checking |-> ($onehot0(sa_grant)));

endmodule
