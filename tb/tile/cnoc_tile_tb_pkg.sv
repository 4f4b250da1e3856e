// ============================================================================
// cnoc_tile_tb_pkg.sv : router testbench neighbour models
// ============================================================================

package cnoc_tile_tb_pkg;

  import cnoc_pkg::*;
  import cnoc_ref_pkg::*;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // The bench draws its own numbers so that a seed gives the same traffic in
  // every simulator and from every start state.
  typedef longint unsigned word_t;

  class cnoc_tb_random;
    word_t state;

    function new(word_t seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function word_t next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      return int'(next() % word_t'(limit));
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction

    function logic [DATA_WIDTH-1:0] data();
      return {next(), next()};
    endfunction
  endclass

  // ==========================================================================
  // Queues
  // ==========================================================================

  // Writes to a queue reached through a variable index (q[vc].push_back() in
  // a method) are lost in the Verilator release of this project, so every
  // indexed queue of the bench is an object that changes only through its
  // own methods.
  class cnoc_tb_queue;
    longint items [$];

    function void push(longint value);
      items.push_back(value);
    endfunction

    function longint front();
      return items[0];
    endfunction

    function longint at(int index);
      return items[index];
    endfunction

    function void pop();
      items.delete(0);
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  class cnoc_tb_packet_queue;
    cnoc_packet items [$];

    function void push(cnoc_packet packet);
      items.push_back(packet);
    endfunction

    function cnoc_packet front();
      return items[0];
    endfunction

    function void pop();
      items.delete(0);
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  // ==========================================================================
  // Upstream neighbour
  // ==========================================================================

  // Drives one input port of the tile. It holds FIFO_DEPTH credits per VC
  // after reset, and a credit pulse on the tile's credit pins in cycle c
  // can carry a flit on the tile's input pins from cycle c + loop - 3.
  class cnoc_tb_source;
    int                    port;
    int                    loop;
    int                    depth;
    int                    rate;
    bit                    complement;
    int                    credits [3];
    cnoc_tb_queue          credit_due [3];
    cnoc_tb_packet_queue   waiting [3];
    cnoc_packet            current [3];
    int                    sent_flits [3];
    int                    pause_after [3];
    logic [DATA_WIDTH-1:0] last_data;
    int                    last_vc;
    cnoc_tb_queue          flit_log [3];
    cnoc_tb_queue          credit_log [3];
    bit                    log_on;
    int                    errors;
    int                    print_limit;
    cnoc_tb_random         random;
    cnoc_scoreboard        scoreboard;

    function new(int source_port, int source_loop, cnoc_tb_random generator,
                 cnoc_scoreboard tracker);
      port       = source_port;
      loop       = source_loop;
      depth      = FIFO_DEPTH;
      random     = generator;
      scoreboard = tracker;
      last_data  = '0;
      errors      = 0;
      print_limit = 10;
      log_on      = 1'b0;
      for (int vc = 0; vc < 3; vc++) begin
        credit_due[vc] = new();
        waiting[vc]    = new();
        flit_log[vc]   = new();
        credit_log[vc] = new();
      end
      reset();
    endfunction

    // Back to the state after a reset: full credits, nothing queued
    function void reset();
      for (int vc = 0; vc < 3; vc++) begin
        credits[vc] = depth;
        credit_due[vc].clear();
        waiting[vc].clear();
        current[vc]     = null;
        sent_flits[vc]  = 0;
        pause_after[vc] = -1;
        flit_log[vc].clear();
        credit_log[vc].clear();
      end
      rate          = 100;
      complement    = 1'b0;
      last_vc       = 2;
    endfunction

    function void error(string message);
      errors++;
      if (errors <= print_limit) begin
        $display("ERROR source %0d: %s", port, message);
      end
    endfunction

    function void push(cnoc_packet packet);
      waiting[packet.source_vc].push(packet);
    endfunction

    function int queued();
      int count;
      count = 0;
      for (int vc = 0; vc < 3; vc++) begin
        count += waiting[vc].size() + (current[vc] != null ? 1 : 0);
      end
      return count;
    endfunction

    // Credits held plus those on their way back
    function int held(int vc);
      return credits[vc] + credit_due[vc].size();
    endfunction

    // Credit pins of the tile in one cycle
    function void credit_seen(logic [2:0] credit, longint cycle);
      for (int vc = 0; vc < 3; vc++) begin
        if (credit[vc]) begin
          if (held(vc) + 1 > depth) begin
            error($sformatf("credit on VC %0d in cycle %0d with no flit in the tile", vc, cycle));
          end else begin
            credit_due[vc].push(cycle + loop - 3);
          end
          if (log_on) begin
            credit_log[vc].push(cycle);
          end
        end
      end
    endfunction

    local function bit can_send(int vc);
      if (credits[vc] == 0) begin
        return 1'b0;
      end
      if (current[vc] != null) begin
        return pause_after[vc] < 0 || sent_flits[vc] < pause_after[vc];
      end
      return waiting[vc].size() != 0;
    endfunction

    // Flit on the tile's input pins in a cycle
    function flit_t step(longint cycle, bit enable);
      flit_t                 flit;
      int                    vc;
      cnoc_packet            packet;
      logic [DATA_WIDTH-1:0] data;

      flit = '0;
      for (int v = 0; v < 3; v++) begin
        while (credit_due[v].size() > 0 && credit_due[v].front() <= cycle) begin
          credit_due[v].pop();
          credits[v]++;
        end
      end
      if (!enable || (rate < 100 && !random.percent(rate))) begin
        return flit;
      end

      // Round robin over the VCs that can send
      vc = -1;
      for (int i = 1; i <= 3; i++) begin
        if (vc < 0 && can_send((last_vc + i) % 3)) begin
          vc = (last_vc + i) % 3;
        end
      end
      if (vc < 0) begin
        return flit;
      end

      if (current[vc] == null) begin
        packet = waiting[vc].front();
        waiting[vc].pop();
        packet.sent_cycle = cycle;
        current[vc]       = packet;
        sent_flits[vc]    = 0;
        scoreboard.add(packet);
      end
      packet = current[vc];

      if (complement) begin
        data = ~last_data;
      end else begin
        data = random.data();
        data[31:0]  = packet.id;
        data[39:32] = 8'(sent_flits[vc]);
        data[47:40] = 8'(port);
      end
      packet.data.push_back(data);
      last_data = data;

      flit.valid = 1'b1;
      flit.vc    = 2'(vc);
      flit.head  = (sent_flits[vc] == 0);
      flit.tail  = (sent_flits[vc] == packet.length - 1);
      flit.error = flit.tail && packet.error;
      flit.dest  = DEST_WIDTH'(packet.dest);
      flit.data  = data;

      credits[vc]--;
      sent_flits[vc]++;
      last_vc = vc;
      if (flit.tail) begin
        current[vc] = null;
      end
      if (log_on) begin
        flit_log[vc].push(cycle);
      end
      return flit;
    endfunction
  endclass

  // ==========================================================================
  // Downstream neighbour
  // ==========================================================================

  // A flit seen on the tile's output pins in cycle t waits in the buffer
  // and its credit reaches the tile's credit pins no earlier than cycle
  // t + loop - 3. A credit on the pins in cycle c pays for a flit on the
  // output pins from cycle c + 3. Ring buffers free one entry per cycle; a
  // cluster frees one per VC per cycle and advertises its whole buffer after
  // reset, because the tile's local credit counters start at zero.
  class cnoc_tb_sink;
    int     port;
    int     loop;
    int     depth;
    bit     cluster;
    bit     stall;
    bit     mute;
    int     drain_rate;
    int     usable [3];
    cnoc_tb_queue credit_matures [3];
    cnoc_tb_queue buffered [3];
    int     unadvertised [3];
    bit     in_packet [3];
    int     last_credit_vc;
    int     errors;
    longint vc_flits [3];
    flit_t  flit_log [$];
    bit     log_on;
    int     print_limit;
    cnoc_tb_random random;

    function new(int sink_port, int sink_loop, int sink_depth, bit is_cluster,
                 cnoc_tb_random generator);
      port    = sink_port;
      loop    = sink_loop;
      depth   = sink_depth;
      cluster = is_cluster;
      random  = generator;
      errors      = 0;
      print_limit = 10;
      log_on      = 1'b0;
      for (int vc = 0; vc < 3; vc++) begin
        credit_matures[vc] = new();
        buffered[vc]       = new();
      end
      reset();
    endfunction

    function void reset();
      for (int vc = 0; vc < 3; vc++) begin
        usable[vc] = cluster ? 0 : depth;
        unadvertised[vc] = cluster ? depth : 0;
        credit_matures[vc].clear();
        buffered[vc].clear();
        in_packet[vc] = 1'b0;
      end
      stall          = 1'b0;
      mute           = 1'b0;
      drain_rate     = 100;
      last_credit_vc = 2;
      vc_flits       = '{0, 0, 0};
      clear_log();
    endfunction

    function void clear_log();
      flit_log.delete();
    endfunction

    // Flits on one VC since the log was cleared
    function int logged_on_vc(int vc);
      int count;
      count = 0;
      foreach (flit_log[index]) begin
        if (int'(flit_log[index].vc) == vc) begin
          count++;
        end
      end
      return count;
    endfunction

    function void error(string message);
      errors++;
      if (errors <= print_limit) begin
        $display("ERROR sink %0d: %s", port, message);
      end
    endfunction

    // Whether every entry is free and advertised again
    function bit settled();
      for (int vc = 0; vc < 3; vc++) begin
        if (buffered[vc].size() != 0 || unadvertised[vc] != 0 || in_packet[vc]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Output pins of the tile in one cycle
    function void flit_seen(flit_t flit, longint cycle);
      int vc;
      for (int v = 0; v < 3; v++) begin
        while (credit_matures[v].size() > 0 && credit_matures[v].front() <= cycle) begin
          credit_matures[v].pop();
          usable[v]++;
        end
      end
      if (!flit.valid) begin
        return;
      end
      if (log_on) begin
        flit_log.push_back(flit);
      end
      if (flit.vc == 2'd3) begin
        error($sformatf("flit on VC 3 in cycle %0d", cycle));
        return;
      end
      vc = int'(flit.vc);
      vc_flits[vc]++;
      if (usable[vc] <= 0) begin
        error($sformatf("flit on VC %0d in cycle %0d without a credit", vc, cycle));
      end else begin
        usable[vc]--;
      end
      if (buffered[vc].size() >= depth) begin
        error($sformatf("buffer of VC %0d overflows in cycle %0d", vc, cycle));
      end else begin
        buffered[vc].push(cycle + loop - 3);
      end
      if (flit.head && in_packet[vc]) begin
        error($sformatf("VC %0d: head in cycle %0d inside another packet", vc, cycle));
      end
      if (!flit.head && !in_packet[vc]) begin
        error($sformatf("VC %0d: body flit in cycle %0d outside a packet", vc, cycle));
      end
      in_packet[vc] = !flit.tail;
    endfunction

    // Credit pins of the tile in a cycle
    function logic [2:0] step(longint cycle);
      logic [2:0] credit;
      int         chosen;

      credit = '0;
      if (mute) begin
        return credit;
      end
      if (!stall && (drain_rate >= 100 || random.percent(drain_rate))) begin
        for (int i = 1; i <= 3; i++) begin
          chosen = (last_credit_vc + i) % 3;
          if (buffered[chosen].size() > 0 && buffered[chosen].front() <= cycle
              && (cluster || credit == '0)) begin
            buffered[chosen].pop();
            unadvertised[chosen]++;
            credit[chosen] = 1'b1;
          end
        end
      end
      for (int vc = 0; vc < 3; vc++) begin
        if (credit[vc]) begin
          last_credit_vc = vc;
        end
      end

      // A cluster advertises its free entries one per VC and cycle
      if (cluster) begin
        for (int vc = 0; vc < 3; vc++) begin
          if (unadvertised[vc] > 0) begin
            credit[vc] = 1'b1;
          end
        end
      end

      for (int vc = 0; vc < 3; vc++) begin
        if (credit[vc]) begin
          unadvertised[vc]--;
          credit_matures[vc].push(cycle + 3);
        end
      end
      return credit;
    endfunction
  endclass

  // ==========================================================================
  // Scoreboard with the routing rules of one tile
  // ==========================================================================

  class cnoc_tile_scoreboard extends cnoc_scoreboard;
    straps_t straps;

    virtual function bit accept(cnoc_packet packet, int channel, flit_t flit, int index,
                                output string reason);
      return legal_route(straps, packet.source, packet.source_vc, packet.dest, channel,
                         int'(flit.vc), reason);
    endfunction
  endclass

endpackage
