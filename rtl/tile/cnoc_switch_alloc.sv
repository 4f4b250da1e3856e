// ============================================================================
// cnoc_switch_alloc.sv : separable input-first speculative switch allocator
// ============================================================================

module cnoc_switch_alloc
  import cnoc_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic [INPUT_VCS-1:0]                         active,
  input  logic [INPUT_VCS-1:0][NUM_PORTS-1:0]          active_port,
  input  logic [INPUT_VCS-1:0][NUM_VCS-1:0]            active_vc,
  input  logic [INPUT_VCS-1:0]                         has_flit,
  input  logic [INPUT_VCS-1:0]                         front_tail,
  input  logic [INPUT_VCS-1:0]                         request_valid,
  input  logic [INPUT_VCS-1:0][NUM_PORTS-1:0]          request_port,
  input  logic [INPUT_VCS-1:0][NUM_VCS-1:0]            request_vc,
  input  logic [INPUT_VCS-1:0]                         va_grant,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]            credit_ok,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]            output_free,
  output logic [INPUT_VCS-1:0]                         sa_grant,
  output logic [NUM_PORTS-1:0][NUM_VCS-1:0]            consume,
  output logic [NUM_PORTS-1:0][NUM_VCS-1:0]            release_vc,
  output logic [NUM_PORTS-1:0][NUM_PORTS-1:0]          xbar_select,
  output logic [NUM_PORTS-1:0]                         send_valid,
  output logic [NUM_PORTS-1:0][1:0]                    send_vc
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

  logic [INPUT_VCS-1:0]                    held_request;
  logic [INPUT_VCS-1:0]                    speculative_request;
  logic [INPUT_VCS-1:0][NUM_PORTS-1:0]     target_port;
  logic [INPUT_VCS-1:0][NUM_VCS-1:0]       target_vc;

  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       input_pick;
  logic [NUM_PORTS-1:0]                    input_held;
  logic [NUM_PORTS-1:0]                    input_confirmed;
  logic [NUM_PORTS-1:0]                    input_tail;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]     input_target;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       input_vc;
  logic [NUM_PORTS-1:0]                    input_granted;

  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]     output_pick;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]     output_final;
  logic [NUM_PORTS-1:0]                    output_sent;
  logic [NUM_PORTS-1:0]                    output_tail;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]       output_vc;

  // ---------------------------------------------------------------------------
  // Requests per input VC
  // ---------------------------------------------------------------------------

  // Flag per output port of the selected VC
  function automatic logic [NUM_PORTS-1:0] flag_of_vc(
    input logic [NUM_PORTS-1:0][NUM_VCS-1:0] flags,
    input logic [NUM_VCS-1:0]                vc_select
  );
    for (int p = 0; p < NUM_PORTS; p++) begin
      flag_of_vc[p] = |(flags[p] & vc_select);
    end
  endfunction

  // A VC that holds its output VC asks with a credit. A head waiting for VC
  // allocation asks speculatively when its requested output VC is free.
  for (genvar n = 0; n < INPUT_VCS; n++) begin : g_request
    logic held_credit;
    logic requested_free;

    assign held_credit            = |(active_port[n] & flag_of_vc(credit_ok, active_vc[n]));
    assign requested_free         = |(request_port[n] & flag_of_vc(output_free, request_vc[n]));
    assign held_request[n]        = active[n] & has_flit[n] & held_credit;
    assign speculative_request[n] = request_valid[n] & requested_free;
    assign target_port[n]         = active[n] ? active_port[n] : request_port[n];
    assign target_vc[n]           = active[n] ? active_vc[n] : request_vc[n];
  end

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_input
    logic [NUM_VCS-1:0] held;
    logic [NUM_VCS-1:0] speculative;
    logic [NUM_VCS-1:0] confirmed;
    logic [NUM_VCS-1:0] tail;

    assign held        = held_request[i*NUM_VCS +: NUM_VCS];
    assign speculative = speculative_request[i*NUM_VCS +: NUM_VCS];
    assign confirmed   = held | va_grant[i*NUM_VCS +: NUM_VCS];
    assign tail        = front_tail[i*NUM_VCS +: NUM_VCS];

    cnoc_rr_arbiter #(
      .WIDTH (NUM_VCS)
    ) u_arbiter (
      .clk     (clk),
      .reset   (reset),
      .request (held | speculative),
      .urgent  ('0),
      .advance (input_granted[i]),
      .grant   (input_pick[i])
    );

    assign input_held[i]      = |(input_pick[i] & held);
    assign input_confirmed[i] = |(input_pick[i] & confirmed);
    assign input_tail[i]      = |(input_pick[i] & tail);

    always_comb begin
      input_target[i] = '0;
      input_vc[i]     = '0;
      for (int u = 0; u < NUM_VCS; u++) begin
        input_target[i] = input_target[i] | ({NUM_PORTS{input_pick[i][u]}} & target_port[i*NUM_VCS+u]);
        input_vc[i]     = input_vc[i] | ({NUM_VCS{input_pick[i][u]}} & target_vc[i*NUM_VCS+u]);
      end
    end

    always_comb begin
      input_granted[i] = 1'b0;
      for (int o = 0; o < NUM_PORTS; o++) begin
        input_granted[i] = input_granted[i] | output_final[o][i];
      end
    end

    assign sa_grant[i*NUM_VCS +: NUM_VCS] = {NUM_VCS{input_granted[i]}} & input_pick[i];
  end

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------

  // Ring outputs take no flit from their own input port. Held requests win over
  // speculative ones. A speculative pick whose VC request failed leaves the
  // output idle for the cycle.
  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_output
    localparam int unsigned COUNT = (o == PORT_LOCAL) ? NUM_PORTS : NUM_PORTS - 1;

    logic [COUNT-1:0] request;
    logic [COUNT-1:0] urgent;
    logic [COUNT-1:0] grant;

    for (genvar i = 0; i < NUM_PORTS; i++) begin : g_source
      if (o == PORT_LOCAL || i != o) begin : g_allowed
        localparam int unsigned POSITION = (o != PORT_LOCAL && i > o) ? i - 1 : i;

        assign request[POSITION]  = input_target[i][o];
        assign urgent[POSITION]   = input_target[i][o] & input_held[i];
        assign output_pick[o][i]  = grant[POSITION];
      end else begin : g_excluded
        assign output_pick[o][i]  = 1'b0;
      end
    end

    cnoc_rr_arbiter #(
      .WIDTH (COUNT)
    ) u_arbiter (
      .clk     (clk),
      .reset   (reset),
      .request (request),
      .urgent  (urgent),
      .advance (output_sent[o]),
      .grant   (grant)
    );

    assign output_final[o] = output_pick[o] & input_confirmed;
    assign output_sent[o]  = |output_final[o];
    assign output_tail[o]  = |(output_pick[o] & input_tail);

    always_comb begin
      output_vc[o] = '0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        output_vc[o] = output_vc[o] | ({NUM_VCS{output_pick[o][i]}} & input_vc[i]);
      end
    end

    assign consume[o]    = {NUM_VCS{output_sent[o]}} & output_vc[o];
    assign release_vc[o] = {NUM_VCS{output_sent[o] & output_tail[o]}} & output_vc[o];
  end

  // ---------------------------------------------------------------------------
  // Traversal control register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      xbar_select <= '0;
      send_valid  <= '0;
      send_vc     <= '0;
    end else begin
      xbar_select <= output_final;
      send_valid  <= output_sent;
      for (int o = 0; o < NUM_PORTS; o++) begin
        send_vc[o] <= {output_vc[o][2], output_vc[o][1]};
      end
    end
  end

  // Invariants
  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_check
    assert property (@(posedge clk) checking |-> ($onehot0(output_final[o])));
    assert property (@(posedge clk) checking |-> (!(output_sent[o] && !$onehot(output_vc[o]))));
  end

endmodule
