// ============================================================================
// cnoc_cluster_model.sv : credit-based compute cluster at one local port
// ============================================================================

module cnoc_cluster_model
  import cnoc_pkg::*;
  import cnoc_ref_pkg::*;
  import cnoc_fabric_tb_pkg::*;
#(
  parameter int ROUTER = 0
) (
  input  logic         clk,
  input  logic         cluster_rst_n,

  output logic         loc_in_valid,
  output logic [1:0]   loc_in_vc,
  output logic         loc_in_head,
  output logic         loc_in_tail,
  output logic         loc_in_error,
  output logic [2:0]   loc_in_dest,
  output logic [127:0] loc_in_data,
  output logic         loc_in_ready,
  input  logic [2:0]   loc_in_credit,

  input  logic         loc_out_valid,
  input  logic [1:0]   loc_out_vc,
  input  logic         loc_out_head,
  input  logic         loc_out_tail,
  input  logic         loc_out_error,
  input  logic [2:0]   loc_out_dest,
  input  logic [127:0] loc_out_data,
  input  logic         loc_out_ready,
  output logic [2:0]   loc_out_credit
);

  // ==========================================================================
  // State
  // ==========================================================================

  int unsigned   rng;
  bit            seeded;
  bit            invert;
  int            round_robin;
  bit            fabric_seen_low;
  bit            receiver_up;

  int            credits [3];
  bit            slot_active [3];
  int            slot_key [3];
  int            slot_dest [3];
  int            slot_length [3];
  int            slot_index [3];
  payload_kind_e slot_kind [3];

  int            occupancy [3];
  int            unadvertised [3];
  int            first_credits [3];
  int            allowance [3];
  int            credit_wait [3];

  initial begin
    rng            = 32'h1234_5678;
    seeded         = 0;
    invert         = 0;
    round_robin    = 0;
    fabric_seen_low = 1;
    receiver_up    = 0;
    for (int v = 0; v < 3; v++) begin
      credits[v]       = 0;
      slot_active[v]   = 0;
      occupancy[v]     = 0;
      unadvertised[v]  = 0;
      first_credits[v] = 0;
      allowance[v]     = 0;
      credit_wait[v]   = 0;
    end
    loc_in_valid   = 0;
    loc_in_vc      = 0;
    loc_in_head    = 0;
    loc_in_tail    = 0;
    loc_in_error   = 0;
    loc_in_dest    = 0;
    loc_in_data    = 0;
    loc_in_ready   = 0;
    loc_out_credit = 0;
  end

  // ==========================================================================
  // Packet generation
  // ==========================================================================

  function automatic int pick_length();
    int span;
    span = length_max[ROUTER] - length_min[ROUTER] + 1;
    return length_min[ROUTER] + int'(next_random(rng) % span);
  endfunction

  function automatic int pick_dest();
    int choice;
    if (dest_mask[ROUTER] == 0) begin
      return ROUTER;
    end
    do begin
      choice = int'(next_random(rng) % 8);
    end while (!dest_mask[ROUTER][choice]);
    return choice;
  endfunction

  // Fill an idle slot of VC v; returns 0 when the mode has nothing to send
  function automatic bit prepare_slot(int v);
    if (!vc_mask[ROUTER][v]) begin
      return 0;
    end
    case (traffic_mode[ROUTER])
      TRAFFIC_VIRUS: begin
        slot_dest[v]   = farthest(ROUTER);
        slot_length[v] = 4;
        slot_kind[v]   = PAYLOAD_PATTERN;
      end
      TRAFFIC_RANDOM: begin
        slot_dest[v]   = pick_dest();
        slot_length[v] = pick_length();
        slot_kind[v]   = PAYLOAD_TAGGED;
      end
      TRAFFIC_FIXED: begin
        slot_dest[v]   = fixed_dest[ROUTER];
        slot_length[v] = pick_length();
        slot_kind[v]   = PAYLOAD_TAGGED;
      end
      TRAFFIC_QUEUE: begin
        if (requests[ROUTER].size() == 0 || requests[ROUTER][0].vc != v) begin
          return 0;
        end
        slot_dest[v]   = requests[ROUTER][0].dest;
        slot_length[v] = requests[ROUTER][0].length;
        slot_kind[v]   = PAYLOAD_TAGGED;
        void'(requests[ROUTER].pop_front());
      end
      default: begin
        return 0;
      end
    endcase
    slot_active[v] = 1;
    slot_index[v]  = 0;
    slot_key[v]    = -1;
    return 1;
  endfunction

  // Drop every packet in progress: cut by our own reset, or lost in a fabric reset
  function automatic void abandon_slots(bit fabric_lost);
    for (int v = 0; v < 3; v++) begin
      if (slot_active[v] && slot_index[v] > 0) begin
        if (fabric_lost) begin
          board.lose_packet(slot_key[v]);
        end else begin
          board.cut_packet(slot_key[v]);
        end
      end
      slot_active[v] = 0;
      credits[v]     = 0;
    end
  endfunction

  // ==========================================================================
  // Cycle
  // ==========================================================================

  always @(posedge clk) begin
    bit           own_ready_now;
    bit           own_ready_next;
    bit           fabric_ready;
    bit           link_up;
    bit           send_up;
    bit           sent;
    int           v;
    logic [2:0]   credit_out;
    logic [127:0] data;

    // The run's seed is read from the command line at time zero, so the
    // stream is seeded on the first edge
    if (!seeded) begin
      rng    = 32'h1234_5678 ^ (seed * 32'h9E37_79B1) ^ (ROUTER * 32'h0101_0101 + 1);
      seeded = 1;
    end

    own_ready_now  = loc_in_ready;
    own_ready_next = cluster_rst_n;
    fabric_ready   = loc_out_ready;

    // Random stimulus while the fabric is held in its first reset
    if (traffic_mode[ROUTER] == TRAFFIC_GARBAGE) begin
      loc_in_valid   <= next_random(rng) % 2;
      loc_in_vc      <= next_random(rng) % 4;
      loc_in_head    <= next_random(rng) % 2;
      loc_in_tail    <= next_random(rng) % 2;
      loc_in_error   <= next_random(rng) % 2;
      loc_in_dest    <= next_random(rng) % 8;
      loc_in_data    <= {next_random(rng), next_random(rng), next_random(rng), next_random(rng)};
      loc_in_ready   <= next_random(rng) % 2;
      loc_out_credit <= next_random(rng) % 8;
      for (int i = 0; i < 3; i++) begin
        slot_active[i] = 0;
        credits[i]     = 0;
      end
      receiver_up = 0;
    end else begin

      // Fabric outputs once reset has acted
      if (judging) begin
        if ($isunknown({loc_out_ready, loc_out_valid, loc_in_credit})) begin
          fail($sformatf("router %0d: unknown ready, valid or credit at the local port", ROUTER));
        end
        if (!fabric_ready && (loc_out_valid === 1'b1 || loc_in_credit != 0)) begin
          fail($sformatf("router %0d: flit or credit from the fabric while its ready is low",
                         ROUTER));
        end
        if (loc_out_valid === 1'b1
            && $isunknown({loc_out_vc, loc_out_head, loc_out_tail, loc_out_error,
                           loc_out_dest, loc_out_data})) begin
          fail($sformatf("router %0d: unknown field in an ejected flit", ROUTER));
        end
      end

      // Fabric ready edges
      if (!fabric_ready) begin
        fabric_seen_low = 1;
      end else if (fabric_seen_low) begin
        fabric_seen_low                 = 0;
        resync_pending[ROUTER]          = 0;
        fabric_ready_rise_cycle[ROUTER] = cycle;
        first_credit_cycle[ROUTER]      = -1;
        first_flit_cycle[ROUTER]        = -1;
      end

      link_up = own_ready_now && fabric_ready;
      send_up = own_ready_next && fabric_ready;

      // ----------------------------------------------------------------------
      // Sender
      // ----------------------------------------------------------------------

      if (!fabric_ready) begin
        abandon_slots(1);
      end else if (!own_ready_next) begin
        abandon_slots(resync_pending[ROUTER]);
      end else if (link_up) begin
        for (int i = 0; i < 3; i++) begin
          if (loc_in_credit[i]) begin
            credits[i]++;
            if (first_credit_cycle[ROUTER] < 0) begin
              first_credit_cycle[ROUTER] = cycle;
            end
            if (credits[i] > FIFO_DEPTH) begin
              fail($sformatf("router %0d vc %0d: %0d credits held, more than the local FIFO",
                             ROUTER, i, credits[i]));
            end
          end
        end
      end else begin
        for (int i = 0; i < 3; i++) begin
          credits[i] = 0;
        end
      end

      sent = 0;
      loc_in_valid <= 0;
      loc_in_error <= 0;
      loc_in_ready <= own_ready_next;

      if (!own_ready_next && rogue_during_reset[ROUTER]) begin
        // Flits and credits sent by a cluster that is still in reset must be ignored
        loc_in_valid <= 1;
        loc_in_vc    <= next_random(rng) % 3;
        loc_in_head  <= 1;
        loc_in_tail  <= 1;
        loc_in_dest  <= next_random(rng) % 8;
        loc_in_data  <= payload(PAYLOAD_TAGGED, ROUTER, (1 << SEQ_WIDTH) - 1, 0, 0);
      end else if (send_up && rogue_headless[ROUTER] > 0) begin
        for (int i = 0; i < 3 && !sent; i++) begin
          if (!slot_active[i] && credits[i] > 0) begin
            credits[i]--;
            rogue_headless[ROUTER]--;
            loc_in_valid <= 1;
            loc_in_vc    <= 2'(i);
            loc_in_head  <= 0;
            loc_in_tail  <= next_random(rng) % 2;
            loc_in_dest  <= next_random(rng) % 8;
            loc_in_data  <= payload(PAYLOAD_TAGGED, ROUTER, (1 << SEQ_WIDTH) - 2, 1, 0);
            sent = 1;
          end
        end
      end else if (send_up && chance(rng, inject_percent[ROUTER])) begin
        for (int i = 0; i < 3 && !sent; i++) begin
          v = (round_robin + i) % 3;
          if (credits[v] == 0) begin
            continue;
          end
          if (!slot_active[v] && !prepare_slot(v)) begin
            continue;
          end
          if (slot_index[v] == 0) begin
            slot_key[v] = board.open_packet(ROUTER, slot_dest[v], v, slot_length[v],
                                            resync_pending[ROUTER],
                                            slot_kind[v] == PAYLOAD_PATTERN);
            heads_sent[ROUTER]++;
          end
          data = payload(slot_kind[v], ROUTER, slot_key[v] & ((1 << SEQ_WIDTH) - 1),
                         slot_index[v], invert);
          board.flit_sent(slot_key[v], data);
          loc_in_valid <= 1;
          loc_in_vc    <= 2'(v);
          loc_in_head  <= (slot_index[v] == 0);
          loc_in_tail  <= (slot_index[v] == slot_length[v] - 1);
          loc_in_dest  <= 3'(slot_dest[v]);
          loc_in_data  <= data;
          invert = !invert;
          credits[v]--;
          slot_index[v]++;
          if (slot_index[v] == slot_length[v]) begin
            slot_active[v] = 0;
          end
          flits_sent[ROUTER]++;
          if (measuring) begin
            window_flits[ROUTER]++;
          end
          if (first_flit_cycle[ROUTER] < 0) begin
            first_flit_cycle[ROUTER] = cycle;
          end
          round_robin = (v + 1) % 3;
          sent = 1;
        end
      end

      // ----------------------------------------------------------------------
      // Receiver
      // ----------------------------------------------------------------------

      if (!link_up) begin
        if (receiver_up) begin
          board.terminate(ROUTER);
        end
        // The tile may spend the credits it held at the rise before the
        // cluster's first credits reach it, so the whole buffer counts as
        // granted from the rise and the first advertisement adds nothing.
        for (int i = 0; i < 3; i++) begin
          occupancy[i]     = 0;
          allowance[i]     = buffer_depth[ROUTER];
          unadvertised[i]  = buffer_depth[ROUTER];
          first_credits[i] = buffer_depth[ROUTER];
        end
      end else begin
        if (loc_out_valid) begin
          v = int'(loc_out_vc);
          if (v < 3) begin
            if (allowance[v] == 0) begin
              fail($sformatf("router %0d vc %0d: flit ejected beyond the %0d entries the cluster advertised",
                             ROUTER, v, buffer_depth[ROUTER]));
            end else begin
              allowance[v]--;
            end
            occupancy[v]++;
            if (occupancy[v] > buffer_depth[ROUTER]) begin
              fail($sformatf("router %0d vc %0d: cluster buffer overflow, %0d flits in %0d entries",
                             ROUTER, v, occupancy[v], buffer_depth[ROUTER]));
            end
          end
          board.receive(ROUTER, v, loc_out_head, loc_out_tail, loc_out_error,
                        int'(loc_out_dest), loc_out_data);
          flits_received[ROUTER]++;
          if (loc_out_head) begin
            heads_received[ROUTER]++;
          end
          last_progress_cycle = cycle;
        end
        for (int i = 0; i < 3; i++) begin
          if (occupancy[i] == 0) begin
            continue;
          end
          if (hold_buffer[ROUTER]) begin
            if (release_count[ROUTER] > 0) begin
              release_count[ROUTER]--;
              occupancy[i]--;
              unadvertised[i]++;
            end
          end else if (!chance(rng, stall_percent[ROUTER])) begin
            occupancy[i]--;
            unadvertised[i]++;
          end
        end
      end
      receiver_up = link_up;

      credit_out = '0;
      if (!own_ready_next && rogue_during_reset[ROUTER]) begin
        credit_out = 3'b111;
      end else if (send_up) begin
        // A credit pulse per VC at most every credit_spacing cycles
        for (int i = 0; i < 3; i++) begin
          if (credit_wait[i] > 0) begin
            credit_wait[i]--;
          end else if (unadvertised[i] > 0) begin
            unadvertised[i]--;
            if (first_credits[i] > 0) begin
              first_credits[i]--;
            end else begin
              allowance[i]++;
            end
            credit_out[i]  = 1;
            credit_wait[i] = credit_spacing[ROUTER] - 1;
          end
        end
      end
      loc_out_credit <= credit_out;

      // Status for the bench top
      sender_busy[ROUTER] = slot_active[0] || slot_active[1] || slot_active[2]
                            || requests[ROUTER].size() != 0;
      receiver_occupancy[ROUTER] = occupancy[0] + occupancy[1] + occupancy[2];
      for (int i = 0; i < 3; i++) begin
        sender_credits[ROUTER][i] = credits[i];
        receiver_vc_occupancy[ROUTER][i] = occupancy[i];
        sender_index[ROUTER][i]     = slot_active[i] ? slot_index[i] : -1;
        sender_remaining[ROUTER][i] = slot_active[i] ? slot_length[i] - slot_index[i] : 0;
      end
    end
  end

endmodule
