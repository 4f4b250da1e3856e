// ============================================================================
// cnoc_local_port.sv : local port unit at the outline
// ============================================================================

module cnoc_local_port
  import cnoc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Cluster side, ingress
  input  logic                  loc_in_valid,
  input  logic [1:0]            loc_in_vc,
  input  logic                  loc_in_head,
  input  logic                  loc_in_tail,
  input  logic                  loc_in_error,
  input  logic [DEST_WIDTH-1:0] loc_in_dest,
  input  logic [DATA_WIDTH-1:0] loc_in_data,
  input  logic                  loc_in_ready,
  output logic [NUM_VCS-1:0]    loc_in_credit,

  // Cluster side, egress
  output logic                  loc_out_valid,
  output logic [1:0]            loc_out_vc,
  output logic                  loc_out_head,
  output logic                  loc_out_tail,
  output logic                  loc_out_error,
  output logic [DEST_WIDTH-1:0] loc_out_dest,
  output logic [DATA_WIDTH-1:0] loc_out_data,
  output logic                  loc_out_ready,
  input  logic [NUM_VCS-1:0]    loc_out_credit,

  // Tile side, ingress
  output logic                  tile_in_valid,
  output logic [1:0]            tile_in_vc,
  output logic                  tile_in_head,
  output logic                  tile_in_tail,
  output logic                  tile_in_error,
  output logic [DEST_WIDTH-1:0] tile_in_dest,
  output logic [DATA_WIDTH-1:0] tile_in_data,
  input  logic [NUM_VCS-1:0]    tile_in_credit,

  // Tile side, egress
  input  logic                  tile_out_valid,
  input  logic [1:0]            tile_out_vc,
  input  logic                  tile_out_head,
  input  logic                  tile_out_tail,
  input  logic                  tile_out_error,
  input  logic [DEST_WIDTH-1:0] tile_out_dest,
  input  logic [DATA_WIDTH-1:0] tile_out_data,
  output logic [NUM_VCS-1:0]    tile_out_credit
);

  localparam logic [CREDIT_WIDTH-1:0] DEPTH = CREDIT_WIDTH'(FIFO_DEPTH);

  // ===========================================================================
  // Pin input registers
  // ===========================================================================

  logic                  in_valid_q;
  logic [1:0]            in_vc_q;
  logic                  in_head_q;
  logic                  in_tail_q;
  logic                  in_error_q;
  logic [DEST_WIDTH-1:0] in_dest_q;
  logic [DATA_WIDTH-1:0] in_data_q;
  logic                  ready_q;
  logic [NUM_VCS-1:0]    out_credit_q;
  logic                  in_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q   <= 1'b0;
      ready_q      <= 1'b0;
      out_credit_q <= '0;
    end else begin
      in_valid_q   <= loc_in_valid;
      ready_q      <= loc_in_ready;
      out_credit_q <= loc_out_credit;
    end
  end

  cnoc_clock_gate u_in_data_gate (
    .clk         (clk),
    .enable      (loc_in_valid),
    .test_enable (scan_en),
    .gated_clk   (in_data_clk)
  );

  always_ff @(posedge in_data_clk) begin
    in_vc_q    <= loc_in_vc;
    in_head_q  <= loc_in_head;
    in_tail_q  <= loc_in_tail;
    in_error_q <= loc_in_error;
    in_dest_q  <= loc_in_dest;
    in_data_q  <= loc_in_data;
  end

  // ===========================================================================
  // Ingress, cluster to tile
  // ===========================================================================

  logic [NUM_VCS-1:0]         cluster_flit;
  logic [NUM_VCS-1:0]         forward_vc;
  logic [NUM_VCS-1:0]         guard_drop;
  logic [NUM_VCS-1:0]         guard_refund;
  logic [NUM_VCS-1:0]         open_packet;
  logic [NUM_VCS-1:0]         cut_packet;
  logic [NUM_VCS-1:0]         close_pending;
  logic [NUM_VCS-1:0]         close_ready;
  logic [NUM_VCS-1:0]         insert_vc;
  logic [NUM_VCS-1:0]         credit_out;
  logic [DEST_WIDTH-1:0]      open_dest    [NUM_VCS];
  logic [CREDIT_WIDTH-1:0]    tile_credits [NUM_VCS];
  logic [CREDIT_WIDTH-1:0]    advertised   [NUM_VCS];
  logic                       forward;
  logic                       insert;
  logic                       partner_up;
  logic [1:0]                 insert_code;
  logic [DEST_WIDTH-1:0]      insert_dest;

  // Flit sort and framing guard
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_ingress_sort
    assign cluster_flit[v]  = in_valid_q & ready_q & (in_vc_q == 2'(v));
    assign forward_vc[v]    = cluster_flit[v] & (in_head_q | open_packet[v]);
    assign guard_drop[v]    = cluster_flit[v] & ~in_head_q & ~open_packet[v];
    assign close_pending[v] = cut_packet[v] | (open_packet[v] & ~ready_q);
    assign close_ready[v]   = close_pending[v] & (tile_credits[v] != '0);
  end

  assign forward    = |forward_vc;
  assign partner_up = ready_q & ~|close_pending;

  // Closing tail, VC 0 first, only on a free channel
  assign insert_vc[0] = ~forward & close_ready[0];
  assign insert_vc[1] = ~forward & close_ready[1] & ~close_ready[0];
  assign insert_vc[2] = ~forward & close_ready[2] & ~close_ready[1] & ~close_ready[0];
  assign insert      = |insert_vc;
  assign insert_code = insert_vc[2] ? 2'd2 : (insert_vc[1] ? 2'd1 : 2'd0);
  assign insert_dest = open_dest[insert_code];

  // Credits toward the cluster
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_ingress_credit
    assign credit_out[v] = partner_up & (tile_in_credit[v] | (tile_credits[v] != '0));
  end

  // Packet framing state
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_ingress_state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        open_packet[v] <= 1'b0;
        cut_packet[v]  <= 1'b0;
      end else begin
        if (insert_vc[v]) begin
          open_packet[v] <= 1'b0;
        end else if (forward_vc[v]) begin
          open_packet[v] <= ~in_tail_q;
        end
        cut_packet[v] <= close_pending[v] & ~insert_vc[v];
      end
    end

    always_ff @(posedge clk) begin
      if (forward_vc[v] & in_head_q) begin
        open_dest[v] <= in_dest_q;
      end
    end
  end

  // Entry accounting: tile_credits holds free entries not advertised, and
  // advertised the credits the cluster holds. A ready fall hands the cluster's
  // credits back, because a cluster in reset discards them. A flit sent
  // without a credit is dropped or forwarded but never refunded.
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_ingress_count
    logic [CREDIT_WIDTH-1:0] reclaimed;
    logic [CREDIT_WIDTH-1:0] advertised_used;

    assign reclaimed       = ready_q ? '0 : advertised[v];
    assign advertised_used = (cluster_flit[v] && advertised[v] != '0) ? CREDIT_WIDTH'(1) : '0;
    assign guard_refund[v] = guard_drop[v] & (advertised[v] != '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_credits[v] <= DEPTH;
        advertised[v]   <= '0;
      end else begin
        tile_credits[v] <= tile_credits[v]
                         + CREDIT_WIDTH'(tile_in_credit[v])
                         + CREDIT_WIDTH'(guard_refund[v])
                         + reclaimed
                         - CREDIT_WIDTH'(credit_out[v])
                         - CREDIT_WIDTH'(insert_vc[v]);
        if (!ready_q) begin
          advertised[v] <= '0;
        end else begin
          advertised[v] <= advertised[v] + CREDIT_WIDTH'(credit_out[v]) - advertised_used;
        end
      end
    end
  end

  // Tile input channel
  assign tile_in_valid = forward | insert;
  assign tile_in_vc    = forward ? in_vc_q : insert_code;
  assign tile_in_head  = forward & in_head_q;
  assign tile_in_tail  = forward ? in_tail_q : 1'b1;
  assign tile_in_error = forward ? in_error_q : 1'b1;
  assign tile_in_dest  = forward ? in_dest_q : insert_dest;
  assign tile_in_data  = in_data_q & {DATA_WIDTH{forward}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loc_in_credit <= '0;
    end else begin
      loc_in_credit <= credit_out;
    end
  end

  // ===========================================================================
  // Egress, tile to cluster
  // ===========================================================================

  logic [NUM_VCS-1:0]      tile_flit;
  logic [NUM_VCS-1:0]      pass_flit;
  logic [NUM_VCS-1:0]      drop_flit;
  logic [NUM_VCS-1:0]      midpacket;
  logic [NUM_VCS-1:0]      midpacket_next;
  logic [NUM_VCS-1:0]      dropping;
  logic [NUM_VCS-1:0]      cluster_credit;
  logic [NUM_VCS-1:0]      pass_credit;
  logic [NUM_VCS-1:0]      send_credit;
  logic [CREDIT_WIDTH-1:0] tile_held [NUM_VCS];
  logic [CREDIT_WIDTH-1:0] swallow   [NUM_VCS];
  logic [CREDIT_WIDTH-1:0] owed      [NUM_VCS];
  logic                    out_data_clk;

  for (genvar v = 0; v < NUM_VCS; v++) begin : g_egress
    assign tile_flit[v]      = tile_out_valid & (tile_out_vc == 2'(v));
    assign pass_flit[v]      = tile_flit[v] & ready_q & ~dropping[v];
    assign drop_flit[v]      = tile_flit[v] & ~(ready_q & ~dropping[v]);
    assign midpacket_next[v] = tile_flit[v] ? (~tile_out_tail & (tile_out_head | midpacket[v])) : midpacket[v];

    // Cluster credits count only while its ready is high
    assign cluster_credit[v] = out_credit_q[v] & ready_q;
    assign pass_credit[v]    = cluster_credit[v] & (swallow[v] == '0);

    // A returned credit of a dropped flit and a passed cluster credit can meet
    // on one VC while dropping with ready high, so the second one waits in owed.
    assign send_credit[v] = pass_credit[v] | drop_flit[v] | (owed[v] != '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        midpacket[v] <= 1'b0;
        dropping[v]  <= 1'b0;
        tile_held[v] <= '0;
        swallow[v]   <= '0;
        owed[v]      <= '0;
      end else begin
        midpacket[v] <= midpacket_next[v];
        dropping[v]  <= (dropping[v] | ~ready_q) & midpacket_next[v];
        tile_held[v] <= tile_held[v] + CREDIT_WIDTH'(send_credit[v]) - CREDIT_WIDTH'(tile_flit[v]);
        owed[v]      <= owed[v]
                      + CREDIT_WIDTH'(pass_credit[v])
                      + CREDIT_WIDTH'(drop_flit[v])
                      - CREDIT_WIDTH'(send_credit[v]);
        if (!ready_q) begin
          swallow[v] <= tile_held[v] + owed[v];
        end else if (cluster_credit[v] && swallow[v] != '0) begin
          swallow[v] <= swallow[v] - CREDIT_WIDTH'(1);
        end
      end
    end
  end

  // The returned credit of a dropped flit depends on the flit, so credits are
  // registered before they go back. Without this register a path would run
  // from the tile's output pins to its credit input, or from a second stage
  // to the unit and back, in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_out_credit <= '0;
    end else begin
      tile_out_credit <= send_credit;
    end
  end

  // Pin output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loc_out_valid <= 1'b0;
      loc_out_ready <= 1'b0;
    end else begin
      loc_out_valid <= |pass_flit;
      loc_out_ready <= 1'b1;
    end
  end

  cnoc_clock_gate u_out_data_gate (
    .clk         (clk),
    .enable      (tile_out_valid),
    .test_enable (scan_en),
    .gated_clk   (out_data_clk)
  );

  // Flit control fields are reset, so no control output is unknown after
  // reset; the payload is not
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loc_out_vc    <= '0;
      loc_out_head  <= 1'b0;
      loc_out_tail  <= 1'b0;
      loc_out_error <= 1'b0;
      loc_out_dest  <= '0;
    end else if (tile_out_valid) begin
      loc_out_vc    <= tile_out_vc;
      loc_out_head  <= tile_out_head;
      loc_out_tail  <= tile_out_tail;
      loc_out_error <= tile_out_error;
      loc_out_dest  <= tile_out_dest;
    end
  end

  always_ff @(posedge out_data_clk) begin
    loc_out_data  <= tile_out_data;
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

`ifndef SYNTHESIS
  // Checks start after a reset of three clock edges or more, so neither a
  // random power-up state nor the random contents of a reset synchronizer
  // is reported as a fault. The enable is sampled with the clock, because a
  // disable condition would see the values after the edge.
  bit checks_on;
  bit [1:0] reset_edges;

  initial begin
    checks_on = 1'b0;
    reset_edges = 2'b00;
  end

  always @(posedge clk) begin
    reset_edges <= (rst_n === 1'b0) ? {reset_edges[0], 1'b1} : 2'b00;
    if (rst_n === 1'b0 && reset_edges == 2'b11) begin
      checks_on <= 1'b1;
    end
  end

  logic checking;

  assign checking = checks_on & (rst_n === 1'b1);

  for (genvar v = 0; v < NUM_VCS; v++) begin : g_check
    a_tile_credits_bound : assert property (@(posedge clk)
      checking |-> tile_credits[v] <= DEPTH);
    a_advertised_bound : assert property (@(posedge clk)
      checking |-> (tile_credits[v] + advertised[v]) <= DEPTH);
    a_close_has_entry : assert property (@(posedge clk)
      checking && insert_vc[v] |-> tile_credits[v] != '0);
    a_no_head_while_closing : assert property (@(posedge clk)
      checking |-> !(forward_vc[v] && close_pending[v]));
    a_held_bound : assert property (@(posedge clk)
      checking |-> ({1'b0, tile_held[v]} + {1'b0, owed[v]}) <= 5'd15);
  end
`endif

endmodule
