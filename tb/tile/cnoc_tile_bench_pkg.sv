// ============================================================================
// cnoc_tile_bench_pkg.sv : router testbench checks and runs
// ============================================================================

package cnoc_tile_bench_pkg;

  import cnoc_pkg::*;
  import cnoc_ref_pkg::*;
  import cnoc_tile_tb_pkg::*;

  // The runs live in a class, because Verilator inlines every task of a
  // module into its caller and the bench then takes minutes to compile.
  class cnoc_tile_bench;

    // ========================================================================
    // State
    // ========================================================================

    string               test_name;
    int                  seed;
    longint              cycle;
    longint              watchdog_cycles;
    int                  bench_errors;
    bit                  running;
    bit                  finished;
    bit                  rst_value;
    bit                  reset_acted;
    bit                  in_reset_last;
    bit                  mirror_cong;
    logic [7:0]          cong_value [4];
    int unsigned         packet_count;
    cnoc_tb_random       random;
    cnoc_tb_source       source [5];
    cnoc_tb_sink         sink [5];
    cnoc_tile_scoreboard scoreboard;
    longint              output_flits [5];
    longint              input_flits [5];

    // Side-band model: input register, fold registers, send register
    bit                  sideband_check;
    logic [7:0]          model_in [4];
    logic [3:0]          model_fold [4][2];
    logic [7:0]          model_send;
    logic [3:0]          model_q [2];
    int                  sideband_compares;

    // Y tie toggle as seen at the outputs (-1 before the first tie)
    int                  y_last_tie;

    // Pins in the cycle that just ended, and for the next one
    real                 period_ns;
    straps_t             straps;
    straps_t             pin_straps;
    event                tick_event;
    bit                  pin_rst_n;
    flit_t               pin_in_flit [5];
    flit_t               pin_out_flit [5];
    logic [2:0]          pin_in_credit [5];
    logic [7:0]          pin_in_cong [4];
    logic [7:0]          pin_out_cong [4];
    logic [7:0]          last_in_cong [4];
    longint              cong_change_cycle [4];
    bit                  next_rst_n;
    bit                  last_rst_n;
    longint              release_cycle;
    flit_t               next_in_flit [5];
    logic [2:0]          next_out_credit [5];
    logic [7:0]          next_in_cong [4];

    function void note(string message);
      if (!finished) begin
        $display("%s", message);
      end
    endfunction

    function void bench_error(string message);
      bench_errors++;
      if (bench_errors <= 30 && !finished) begin
        $display("ERROR cycle %0d: %s", cycle, message);
      end
    endfunction

    // ========================================================================
    // Cycle process
    // ========================================================================

    // The half is rounded toward the report
    function logic [3:0] fold_next(logic [3:0] fold, logic [3:0] report);
      return 4'((5'(fold) + 5'(report) + 5'(report > fold)) >> 1);
    endfunction

    function logic [3:0] send_figure(logic [3:0] q, logic [3:0] folds [4]);
      logic [5:0] sum;
      sum = 6'(folds[0]) + 6'(folds[1]) + 6'(folds[2]) + 6'(folds[3]);
      return 4'((5'(q) + 5'(sum >> 2) + 5'd1) >> 1);
    endfunction

    function void sideband_model_reset();
      for (int port = 0; port < 4; port++) begin
        model_in[port]      = '0;
        model_fold[port][0] = '0;
        model_fold[port][1] = '0;
      end
      model_send = '0;
    endfunction

    function void sideband_model_step();
      logic [3:0] folds [4];
      logic [7:0] send;
      for (int dim = 0; dim < 2; dim++) begin
        for (int port = 0; port < 4; port++) begin
          folds[port] = model_fold[port][dim];
        end
        send[dim*4 +: 4] = send_figure(model_q[dim], folds);
      end
      model_send = send;
      for (int port = 0; port < 4; port++) begin
        model_fold[port][0] = fold_next(model_fold[port][0], model_in[port][3:0]);
        model_fold[port][1] = fold_next(model_fold[port][1], model_in[port][7:4]);
        model_in[port]      = pin_in_cong[port];
      end
    endfunction

    // The tile registers rst_n once, so its logic is in reset in the cycle
    // after each cycle with rst_n low
    function void observe();
      bit in_reset_now;
      in_reset_now = !last_rst_n;
      for (int ring_port = 0; ring_port < 4; ring_port++) begin
        if (pin_in_cong[ring_port] !== last_in_cong[ring_port]) begin
          cong_change_cycle[ring_port] = cycle;
        end
        last_in_cong[ring_port] = pin_in_cong[ring_port];
      end
      if (!in_reset_now && in_reset_last) begin
        release_cycle = cycle;
      end
      last_rst_n = pin_rst_n;

      if (!reset_acted) begin
        reset_acted   = in_reset_now;
        in_reset_last = in_reset_now;
        return;
      end

      // No control output may be unknown once reset has acted
      for (int port = 0; port < 5; port++) begin
        if ($isunknown(pin_out_flit[port].valid) || $isunknown(pin_in_credit[port])) begin
          bench_error($sformatf("port %0d: valid or credit unknown", port));
        end else if (pin_out_flit[port].valid
                     && $isunknown({pin_out_flit[port].vc, pin_out_flit[port].head,
                                    pin_out_flit[port].tail, pin_out_flit[port].error,
                                    pin_out_flit[port].dest, pin_out_flit[port].data})) begin
          bench_error($sformatf("port %0d: unknown field on a valid flit", port));
        end
      end
      for (int port = 0; port < 4; port++) begin
        if (!in_reset_last && $isunknown(pin_out_cong[port])) begin
          bench_error($sformatf("ring port %0d: congestion figure unknown", port));
        end
      end

      // Outputs stay idle while the logic behind them is in reset
      if (in_reset_last) begin
        for (int port = 0; port < 5; port++) begin
          if (pin_out_flit[port].valid !== 1'b0 || pin_in_credit[port] !== 3'b000) begin
            bench_error($sformatf("port %0d: flit or credit during reset", port));
          end
        end
        sideband_model_reset();
        in_reset_last = in_reset_now;
        return;
      end

      for (int port = 0; port < 5; port++) begin
        sink[port].flit_seen(pin_out_flit[port], cycle);
        source[port].credit_seen(pin_in_credit[port], cycle);
        if (pin_out_flit[port].valid === 1'b1) begin
          output_flits[port]++;
          scoreboard.observe(port, pin_out_flit[port], cycle);
        end
        if (pin_in_flit[port].valid === 1'b1) begin
          input_flits[port]++;
        end
      end

      // Side-band figure, same on every ring output
      if (sideband_check) begin
        for (int port = 0; port < 4; port++) begin
          if (pin_out_cong[port] !== model_send) begin
            bench_error($sformatf("ring port %0d: congestion figure %h, expected %h", port,
                                  pin_out_cong[port], model_send));
          end
        end
        sideband_compares++;
      end
      sideband_model_step();
      in_reset_last = in_reset_now;
    endfunction

    function void drive();
      for (int port = 0; port < 5; port++) begin
        next_in_flit[port]    = source[port].step(cycle + 1, rst_value && pin_rst_n);
        next_out_credit[port] = (rst_value && pin_rst_n) ? sink[port].step(cycle + 1) : 3'b000;
      end
      for (int port = 0; port < 4; port++) begin
        next_in_cong[port] = mirror_cong ? pin_out_cong[port] : cong_value[port];
      end
      next_rst_n = rst_value;
    endfunction

    task tick();
      @(tick_event);
    endtask

    // Called by the bench module after every clock edge
    function void clock_edge();
      cycle++;
      if (replaying) begin
        replay_edge();
      end else begin
        observe();
        drive();
      end
      if (cycle > watchdog_cycles) begin
        bench_error($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
        finish_run();
      end
    endfunction

    task run(int cycles);
      repeat (cycles) tick();
    endtask

    // ========================================================================
    // Setup and helpers
    // ========================================================================

    function straps_t make_straps(int node_x, int node_y, int dir0, int dir1, int dir2,
                                  int dir3);
      straps_t value;
      value.node_x      = 2'(node_x);
      value.node_y      = 1'(node_y);
      value.ring_dir[0] = 2'(dir0);
      value.ring_dir[1] = 2'(dir1);
      value.ring_dir[2] = 2'(dir2);
      value.ring_dir[3] = 2'(dir3);
      return value;
    endfunction

    function int node();
      return node_of(straps);
    endfunction

    function int port_for(int dir);
      return port_of_dir(straps, dir);
    endfunction

    // Strap values and loops; takes effect at the next reset
    function void configure(straps_t value, int ring_loop, int local_loop,
                            int cluster_depth);
      straps            = value;
      pin_straps        = value;
      scoreboard.straps = value;
      for (int index = 0; index < 4; index++) begin
        source[index].loop = ring_loop;
        sink[index].loop   = ring_loop;
        sink[index].depth  = FIFO_DEPTH;
      end
      source[PORT_LOCAL].loop = local_loop;
      sink[PORT_LOCAL].loop   = local_loop;
      sink[PORT_LOCAL].depth  = cluster_depth;
    endfunction

    task reset_dut(int cycles);
      rst_value = 1'b0;
      run(cycles);
      for (int index = 0; index < 5; index++) begin
        source[index].reset();
        sink[index].reset();
      end
      scoreboard.flush();
      y_last_tie = -1;
      rst_value  = 1'b1;
    endtask

    function cnoc_packet send(int in_port, int vc, int dest, int length);
      cnoc_packet packet;
      packet_count++;
      packet = new(packet_count, in_port, vc, dest, length);
      source[in_port].push(packet);
      return packet;
    endfunction

    function bit quiet();
      for (int index = 0; index < 5; index++) begin
        if (source[index].queued() != 0 || !sink[index].settled()) begin
          return 1'b0;
        end
        for (int vc = 0; vc < 3; vc++) begin
          if (source[index].held(vc) != FIFO_DEPTH) begin
            return 1'b0;
          end
        end
      end
      return scoreboard.outstanding() == 0 && scoreboard.in_transit() == 0;
    endfunction

    // Wait until every packet is delivered and every credit is home
    task drain(int limit, string what);
      int waited;
      waited = 0;
      while (!quiet() && waited < limit) begin
        tick();
        waited++;
      end
      if (!quiet()) begin
        bench_error($sformatf("%s: traffic not drained after %0d cycles (%0d packets outstanding)",
                              what, limit, scoreboard.outstanding()));
        scoreboard.check_done();
        finish_run();
      end
    endtask

    function void set_cong(int ring_port, int x_figure, int y_figure);
      cong_value[ring_port] = {4'(y_figure), 4'(x_figure)};
    endfunction

    function void clear_cong();
      for (int index = 0; index < 4; index++) begin
        cong_value[index] = '0;
      end
    endfunction

    // Cost of each direction once the fold registers have settled on cong_value
    // Cost of each direction from the model of the fold registers
    function void settled_cost(output int cost [4]);
      for (int dir = 0; dir < 4; dir++) begin
        cost[dir] = int'(model_fold[port_for(dir)][is_x_dir(dir) ? 0 : 1]);
      end
    endfunction

    // A random legal (VC, destination) for an input port
    function bit pick_arrival(int in_port, output int vc, output int dest);
      int tries;
      for (tries = 0; tries < 64; tries++) begin
        vc   = random.below(3);
        dest = random.below(NUM_ROUTERS);
        if (legal_arrival(straps, in_port, vc, dest)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function int count_errors();
      int total;
      total = bench_errors + scoreboard.errors;
      for (int index = 0; index < 5; index++) begin
        total += source[index].errors + sink[index].errors;
      end
      return total;
    endfunction

    // The run process goes on until its next wait after $finish, so nothing
    // may print once the verdict is out
    function void finish_run();
      int total;
      if (finished) begin
        return;
      end
      total = count_errors();
      $display("%s: %0d cycles, %0d packets delivered, %0d flits out, %0d errors", test_name,
               cycle, scoreboard.delivered_packets, scoreboard.delivered_flits, total);
      if (total == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      finished                 = 1'b1;
      scoreboard.printed_limit = 0;
      for (int index = 0; index < 5; index++) begin
        source[index].print_limit = 0;
        sink[index].print_limit   = 0;
      end
      $finish;
    endfunction

    // ========================================================================
    // Directed cases
    // ========================================================================

    // Expected output of a lone head at zero load (every VC 2 free)
    function int predict(int in_port, int vc, int dest, int cost [4],
                         logic [4:0] free_adaptive, output int out_vc,
                         output bit y_tie);
      int dir_plus;
      int dir_minus;
      int vc_plus;
      int vc_minus;
      dir_plus  = route_request(int'(straps.node_x), int'(straps.node_y), dest,
                                in_port == PORT_LOCAL, vc, free_adaptive, cost, 1'b0, 1'b0,
                                vc_plus);
      dir_minus = route_request(int'(straps.node_x), int'(straps.node_y), dest,
                                in_port == PORT_LOCAL, vc, free_adaptive, cost, 1'b1, 1'b0,
                                vc_minus);
      y_tie  = (dir_plus != dir_minus);
      out_vc = vc_plus;
      if (y_tie && y_last_tie >= 0) begin
        return opposite_dir(y_last_tie);
      end
      return dir_plus;
    endfunction

    // Checks a delivered lone packet: output, VC, latency and credits
    function void check_lone(cnoc_packet packet, int expect_dir, int expect_vc,
                             bit y_tie, int latency, string what);
      int out_dir;
      if (packet.tail_cycle < 0) begin
        bench_error($sformatf("%s: %s not delivered", what, packet.describe()));
        return;
      end
      out_dir = dir_of_port(straps, packet.out_channel);
      if (y_tie) begin
        if (!is_y_dir(out_dir) || (y_last_tie >= 0 && out_dir != opposite_dir(y_last_tie))) begin
          bench_error($sformatf("%s: %s left on direction %0d, Y tie after %0d", what,
                                packet.describe(), out_dir, y_last_tie));
        end
        y_last_tie = out_dir;
      end else if (out_dir != expect_dir) begin
        bench_error($sformatf("%s: %s left on direction %0d, expected %0d", what,
                              packet.describe(), out_dir, expect_dir));
      end
      if (expect_vc >= 0 && packet.out_vc != expect_vc) begin
        bench_error($sformatf("%s: %s left on VC %0d, expected %0d", what, packet.describe(),
                              packet.out_vc, expect_vc));
      end
      if (latency >= 0 && packet.head_cycle - packet.sent_cycle != latency) begin
        bench_error($sformatf("%s: %s head latency %0d, expected %0d", what, packet.describe(),
                              packet.head_cycle - packet.sent_cycle, latency));
      end
      if (latency >= 0 && packet.tail_cycle - packet.head_cycle != packet.length - 1) begin
        bench_error($sformatf("%s: %s took %0d cycles from head to tail", what,
                              packet.describe(), packet.tail_cycle - packet.head_cycle));
      end
    endfunction

    // Credits of a lone packet come back exactly 3 cycles after each flit
    function void check_credit_timing(int in_port, int vc, string what);
      if (source[in_port].credit_log[vc].size() != source[in_port].flit_log[vc].size()) begin
        bench_error($sformatf("%s: port %0d VC %0d sent %0d flits, got %0d credits", what, in_port,
                              vc, source[in_port].flit_log[vc].size(),
                              source[in_port].credit_log[vc].size()));
        return;
      end
      for (int index = 0; index < source[in_port].flit_log[vc].size(); index++) begin
        if (source[in_port].credit_log[vc].at(index)
            != source[in_port].flit_log[vc].at(index) + 3) begin
          bench_error($sformatf("%s: port %0d VC %0d flit in cycle %0d, credit in cycle %0d", what,
                                in_port, vc, source[in_port].flit_log[vc].at(index),
                                source[in_port].credit_log[vc].at(index)));
        end
      end
    endfunction

    function void clear_logs();
      for (int index = 0; index < 5; index++) begin
        for (int vc = 0; vc < 3; vc++) begin
          source[index].flit_log[vc].clear();
          source[index].credit_log[vc].clear();
        end
        source[index].log_on = 1'b1;
      end
    endfunction

    // One packet alone through an idle tile
    task lone_case(int in_port, int vc, int dest, int length, string what);
      cnoc_packet packet;
      int         cost [4];
      int         expect_dir;
      int         expect_vc;
      bit         y_tie;
      run(3);
      settled_cost(cost);
      expect_dir = predict(in_port, vc, dest, cost, 5'b11111, expect_vc, y_tie);
      clear_logs();
      packet = send(in_port, vc, dest, length);
      drain(60, what);
      check_lone(packet, expect_dir, expect_vc, y_tie, 4, what);
      check_credit_timing(in_port, vc, what);
    endtask

    // Every legal input, VC and destination, 1 and 4 flits
    task all_lone_cases(bit local_only, int lengths);
      for (int in_port = 0; in_port < 5; in_port++) begin
        if (local_only && in_port != PORT_LOCAL) begin
          continue;
        end
        for (int vc = 0; vc < 3; vc++) begin
          for (int dest = 0; dest < NUM_ROUTERS; dest++) begin
            if (legal_arrival(straps, in_port, vc, dest)) begin
              lone_case(in_port, vc, dest, 1, $sformatf("lone port %0d VC %0d dest %0d", in_port,
                                                        vc, dest));
              if (lengths > 1) begin
                lone_case(in_port, vc, dest, 4, $sformatf("lone port %0d VC %0d dest %0d x4",
                                                          in_port, vc, dest));
              end
            end
          end
        end
      end
    endtask

    // A head whose adaptive VC is held by a packet that waits for its tail
    task fallback_held();
      cnoc_packet holder;
      cnoc_packet packet;
      int         dest;
      int         expect_vc;
      dest   = router_id((int'(straps.node_x) + 1) % 4, int'(straps.node_y));
      holder = send(PORT_LOCAL, 0, dest, 4);
      source[PORT_LOCAL].pause_after[0] = 2;
      run(12);
      if (holder.data.size() != 2) begin
        bench_error("fallback_held: holder did not start");
      end
      clear_logs();
      packet = send(port_for(DIR_YPLUS), 2, dest, 1);
      run(12);
      expect_vc = escape_vc(0, int'(straps.node_x), DIR_XPLUS);
      check_lone(packet, DIR_XPLUS, expect_vc, 1'b0, 4, "fallback_held");
      source[PORT_LOCAL].pause_after[0] = -1;
      drain(60, "fallback_held");
      check_lone(holder, DIR_XPLUS, 2, 1'b0, -1, "fallback_held holder");
    endtask

    // The adaptive VC is free with one credit and not with none
    task fallback_credit();
      cnoc_packet packet;
      cnoc_packet wide;
      int         dest;
      int         xplus;
      dest  = router_id((int'(straps.node_x) + 1) % 4, int'(straps.node_y));
      xplus = port_for(DIR_XPLUS);
      sink[xplus].stall = 1'b1;

      // Three lone flits leave one credit on VC 2
      for (int index = 0; index < 3; index++) begin
        packet = send(PORT_LOCAL, index, dest, 1);
        run(8);
        check_lone(packet, DIR_XPLUS, 2, 1'b0, 4, "fallback_credit");
      end

      // One credit is enough to take VC 2; the rest of the packet waits
      wide = send(PORT_LOCAL, 1, dest, 4);
      run(12);
      if (wide.data.size() == 0 || scoreboard.in_transit() == 0) begin
        bench_error("fallback_credit: 4-flit head did not leave on one credit");
      end

      // No credit: the next head takes the escape VC at once
      packet = send(port_for(DIR_YMINUS), 2, dest, 1);
      run(10);
      check_lone(packet, DIR_XPLUS, escape_vc(0, int'(straps.node_x), DIR_XPLUS), 1'b0, 4,
                 "fallback_credit escape");
      sink[xplus].stall = 1'b0;
      drain(80, "fallback_credit");
      check_lone(wide, DIR_XPLUS, 2, 1'b0, -1, "fallback_credit wide");
    endtask

    // Escape route at dx = 2 when both adaptive VCs are held
    task x_tie_escape();
      cnoc_packet hold_plus;
      cnoc_packet hold_minus;
      cnoc_packet packet;
      int         node_x;
      int         node_y;
      int         tie_dir;
      node_x     = int'(straps.node_x);
      node_y     = int'(straps.node_y);
      hold_plus  = send(port_for(DIR_YPLUS), 2, router_id((node_x + 1) % 4, node_y), 4);
      hold_minus = send(port_for(DIR_YMINUS), 2, router_id((node_x + 3) % 4, node_y), 4);
      source[port_for(DIR_YPLUS)].pause_after[2]  = 1;
      source[port_for(DIR_YMINUS)].pause_after[2] = 1;
      run(10);
      packet  = send(PORT_LOCAL, 2, router_id((node_x + 2) % 4, node_y), 1);
      run(10);
      tie_dir = x_tie_dir(node_x);
      check_lone(packet, tie_dir, escape_vc(0, node_x, tie_dir), 1'b0, 4, "x_tie_escape");
      source[port_for(DIR_YPLUS)].pause_after[2]  = -1;
      source[port_for(DIR_YMINUS)].pause_after[2] = -1;
      drain(60, "x_tie_escape");
      check_lone(hold_plus, DIR_XPLUS, 2, 1'b0, -1, "x_tie_escape holder");
      check_lone(hold_minus, DIR_XMINUS, 2, 1'b0, -1, "x_tie_escape holder");
    endtask

    // Y ties alternate whichever input and VC class they come from. An escape
    // head whose last X hop crossed the dateline arrives on VC 1, because no
    // neighbour sends VC 0 there.
    task y_alternation();
      int dest;
      int xminus_vc;
      int xplus_vc;
      dest      = router_id(int'(straps.node_x), 1 - int'(straps.node_y));
      xminus_vc = legal_arrival(straps, port_for(DIR_XMINUS), 0, dest) ? 0 : 1;
      xplus_vc  = legal_arrival(straps, port_for(DIR_XPLUS), 0, dest) ? 0 : 1;
      for (int index = 0; index < 8; index++) begin
        case (index % 4)
          0: lone_case(port_for(DIR_XMINUS), xminus_vc, dest, 1, "y_alternation escape");
          1: lone_case(PORT_LOCAL, 1, dest, 1, "y_alternation local");
          2: lone_case(port_for(DIR_XPLUS), 2, dest, 1, "y_alternation adaptive");
          default: lone_case(port_for(DIR_XPLUS), xplus_vc, dest, 4, "y_alternation escape x4");
        endcase
      end
    endtask

    // A Y choice made by cost leaves the tie toggle alone
    task toggle_kept();
      int across;
      across = router_id(int'(straps.node_x), 1 - int'(straps.node_y));
      clear_cong();
      settle_cong();
      lone_case(PORT_LOCAL, 0, across, 1, "toggle_kept tie");
      set_cong(port_for(DIR_YMINUS), 0, 6);
      settle_cong();
      lone_case(PORT_LOCAL, 1, across, 1, "toggle_kept by cost");
      lone_case(PORT_LOCAL, 2, across, 1, "toggle_kept by cost");
      set_cong(port_for(DIR_YPLUS), 0, 7);
      settle_cong();
      lone_case(PORT_LOCAL, 0, across, 1, "toggle_kept by cost");
      set_cong(port_for(DIR_YPLUS), 0, 1);
      set_cong(port_for(DIR_YMINUS), 0, 1);
      run(24);
      lone_case(PORT_LOCAL, 1, across, 1, "toggle_kept tie");
      lone_case(PORT_LOCAL, 2, across, 1, "toggle_kept tie");
    endtask

    task settle_cong();
      run(12);
    endtask

    function int across_router();
      return router_id(int'(straps.node_x), 1 - int'(straps.node_y));
    endfunction

    // Expected direction of the next Y tie
    function int next_tie_dir();
      return y_last_tie < 0 ? DIR_YPLUS : opposite_dir(y_last_tie);
    endfunction

    // ========================================================================
    // Y tie toggle
    // ========================================================================

    // A grant that is not a Y tie, from every input VC in turn, between two
    // ties. A single grant is used because two spurious flips would cancel.
    task toggle_sweep();
      int dest;
      for (int in_port = 0; in_port < 5; in_port++) begin
        for (int vc = 0; vc < 3; vc++) begin
          dest = -1;
          for (int candidate = 0; candidate < NUM_ROUTERS; candidate++) begin
            if (dest < 0 && candidate != across_router()
                && legal_arrival(straps, in_port, vc, candidate)) begin
              dest = candidate;
            end
          end
          if (dest >= 0) begin
            lone_case(PORT_LOCAL, 0, across_router(), 1, "toggle_sweep tie");
            lone_case(in_port, vc, dest, 1, $sformatf("toggle_sweep port %0d VC %0d", in_port,
                                                      vc));
          end
        end
      end
      lone_case(PORT_LOCAL, 0, across_router(), 1, "toggle_sweep tie");
    endtask

    // Both adaptive Y VCs are held, so every head for the router across takes
    // the escape Y tie. The first holder is itself a tie. The second one finds
    // a single adaptive Y VC free, which is no tie and must not flip the toggle.
    task escape_tie_sweep(int first_port, int first_vc, int second_port, int second_vc,
                          output int holder_dir);
      cnoc_packet hold_first;
      cnoc_packet hold_second;
      cnoc_packet heads [$];
      int         dest;
      int         first_dir;
      int         second_dir;
      dest        = across_router();
      holder_dir  = next_tie_dir();
      hold_first  = send(first_port, first_vc, dest, 4);
      source[first_port].pause_after[first_vc] = 1;
      run(8);
      hold_second = send(second_port, second_vc, dest, 4);
      source[second_port].pause_after[second_vc] = 1;
      run(8);

      for (int in_port = 0; in_port < 5; in_port++) begin
        for (int vc = 0; vc < 3; vc++) begin
          if (legal_arrival(straps, in_port, vc, dest)
              && !(vc == first_vc && in_port == first_port)
              && !(vc == second_vc && in_port == second_port)) begin
            clear_logs();
            heads.push_back(send(in_port, vc, dest, 1));
            run(10);
          end
        end
      end
      source[first_port].pause_after[first_vc]   = -1;
      source[second_port].pause_after[second_vc] = -1;
      drain(80, "escape_tie_sweep");

      check_lone(hold_first, -1, 2, 1'b1, -1, "escape_tie_sweep first holder");
      first_dir  = dir_of_port(straps, hold_first.out_channel);
      second_dir = dir_of_port(straps, hold_second.out_channel);
      if (!is_y_dir(first_dir) || second_dir != opposite_dir(first_dir)
          || hold_second.out_vc != 2) begin
        bench_error($sformatf("escape_tie_sweep: holders left on directions %0d and %0d, VC %0d",
                              first_dir, second_dir, hold_second.out_vc));
      end
      foreach (heads[index]) begin
        check_lone(heads[index], -1, escape_class(heads[index].source == PORT_LOCAL,
                                                  heads[index].source_vc),
                   1'b1, 4, $sformatf("escape_tie_sweep port %0d VC %0d", heads[index].source,
                                      heads[index].source_vc));
      end
    endtask

    // Each holder pair twice, so that the second holder finds Y+ taken once
    // and Y- taken once. The local holders let the X inputs' VC 2 take part.
    task escape_tie_rounds();
      int first_dir;
      int second_dir;
      int first_port;
      int first_vc;
      int second_port;
      int second_vc;
      for (int pair = 0; pair < 3; pair++) begin
        first_port  = pair == 2 ? PORT_LOCAL : port_for(pair == 0 ? DIR_XMINUS : DIR_XPLUS);
        second_port = pair == 2 ? PORT_LOCAL : port_for(pair == 0 ? DIR_XPLUS : DIR_XMINUS);
        first_vc    = pair == 2 ? 1 : 2;
        second_vc   = 2;
        escape_tie_sweep(first_port, first_vc, second_port, second_vc, first_dir);
        if (next_tie_dir() == first_dir) begin
          lone_case(PORT_LOCAL, 0, across_router(), 1, "escape_tie_rounds tie");
        end
        escape_tie_sweep(first_port, first_vc, second_port, second_vc, second_dir);
        if (first_dir == second_dir) begin
          bench_error("escape_tie_rounds: both rounds held the same Y port first");
        end
      end
    endtask

    // The adaptive VC of one X output is held, so every other input VC with
    // a head for the neighbour in that direction asks for an escape VC, one
    // after the other in the order of the allocator's inputs
    task escape_sweep(int dir, int holder_port, int holder_vc);
      cnoc_packet holder;
      cnoc_packet head;
      int         node_x;
      int         dest;
      int         expect_vc;
      string      what;
      node_x = int'(straps.node_x);
      dest   = router_id((node_x + (dir == DIR_XPLUS ? 1 : 3)) % 4, int'(straps.node_y));

      // A ring holder is used only where its arrival is legal. The local
      // holder always is, so every direction is swept at least once.
      if (!legal_arrival(straps, holder_port, holder_vc, dest)) begin
        return;
      end
      holder = send(holder_port, holder_vc, dest, 4);
      source[holder_port].pause_after[holder_vc] = 1;
      run(8);
      for (int in_port = 0; in_port < 5; in_port++) begin
        for (int vc = 0; vc < 3; vc++) begin
          if (!(in_port == holder_port && vc == holder_vc)
              && legal_arrival(straps, in_port, vc, dest)) begin
            what      = $sformatf("escape_sweep direction %0d port %0d VC %0d", dir, in_port, vc);
            expect_vc = escape_vc(escape_class(in_port == PORT_LOCAL, vc), node_x, dir);
            clear_logs();
            head = send(in_port, vc, dest, 1);
            run(12);
            check_lone(head, dir, expect_vc, 1'b0, 4, what);
          end
        end
      end
      source[holder_port].pause_after[holder_vc] = -1;
      drain(60, "escape_sweep");
      check_lone(holder, dir, 2, 1'b0, -1, "escape_sweep holder");
    endtask

    task escape_sweeps();
      escape_sweep(DIR_XPLUS, PORT_LOCAL, 1);
      escape_sweep(DIR_XPLUS, port_for(DIR_XMINUS), 2);
      escape_sweep(DIR_XMINUS, PORT_LOCAL, 1);
      escape_sweep(DIR_XMINUS, port_for(DIR_XPLUS), 2);
    endtask

    // ========================================================================
    // Credits and output priority
    // ========================================================================

    // With every buffer downstream stalled, no output VC sends past its
    // credits. Body flits of held packets and heads both have to stop.
    task credit_stop();
      for (int in_port = 0; in_port < 5; in_port++) begin
        for (int vc = 0; vc < 3; vc++) begin
          for (int dest = 0; dest < NUM_ROUTERS; dest++) begin
            if (legal_arrival(straps, in_port, vc, dest)) begin
              for (int index = 0; index < 5; index++) begin
                sink[index].stall = 1'b1;
              end
              for (int index = 0; index < 4; index++) begin
                void'(send(in_port, vc, dest, 4));
              end
              run(30);
              for (int index = 0; index < 5; index++) begin
                sink[index].stall = 1'b0;
              end
              drain(200, $sformatf("credit_stop port %0d VC %0d dest %0d", in_port, vc, dest));
            end
          end
        end
      end
    endtask

    // A packet that holds its output VC keeps the output against a
    // speculative head that asks for it in the same cycle
    task held_priority();
      cnoc_packet holder;
      cnoc_packet head;
      int         node_x;
      int         dest;
      int         out_dir;
      int         gap;
      string      what;
      node_x = int'(straps.node_x);
      for (int held_port = 0; held_port < 5; held_port++) begin
        dest = -1;
        for (int candidate = 0; candidate < NUM_ROUTERS; candidate++) begin
          if (dest < 0 && legal_arrival(straps, held_port, 1, candidate)
              && !y_distance(int'(straps.node_y), candidate)
              && (x_distance(node_x, candidate) == 1 || x_distance(node_x, candidate) == 3)) begin
            dest = candidate;
          end
        end
        if (dest < 0) begin
          continue;
        end
        out_dir = x_distance(node_x, dest) == 1 ? DIR_XPLUS : DIR_XMINUS;
        for (int head_port = 0; head_port < 5; head_port++) begin
          if (head_port == held_port || head_port == port_for(out_dir)
              || !legal_arrival(straps, head_port, 0, dest)) begin
            continue;
          end
          what   = $sformatf("held_priority ports %0d and %0d", held_port, head_port);
          holder = send(held_port, 1, dest, 4);
          while (holder.data.size() == 0) begin
            tick();
          end
          head = send(head_port, 0, dest, 1);
          drain(60, what);
          gap = int'(head.sent_cycle - holder.sent_cycle);
          if (gap < 1 || gap > 3) begin
            bench_error($sformatf("%s: head sent %0d cycles after the holder", what, gap));
          end else if (head.head_cycle - head.sent_cycle < 5) begin
            bench_error($sformatf("%s: speculative head took the output from held flits", what));
          end
          check_lone(holder, out_dir, -1, 1'b0, -1, what);
        end
      end
    endtask

    // Two inputs that keep flits ready for one output share it evenly under
    // round-robin switch allocation. Each input streams on one VC that maps
    // to its own output VC (escape VC 0 or 1 straight through, VC 2 from the
    // local port), so VC allocation never decides between them.
    task switch_fairness(int out_dir);
      int  out_port;
      int  through;
      int  dest;
      int  counts [5];
      int  total;
      real share;
      out_port = port_for(out_dir);
      through  = port_for(opposite_dir(out_dir));
      dest     = router_id((int'(straps.node_x) + (out_dir == DIR_XPLUS ? 1 : 3)) % 4,
                           int'(straps.node_y));
      flows_clear();
      flow_length = 4;
      if (!legal_arrival(straps, through, 0, dest)
          && !legal_arrival(straps, through, 1, dest)) begin
        bench_error($sformatf("switch_fairness: no escape arrival straight through to %0d", dest));
        return;
      end
      flow_add(through, legal_arrival(straps, through, 0, dest) ? 0 : 1, dest);
      flow_add(PORT_LOCAL, 2, dest);
      run_flows(100);
      sink[out_port].clear_log();
      sink[out_port].log_on = 1'b1;
      run_flows(600);
      sink[out_port].log_on = 1'b0;
      counts = '{0, 0, 0, 0, 0};
      foreach (sink[out_port].flit_log[index]) begin
        counts[int'(sink[out_port].flit_log[index].data[42:40])]++;
      end
      flows_clear();
      drain(400, "switch_fairness");
      total = counts[through] + counts[PORT_LOCAL];
      share = total == 0 ? 0.0 : real'(counts[through]) / real'(total);
      note($sformatf("switch_fairness: direction %0d, %0d flits, %0.3f from port %0d", out_dir,
                     total, share, through));
      if (total < 540 || share < 0.4 || share > 0.6) begin
        bench_error($sformatf("switch_fairness: direction %0d moved %0d flits, share %0.3f",
                              out_dir, total, share));
      end
    endtask

    task sweeps();
      toggle_sweep();
      escape_tie_rounds();
      escape_sweeps();
      held_priority();
      credit_stop();
    endtask

    // The route table is loaded in reset and held, so strap pins that move
    // afterwards must leave every route as the reset-time straps give it.
    // The moved straps give another router and turn every port's role.
    task strap_hold();
      straps_t moved;
      moved = make_straps((int'(straps.node_x) + 1) % 4, 1 - int'(straps.node_y),
                          int'(straps.ring_dir[1]), int'(straps.ring_dir[2]),
                          int'(straps.ring_dir[3]), int'(straps.ring_dir[0]));
      pin_straps = moved;
      run(4);
      all_lone_cases(1'b0, 1);
      y_alternation();
      pin_straps = straps;
      run(4);
    endtask

    task test_directed();
      straps_t configs [9];
      configs[0] = make_straps(1, 0, DIR_YPLUS, DIR_YMINUS, DIR_XPLUS, DIR_XMINUS);
      configs[1] = make_straps(0, 1, DIR_YMINUS, DIR_YPLUS, DIR_XPLUS, DIR_XMINUS);
      configs[2] = make_straps(3, 0, DIR_YPLUS, DIR_YMINUS, DIR_XMINUS, DIR_XPLUS);
      configs[3] = make_straps(2, 1, DIR_XMINUS, DIR_YMINUS, DIR_XPLUS, DIR_YPLUS);

      // Dateline on ring2 (X- at x = 0) and on ring3 (X+ at x = 3)
      configs[4] = make_straps(0, 0, DIR_YPLUS, DIR_YMINUS, DIR_XMINUS, DIR_XPLUS);
      configs[5] = make_straps(3, 1, DIR_XMINUS, DIR_YPLUS, DIR_YMINUS, DIR_XPLUS);

      // X ports on ring1, the last one with its dateline on ring2 (X+ at x = 3)
      configs[6] = make_straps(1, 1, DIR_YPLUS, DIR_XMINUS, DIR_XPLUS, DIR_YMINUS);
      configs[7] = make_straps(2, 0, DIR_YMINUS, DIR_XPLUS, DIR_YPLUS, DIR_XMINUS);
      configs[8] = make_straps(3, 0, DIR_YPLUS, DIR_XMINUS, DIR_XPLUS, DIR_YMINUS);
      watchdog_cycles = 200000;

      foreach (configs[index]) begin
        configure(configs[index], 6, 8, 12);
        clear_cong();
        reset_dut(44);
        run(4);
        toggle_kept();
        all_lone_cases(1'b0, 4);
        y_alternation();
        x_tie_escape();
        fallback_held();
        fallback_credit();
        sweeps();
        strap_hold();

        // Costs steer the adaptive choice
        set_cong(port_for(DIR_XPLUS), 6, 0);
        settle_cong();
        all_lone_cases(1'b1, 1);
        set_cong(port_for(DIR_XPLUS), 1, 9);
        set_cong(port_for(DIR_XMINUS), 6, 2);
        set_cong(port_for(DIR_YPLUS), 15, 3);
        settle_cong();
        all_lone_cases(1'b1, 1);
        set_cong(port_for(DIR_XPLUS), 4, 0);
        set_cong(port_for(DIR_XMINUS), 4, 0);
        set_cong(port_for(DIR_YPLUS), 0, 2);
        set_cong(port_for(DIR_YMINUS), 0, 1);
        settle_cong();
        all_lone_cases(1'b1, 1);
        clear_cong();
        settle_cong();
      end
      scoreboard.check_done();
      finish_run();
    endtask

    // ========================================================================
    // Race for one adaptive VC
    // ========================================================================

    task race_pair(int first_port, int second_port, int dir, int length,
                   output int winner_port);
      cnoc_packet first;
      cnoc_packet second;
      cnoc_packet winner;
      cnoc_packet loser;
      int         node_x;
      int         node_y;
      int         dest;
      string      what;
      node_x = int'(straps.node_x);
      node_y = int'(straps.node_y);
      dest   = router_id(dir == DIR_XPLUS ? (node_x + 1) % 4 : (node_x + 3) % 4, node_y);
      what   = $sformatf("race ports %0d and %0d to direction %0d, %0d flits", first_port,
                         second_port, dir, length);
      winner_port = -1;
      first  = send(first_port, first_port == PORT_LOCAL ? 0 : 2, dest, length);
      second = send(second_port, second_port == PORT_LOCAL ? 0 : 2, dest, length);
      drain(80, what);
      if (first.sent_cycle != second.sent_cycle) begin
        bench_error($sformatf("%s: heads not sent together", what));
        return;
      end
      if (first.out_vc == 2 && second.out_vc != 2) begin
        winner = first;
        loser  = second;
      end else if (second.out_vc == 2 && first.out_vc != 2) begin
        winner = second;
        loser  = first;
      end else begin
        bench_error($sformatf("%s: VCs %0d and %0d, expected one adaptive and one escape", what,
                              first.out_vc, second.out_vc));
        return;
      end
      winner_port = winner.source;
      check_lone(winner, dir, 2, 1'b0, -1, what);
      check_lone(loser, dir, escape_vc(0, node_x, dir), 1'b0, -1, what);
      if (winner.head_cycle - winner.sent_cycle > 5
          || winner.head_cycle - winner.sent_cycle < 4) begin
        bench_error($sformatf("%s: winner head latency %0d", what,
                              winner.head_cycle - winner.sent_cycle));
      end
      if (length == 1 && loser.head_cycle != winner.head_cycle + 1) begin
        bench_error($sformatf("%s: loser head in cycle %0d, winner in %0d", what, loser.head_cycle,
                              winner.head_cycle));
      end
      if (length > 1 && loser.head_cycle <= winner.head_cycle) begin
        bench_error($sformatf("%s: loser head before the winner", what));
      end
    endtask

    // Two heads for the router across pick the same Y port by the toggle.
    // Both grants, the winner's on VC 2 and the loser's escape, are Y ties,
    // so the toggle ends where it started and the next tie takes the
    // winner's port again.
    task y_race_pair(int first_port, int second_port);
      cnoc_packet first;
      cnoc_packet second;
      cnoc_packet winner;
      cnoc_packet loser;
      int         dest;
      int         expect_dir;
      string      what;
      dest       = across_router();
      expect_dir = next_tie_dir();
      what       = $sformatf("Y race ports %0d and %0d", first_port, second_port);
      first      = send(first_port, first_port == PORT_LOCAL ? 0 : 2, dest, 1);
      second     = send(second_port, second_port == PORT_LOCAL ? 0 : 2, dest, 1);
      drain(80, what);
      if (first.sent_cycle != second.sent_cycle) begin
        bench_error($sformatf("%s: heads not sent together", what));
        return;
      end
      if (first.out_vc == 2 && second.out_vc != 2) begin
        winner = first;
        loser  = second;
      end else if (second.out_vc == 2 && first.out_vc != 2) begin
        winner = second;
        loser  = first;
      end else begin
        bench_error($sformatf("%s: VCs %0d and %0d, expected one adaptive and one escape", what,
                              first.out_vc, second.out_vc));
        return;
      end
      if (dir_of_port(straps, winner.out_channel) != expect_dir) begin
        bench_error($sformatf("%s: winner left on direction %0d, expected %0d", what,
                              dir_of_port(straps, winner.out_channel), expect_dir));
      end
      if (!is_y_dir(dir_of_port(straps, loser.out_channel)) || loser.out_vc != 0
          || loser.head_cycle <= winner.head_cycle) begin
        bench_error($sformatf("%s: loser on direction %0d VC %0d in cycle %0d, winner in %0d",
                              what, dir_of_port(straps, loser.out_channel), loser.out_vc,
                              loser.head_cycle, winner.head_cycle));
      end
      y_last_tie = opposite_dir(expect_dir);
      lone_case(PORT_LOCAL, 0, dest, 1, "Y race tie check");
    endtask

    task test_race();
      straps_t configs [2];
      int      contenders [4];
      int      target;
      int      first_winner;
      int      second_winner;
      configs[0] = make_straps(1, 0, DIR_YPLUS, DIR_YMINUS, DIR_XPLUS, DIR_XMINUS);
      configs[1] = make_straps(3, 1, DIR_XMINUS, DIR_YPLUS, DIR_XPLUS, DIR_YMINUS);
      watchdog_cycles = 40000;
      foreach (configs[index]) begin
        configure(configs[index], 6, 8, 12);
        clear_cong();
        reset_dut(44);
        run(4);

        // The loser of the first race of a pair wins the second, because
        // the arbiter of the output VC is round-robin. A lone Y tie after
        // each pair shows that no escape fallback flipped the toggle.
        for (int side = 0; side < 2; side++) begin
          contenders[0] = PORT_LOCAL;
          contenders[1] = port_for(DIR_YPLUS);
          contenders[2] = port_for(DIR_YMINUS);
          contenders[3] = side == 0 ? port_for(DIR_XMINUS) : port_for(DIR_XPLUS);
          target        = side == 0 ? DIR_XPLUS : DIR_XMINUS;
          for (int first = 0; first < 4; first++) begin
            for (int second = first + 1; second < 4; second++) begin
              race_pair(contenders[first], contenders[second], target, 1, first_winner);
              race_pair(contenders[first], contenders[second], target, 4, second_winner);
              if (first_winner >= 0 && first_winner == second_winner) begin
                bench_error($sformatf("race ports %0d and %0d to direction %0d: port %0d won twice",
                                      contenders[first], contenders[second], target,
                                      first_winner));
              end
              lone_case(PORT_LOCAL, 0, across_router(), 1, "race tie check");
            end
          end
        end

        // Races for an adaptive Y VC
        contenders[0] = PORT_LOCAL;
        contenders[1] = port_for(DIR_XMINUS);
        contenders[2] = port_for(DIR_XPLUS);
        for (int first = 0; first < 3; first++) begin
          for (int second = first + 1; second < 3; second++) begin
            y_race_pair(contenders[first], contenders[second]);
            y_race_pair(contenders[first], contenders[second]);
          end
        end

        // Escape routes at the X tie of the upstream router go X+ from even
        // x, so only the X+ output has a straight-through escape flow here
        switch_fairness(DIR_XPLUS);
      end
      scoreboard.check_done();
      finish_run();
    endtask

    // ========================================================================
    // Random traffic
    // ========================================================================

    int random_rate;
    int random_length_max;
    int random_error_chance;

    function void feed_random();
      int         vc;
      int         dest;
      cnoc_packet packet;
      for (int in_port = 0; in_port < 5; in_port++) begin
        if (source[in_port].queued() < 6 && pick_arrival(in_port, vc, dest)) begin
          packet = send(in_port, vc, dest, 1 + random.below(random_length_max));
          packet.error = random.percent(random_error_chance);
        end
      end
    endfunction

    function void shuffle_random();
      for (int index = 0; index < 4; index++) begin
        if (random.percent(25)) begin
          cong_value[index] = 8'(random.below(256));
        end
      end
      for (int index = 0; index < 5; index++) begin
        sink[index].drain_rate = random.percent(30) ? 30 + random.below(70) : 100;
        sink[index].stall      = random.percent(5);
        source[index].rate     = random.percent(30) ? 40 + random.below(60) : random_rate;
      end
    endfunction

    task random_traffic(int cycles);
      for (int index = 0; index < cycles; index++) begin
        if (index % 32 == 0) begin
          shuffle_random();
        end
        feed_random();
        tick();
      end
      for (int index = 0; index < 5; index++) begin
        sink[index].stall      = 1'b0;
        sink[index].drain_rate = 100;
        source[index].rate     = 100;
      end
    endtask

    function straps_t random_straps();
      int dirs [4];
      int swap;
      int other;
      dirs = '{DIR_XPLUS, DIR_XMINUS, DIR_YPLUS, DIR_YMINUS};
      for (int index = 3; index > 0; index--) begin
        other       = random.below(index + 1);
        swap        = dirs[index];
        dirs[index] = dirs[other];
        dirs[other] = swap;
      end
      return make_straps(random.below(4), random.below(2), dirs[0], dirs[1], dirs[2], dirs[3]);
    endfunction

    task test_random();
      int loop;
      int ring_loop;
      int local_loop;
      loop = 6;
      void'($value$plusargs("loop=%d", loop));
      ring_loop  = (loop == 8) ? 8 : 6;
      local_loop = (loop == 10) ? 10 : 8;
      configure(random_straps(), ring_loop, local_loop, 8 + random.below(8));
      if (loop == 0) begin
        for (int index = 0; index < 4; index++) begin
          source[index].loop = random.percent(50) ? 6 : 8;
          sink[index].loop   = source[index].loop;
        end
        source[PORT_LOCAL].loop = random.percent(50) ? 8 : 10;
        sink[PORT_LOCAL].loop   = source[PORT_LOCAL].loop;
      end
      note($sformatf({"random: seed %0d, router %0d, ring_dir %0d %0d %0d %0d, ",
                      "loops %0d %0d %0d %0d local %0d, cluster depth %0d"},
                     seed, node(), straps.ring_dir[0], straps.ring_dir[1], straps.ring_dir[2],
                     straps.ring_dir[3], sink[0].loop, sink[1].loop, sink[2].loop, sink[3].loop,
                     sink[4].loop, sink[4].depth));
      watchdog_cycles     = 12000;
      random_rate         = 100;
      random_length_max   = 4;
      random_error_chance = 3;
      reset_dut(44);
      random_traffic(5000);
      drain(2000, "random");
      scoreboard.check_done();
      finish_run();
    endtask

    // ========================================================================
    // Reset in mid-traffic
    // ========================================================================

    // With every buffer downstream stalled, each VC moves exactly its credits
    task credit_probe(string what);
      int xplus;
      int xminus;
      int counts [5][3];
      int dest;
      xplus  = port_for(DIR_XPLUS);
      xminus = port_for(DIR_XMINUS);
      for (int index = 0; index < 5; index++) begin
        sink[index].stall  = 1'b1;
        sink[index].log_on = 1'b1;
        sink[index].clear_log();
      end

      // Deterministic escape flows, and ejections that may adapt
      for (int index = 0; index < FIFO_DEPTH + 2; index++) begin
        void'(send(port_for(DIR_XMINUS), 0, router_id((int'(straps.node_x) + 1) % 4,
                                                  int'(straps.node_y)), 1));
        void'(send(port_for(DIR_XPLUS), 0, router_id((int'(straps.node_x) + 3) % 4,
                                                 int'(straps.node_y)), 1));
      end
      dest = node();
      for (int index = 0; index < sink[PORT_LOCAL].depth + 4; index++) begin
        void'(send(port_for(DIR_YPLUS), 2, dest, 1));
      end
      run(100);

      for (int index = 0; index < 5; index++) begin
        for (int vc = 0; vc < 3; vc++) begin
          counts[index][vc] = sink[index].logged_on_vc(vc);
        end
      end
      if (counts[xplus][0] != FIFO_DEPTH || counts[xminus][0] != FIFO_DEPTH) begin
        bench_error($sformatf("%s: escape VC 0 moved %0d and %0d flits, expected %0d", what,
                              counts[xplus][0], counts[xminus][0], FIFO_DEPTH));
      end
      if (counts[PORT_LOCAL][2] != sink[PORT_LOCAL].depth || counts[PORT_LOCAL][0] != 4) begin
        bench_error($sformatf("%s: local VC 2 moved %0d flits (expected %0d), VC 0 %0d (of 4)",
                              what, counts[PORT_LOCAL][2], sink[PORT_LOCAL].depth,
                              counts[PORT_LOCAL][0]));
      end
      for (int index = 0; index < 5; index++) begin
        sink[index].stall  = 1'b0;
        sink[index].log_on = 1'b0;
      end
      drain(200, what);
    endtask

    task test_reset();
      cnoc_packet packet;
      watchdog_cycles     = 12000;
      random_rate         = 100;
      random_length_max   = 4;
      random_error_chance = 0;
      configure(make_straps(1, 0, DIR_YPLUS, DIR_YMINUS, DIR_XPLUS, DIR_XMINUS), 6, 8, 12);
      reset_dut(44);
      credit_probe("first reset");

      for (int round = 0; round < 3; round++) begin
        random_traffic(400 + random.below(200));
        clear_cong();
        reset_dut(44);

        // The cluster may advertise its buffer late; nothing leaves before
        if (round == 1) begin
          sink[PORT_LOCAL].mute = 1'b1;
          packet = send(port_for(DIR_YPLUS), 2, node(), 1);
          run(30);
          if (packet.head_cycle >= 0) begin
            bench_error("reset: ejected before the cluster advertised a credit");
          end
          sink[PORT_LOCAL].mute = 1'b0;
          drain(40, "reset late credits");
        end else begin
          // A flit in the first cycle after reset
          clear_logs();
          packet = send(PORT_LOCAL, 2, router_id((int'(straps.node_x) + 1) % 4,
                                                 int'(straps.node_y)), 1);
          run(4);
          if (packet.sent_cycle != release_cycle) begin
            bench_error($sformatf("reset: first flit in cycle %0d, tile out of reset from cycle %0d",
                                  packet.sent_cycle, release_cycle));
          end
          drain(40, "reset first flit");
          check_lone(packet, DIR_XPLUS, 2, 1'b0, 4, "reset first flit");
          check_credit_timing(PORT_LOCAL, 2, "reset first flit");
        end
        credit_probe($sformatf("reset round %0d", round));
      end

      random_traffic(600);
      drain(2000, "reset");
      scoreboard.check_done();
      finish_run();
    endtask

    // ========================================================================
    // Peak throughput
    // ========================================================================

    // One flow: packets of an input port cycle through a list of (VC, dest)
    cnoc_tb_queue flow_vc [5];
    cnoc_tb_queue flow_dest [5];
    int flow_next [5];
    int flow_length;

    function void flow_add(int in_port, int vc, int dest);
      if (!legal_arrival(straps, in_port, vc, dest)) begin
        bench_error($sformatf("flow on port %0d VC %0d to %0d is not a legal arrival", in_port, vc,
                              dest));
      end
      flow_vc[in_port].push(vc);
      flow_dest[in_port].push(dest);
    endfunction

    function void flows_clear();
      for (int index = 0; index < 5; index++) begin
        if (flow_vc[index] == null) begin
          flow_vc[index]   = new();
          flow_dest[index] = new();
        end
        flow_vc[index].clear();
        flow_dest[index].clear();
        flow_next[index] = 0;
      end
    endfunction

    function void feed_flows();
      int entry;
      for (int in_port = 0; in_port < 5; in_port++) begin
        while (flow_vc[in_port].size() > 0 && source[in_port].queued() < 4) begin
          entry = flow_next[in_port];
          void'(send(in_port, int'(flow_vc[in_port].at(entry)), int'(flow_dest[in_port].at(entry)),
                      flow_length));
          flow_next[in_port] = (entry + 1) % flow_vc[in_port].size();
        end
      end
    endfunction

    task run_flows(int cycles);
      repeat (cycles) begin
        feed_flows();
        tick();
      end
    endtask

    function longint total_output_flits();
      longint total;
      total = 0;
      for (int index = 0; index < 5; index++) begin
        total += output_flits[index];
      end
      return total;
    endfunction

    task test_peak();
      int     self;
      int     east;
      int     west;
      int     across;
      longint start_flits;
      longint window;
      real    rate;
      longint port_start [5];
      longint vc_start [5][3];
      watchdog_cycles = 10000;
      configure(make_straps(0, 0, DIR_YPLUS, DIR_YMINUS, DIR_XPLUS, DIR_XMINUS), 6, 8, 15);
      reset_dut(44);
      self        = node();
      east        = router_id(1, 0);
      west        = router_id(3, 0);
      across      = router_id(0, 1);
      flow_length = 2;
      flows_clear();

      // Router 0 sits at the dateline, so traffic that crossed it arrives on
      // VC 1 and the local and Y outputs each carry two VCs from different
      // inputs. Every input also streams on two VCs, because one VC alone is
      // held to FIFO_DEPTH flits per credit loop.
      flow_add(PORT_LOCAL, 0, east);
      flow_add(PORT_LOCAL, 1, west);
      flow_add(port_for(DIR_YPLUS), 0, self);
      flow_add(port_for(DIR_YPLUS), 2, east);
      flow_add(port_for(DIR_YMINUS), 1, self);
      flow_add(port_for(DIR_YMINUS), 2, west);
      flow_add(port_for(DIR_XMINUS), 1, across);
      flow_add(port_for(DIR_XMINUS), 2, across);
      flow_add(port_for(DIR_XPLUS), 0, across);
      flow_add(port_for(DIR_XPLUS), 2, across);

      run_flows(400);
      start_flits = total_output_flits();
      for (int index = 0; index < 5; index++) begin
        port_start[index] = output_flits[index];
        for (int vc = 0; vc < 3; vc++) begin
          vc_start[index][vc] = sink[index].vc_flits[vc];
        end
      end
      window = 2000;
      run_flows(window);
      rate = real'(total_output_flits() - start_flits) / real'(window);
      note($sformatf("peak: %0.3f flits per cycle over the five outputs", rate));
      for (int index = 0; index < 5; index++) begin
        note($sformatf("peak: output %0d (direction %0d) %0.3f flits per cycle, VCs %0.3f %0.3f %0.3f",
                       index, dir_of_port(straps, index),
                       real'(output_flits[index] - port_start[index]) / real'(window),
                       real'(sink[index].vc_flits[0] - vc_start[index][0]) / real'(window),
                       real'(sink[index].vc_flits[1] - vc_start[index][1]) / real'(window),
                       real'(sink[index].vc_flits[2] - vc_start[index][2]) / real'(window)));
      end
      note($sformatf("FIGURE router_gbps %0.1f", rate * 128.0 * 1.35));
      flows_clear();
      drain(2000, "peak");
      scoreboard.check_done();
      finish_run();
    endtask

    // ========================================================================
    // Lone VC stream
    // ========================================================================

    // One escape VC streams straight through router 1 from X- to X+ in
    // back-to-back packets, with both neighbours on the same credit loop.
    // The rate must come within 2% of min(FIFO_DEPTH / loop, length /
    // (length + 1)), which leaves room for the start of the window but not
    // for a credit loop one cycle longer (5/7 against 0.80 at depth 5).
    localparam real STREAM_TOLERANCE = 0.02;

    task stream_measure(int loop, int length);
      int     in_port;
      int     out_port;
      int     dest;
      int     window;
      int     flits;
      int     heads;
      int     other;
      real    bound;
      real    required;
      real    rate;
      configure(make_straps(1, 0, DIR_YPLUS, DIR_YMINUS, DIR_XPLUS, DIR_XMINUS), loop, 8, 12);
      clear_cong();
      reset_dut(44);
      run(4);
      in_port     = port_for(DIR_XMINUS);
      out_port    = port_for(DIR_XPLUS);
      dest        = router_id(2, 0);
      flow_length = length;
      flows_clear();
      flow_add(in_port, 0, dest);
      run_flows(200);

      window = 1200;
      sink[out_port].clear_log();
      sink[out_port].log_on = 1'b1;
      run_flows(window);
      sink[out_port].log_on = 1'b0;
      flits = 0;
      heads = 0;
      other = 0;
      foreach (sink[out_port].flit_log[index]) begin
        flits++;
        if (sink[out_port].flit_log[index].head) begin
          heads++;
        end
        if (sink[out_port].flit_log[index].vc != 2'd0) begin
          other++;
        end
      end
      flows_clear();
      drain(400, "stream");

      bound = real'(FIFO_DEPTH) / real'(loop);
      if (bound > real'(length) / real'(length + 1)) begin
        bound = real'(length) / real'(length + 1);
      end
      required = bound * (1.0 - STREAM_TOLERANCE);
      rate     = real'(flits) / real'(window);
      note($sformatf("stream: loop %0d, %0d-flit packets, %0d flits and %0d heads in %0d cycles",
                     loop, length, flits, heads, window));
      note($sformatf("stream: loop %0d rate %0.3f, bound %0.3f, required %0.3f", loop, rate,
                     bound, required));
      if (heads > 0) begin
        note($sformatf("stream: loop %0d takes %0.2f cycles per packet, %0.2f at the bound", loop,
                       real'(window) / real'(heads), real'(length) / bound));
      end
      note($sformatf("FIGURE stream_rate_loop%0d %0.3f", loop, rate));
      if (other != 0) begin
        bench_error($sformatf("stream: %0d flits left on a VC other than 0", other));
      end
      if (rate < required) begin
        bench_error($sformatf("stream: loop %0d moved %0.3f flits per cycle, below %0.3f", loop,
                              rate, required));
      end
      if (rate > bound + 0.01) begin
        bench_error($sformatf("stream: loop %0d moved %0.3f flits per cycle, above the bound %0.3f",
                              loop, rate, bound));
      end
    endtask

    task test_stream();
      watchdog_cycles = 8000;
      stream_measure(6, 4);
      stream_measure(8, 4);
      scoreboard.check_done();
      finish_run();
    endtask

    // ========================================================================
    // Power workload
    // ========================================================================

    task test_workload();
      int     self;
      longint start_out [5];
      longint start_in [5];
      longint window;
      watchdog_cycles = 12000;

      // Router 5, the centre tile, whose local port has the 10-cycle loop
      configure(make_straps(1, 1, DIR_YMINUS, DIR_YPLUS, DIR_XPLUS, DIR_XMINUS), 6, 10, 15);
      reset_dut(44);
      self        = node();
      flow_length = 4;
      flows_clear();

      // Local injection to the farthest router; traffic through this router
      // on X-first virus routes: router 4 to 2 continues on X+, router 7 to 1
      // turns into Y here, and router 3 to 5 arrives over Y. Each ring flow
      // alternates the adaptive VC and its escape VC.
      flow_add(PORT_LOCAL, 0, farthest(self));
      flow_add(PORT_LOCAL, 2, farthest(self));
      flow_add(PORT_LOCAL, 1, farthest(self));
      flow_add(port_for(DIR_XMINUS), 0, farthest(router_id(0, 1)));
      flow_add(port_for(DIR_XMINUS), 2, farthest(router_id(0, 1)));
      flow_add(port_for(DIR_XPLUS), 0, farthest(router_id(3, 1)));
      flow_add(port_for(DIR_XPLUS), 2, farthest(router_id(3, 1)));
      flow_add(port_for(DIR_YPLUS), 0, self);
      flow_add(port_for(DIR_YPLUS), 2, self);
      flow_add(port_for(DIR_YMINUS), 2, self);
      flow_add(port_for(DIR_YMINUS), 0, self);
      for (int index = 0; index < 5; index++) begin
        source[index].complement = 1'b1;
        source[index].last_data  = {4{8'(index), 8'hA5, 16'h3C5A}};
      end
      source[port_for(DIR_YPLUS)].rate  = 50;
      source[port_for(DIR_YMINUS)].rate = 50;
      mirror_cong = 1'b1;

      run_flows(300);
      for (int index = 0; index < 5; index++) begin
        start_out[index] = output_flits[index];
        start_in[index]  = input_flits[index];
      end
      note($sformatf("FIGURE workload_start_ns %0.1f", real'(cycle) * period_ns));
      window = 4000;
      run_flows(window);
      note($sformatf("FIGURE workload_end_ns %0.1f", real'(cycle) * period_ns));
      for (int index = 0; index < 5; index++) begin
        note($sformatf("workload: port %0d (direction %0d) in %0.3f out %0.3f flits per cycle",
                       index, dir_of_port(straps, index),
                       real'(input_flits[index] - start_in[index]) / real'(window),
                       real'(output_flits[index] - start_out[index]) / real'(window)));
      end
      flows_clear();
      mirror_cong = 1'b0;
      drain(2000, "workload");
      note($sformatf("FIGURE cycles %0d", cycle));
      scoreboard.check_done();
      finish_run();
    endtask

    // ========================================================================
    // Side-band
    // ========================================================================

    // Head from the local port routed in cycle step + offset, after one
    // report steps up at the pins in cycle step. Returns its direction.
    task react_trial(int ring_port, int x_figure, int y_figure, int dest, int offset,
                     output int out_dir);
      cnoc_packet packet;
      logic [7:0] baseline;
      longint     step_cycle;
      baseline = cong_value[ring_port];
      run(16);

      // The head is on the pins one cycle before its route computation
      if (offset == 0) begin
        packet = send(PORT_LOCAL, 2, dest, 1);
        tick();
        set_cong(ring_port, x_figure, y_figure);
        step_cycle = cycle + 2;
      end else begin
        set_cong(ring_port, x_figure, y_figure);
        step_cycle = cycle + 2;
        run(offset - 1);
        packet = send(PORT_LOCAL, 2, dest, 1);
      end
      drain(40, "react_trial");
      if (cong_change_cycle[ring_port] != step_cycle
          || packet.sent_cycle + 1 - cong_change_cycle[ring_port] != offset) begin
        bench_error($sformatf("react_trial: step in cycle %0d, head in %0d, offset %0d",
                              cong_change_cycle[ring_port], packet.sent_cycle, offset));
      end
      if (packet.head_cycle - packet.sent_cycle != 4) begin
        bench_error($sformatf("react_trial: head latency %0d",
                              packet.head_cycle - packet.sent_cycle));
      end
      out_dir = dir_of_port(straps, packet.out_channel);
      cong_value[ring_port] = baseline;
      run(24);
    endtask

    // Smallest offset at which the choice follows the new report
    task react_measure(int ring_port, int x_figure, int y_figure, int dest, int old_dir,
                       int new_dir, string what, output int react);
      int out_dir;
      react = -1;
      for (int offset = 0; offset <= 8; offset++) begin
        react_trial(ring_port, x_figure, y_figure, dest, offset, out_dir);
        if (out_dir != old_dir && out_dir != new_dir) begin
          bench_error($sformatf("%s: offset %0d left on direction %0d", what, offset, out_dir));
        end
        if (out_dir == new_dir && react < 0) begin
          react = offset;
        end
        if (out_dir == old_dir && react >= 0) begin
          bench_error($sformatf("%s: offset %0d reverted after reacting at %0d", what, offset,
                                react));
        end
      end
      note($sformatf("sideband: %s reacts after %0d cycles", what, react));
      if (react < 0) begin
        bench_error($sformatf("%s: route choice never followed the report", what));
        react = 99;
      end
    endtask

    // Static occupancy: stalled flits sit in the input FIFOs
    task occupancy_check();
      int across;
      int own [2];
      int held;
      across = router_id(int'(straps.node_x), 1 - int'(straps.node_y));
      sink[port_for(DIR_YPLUS)].stall  = 1'b1;
      sink[port_for(DIR_YMINUS)].stall = 1'b1;
      sink[PORT_LOCAL].stall       = 1'b1;
      for (int index = 0; index < 5; index++) begin
        void'(send(port_for(DIR_XMINUS), 0, across, 4));
        void'(send(port_for(DIR_XPLUS), 2, across, 2));
        void'(send(port_for(DIR_YPLUS), 0, node(), 4));
      end
      for (int index = 0; index < 4; index++) begin
        set_cong(index, 1 + index * 3, 14 - index * 2);
      end
      run(60);
      own[0] = 0;
      own[1] = 0;
      for (int index = 0; index < 4; index++) begin
        held = 0;
        for (int vc = 0; vc < 3; vc++) begin
          held += FIFO_DEPTH - source[index].held(vc);
        end
        if (is_x_dir(dir_of_port(straps, index))) begin
          own[0] += held;
        end else begin
          own[1] += held;
        end
      end
      model_q[0] = 4'(own[0] / 2 > 15 ? 15 : own[0] / 2);
      model_q[1] = 4'(own[1] / 2 > 15 ? 15 : own[1] / 2);
      note($sformatf("sideband: static occupancy X %0d Y %0d entries", own[0], own[1]));
      if (own[0] == 0 || own[1] == 0) begin
        bench_error("sideband: occupancy probe left a dimension empty");
      end
      run(8);
      sideband_check = 1'b1;
      run(20);
      sideband_check = 1'b0;
      model_q[0] = '0;
      model_q[1] = '0;
      sink[port_for(DIR_YPLUS)].stall  = 1'b0;
      sink[port_for(DIR_YMINUS)].stall = 1'b0;
      sink[PORT_LOCAL].stall       = 1'b0;
      drain(400, "occupancy_check");
    endtask

    task test_sideband();
      int react_y;
      int react_x;
      int worst;
      int self_x;
      int self_y;
      watchdog_cycles = 20000;
      configure(make_straps(1, 0, DIR_YMINUS, DIR_XPLUS, DIR_YPLUS, DIR_XMINUS), 6, 8, 12);
      clear_cong();
      model_q[0] = '0;
      model_q[1] = '0;
      reset_dut(44);
      self_x = int'(straps.node_x);
      self_y = int'(straps.node_y);

      // Idle tile: the sent figure follows the reports exactly
      run(12);
      sideband_check = 1'b1;
      for (int index = 0; index < 60; index++) begin
        for (int ring_port = 0; ring_port < 4; ring_port++) begin
          if (random.percent(40)) begin
            cong_value[ring_port] = 8'(random.below(256));
          end
        end
        run(1 + random.below(6));
      end
      for (int ring_port = 0; ring_port < 4; ring_port++) begin
        cong_value[ring_port] = 8'hFF;
      end
      run(12);
      clear_cong();
      run(12);
      sideband_check = 1'b0;
      if (sideband_compares < 100) begin
        bench_error("sideband: too few figures compared");
      end

      occupancy_check();

      // Reaction in Y: Y- reports 4, Y+ steps from 0 to 15
      clear_cong();
      set_cong(port_for(DIR_YMINUS), 0, 4);
      react_measure(port_for(DIR_YPLUS), 0, 15, router_id(self_x, 1 - self_y), DIR_YPLUS,
                    DIR_YMINUS, "Y+ report", react_y);

      // Reaction in X at dx = 2: X- reports 5, X+ steps from 0 to 12
      clear_cong();
      set_cong(port_for(DIR_XMINUS), 5, 0);
      react_measure(port_for(DIR_XPLUS), 12, 0, router_id((self_x + 2) % 4, self_y), DIR_XPLUS,
                    DIR_XMINUS, "X+ report", react_x);

      worst = react_y > react_x ? react_y : react_x;
      note($sformatf("FIGURE congestion_react_cycles %0d", worst));
      if (worst > 3) begin
        bench_error($sformatf("sideband: reaction %0d cycles, the tile allows 3", worst));
      end
      scoreboard.check_done();
      finish_run();
    endtask

    // ========================================================================
    // Replay of one tile copy from the fabric virus run
    // ========================================================================

    // Field order of the fabric bench's tile probe. Packed arrays put port 0
    // at the top, as the probe writes them.
    typedef struct packed {
      logic            rst_n;
      straps_t         straps;
      flit_t [0:4]     flit;
      logic [0:3][7:0] cong;
      logic [0:4][2:0] credit;
    } replay_inputs_t;

    typedef struct packed {
      flit_t [0:4]     flit;
      logic [0:3][7:0] cong;
      logic [0:4][2:0] credit;
    } replay_outputs_t;

    int              replay_file;
    int              replay_copy;
    bit              replaying;
    bit              replay_done;
    bit              replay_window;
    bit              replay_comparing;
    bit              replay_have_expect;
    replay_outputs_t replay_expect;
    longint          replay_compared;
    longint          replay_stream_misses;
    longint          replay_idle_misses;
    longint          replay_window_cycles;
    longint          replay_window_flits [5];

    // Flits, credits and congestion figures must match in every cycle; the
    // other fields of an idle flit are counted apart, because data registers
    // without reset start from any value in a netlist.
    function void replay_compare(replay_outputs_t seen);
      replay_outputs_t seen_stream;
      replay_outputs_t expect_stream;
      seen_stream   = seen;
      expect_stream = replay_expect;
      for (int port = 0; port < 5; port++) begin
        if (replay_expect.flit[port].valid !== 1'b1) begin
          seen_stream.flit[port]         = '0;
          expect_stream.flit[port]       = '0;
          seen_stream.flit[port].valid   = seen.flit[port].valid;
          expect_stream.flit[port].valid = replay_expect.flit[port].valid;
        end
      end
      replay_compared++;
      if (seen_stream !== expect_stream) begin
        replay_stream_misses++;
        for (int port = 0; port < 5; port++) begin
          if (seen_stream.flit[port] !== expect_stream.flit[port]) begin
            bench_error($sformatf("replay: port %0d flit %h, the fabric's copy gave %h", port,
                                  seen.flit[port], replay_expect.flit[port]));
          end
          if (seen.credit[port] !== replay_expect.credit[port]) begin
            bench_error($sformatf("replay: port %0d credit %b, the fabric's copy gave %b", port,
                                  seen.credit[port], replay_expect.credit[port]));
          end
        end
        for (int port = 0; port < 4; port++) begin
          if (seen.cong[port] !== replay_expect.cong[port]) begin
            bench_error($sformatf("replay: ring port %0d congestion figure %h, the fabric's copy gave %h",
                                  port, seen.cong[port], replay_expect.cong[port]));
          end
        end
      end else if (seen !== replay_expect) begin
        replay_idle_misses++;
      end
    endfunction

    function void replay_edge();
      replay_outputs_t                     seen;
      replay_inputs_t                      pins;
      logic [$bits(replay_inputs_t)-1:0]   pins_word;
      logic [$bits(replay_outputs_t)-1:0]  expect_word;
      int                                  flag;
      int                                  count;

      if (replay_done) begin
        return;
      end
      for (int port = 0; port < 5; port++) begin
        seen.flit[port]   = pin_out_flit[port];
        seen.credit[port] = pin_in_credit[port];
      end
      for (int port = 0; port < 4; port++) begin
        seen.cong[port] = pin_out_cong[port];
      end
      if (replay_have_expect && replay_comparing) begin
        replay_compare(seen);
      end
      if (replay_window) begin
        replay_window_cycles++;
        for (int port = 0; port < 5; port++) begin
          replay_window_flits[port] += longint'(pin_out_flit[port].valid === 1'b1);
        end
      end

      count = $fscanf(replay_file, "%d %h %h\n", flag, pins_word, expect_word);
      if (count != 3) begin
        replay_done = 1'b1;
        for (int port = 0; port < 5; port++) begin
          next_in_flit[port].valid = 1'b0;
          next_out_credit[port]    = 3'b000;
        end
        return;
      end
      pins = replay_inputs_t'(pins_word);
      for (int port = 0; port < 5; port++) begin
        next_in_flit[port]    = pins.flit[port];
        next_out_credit[port] = pins.credit[port];
      end
      for (int port = 0; port < 4; port++) begin
        next_in_cong[port] = pins.cong[port];
      end
      next_rst_n         = pins.rst_n;
      straps             = pins.straps;
      pin_straps         = pins.straps;
      replay_expect      = replay_outputs_t'(expect_word);
      replay_have_expect = 1'b1;

      // Outputs are compared from the first edge after the fabric releases
      // the copy's reset
      if (pin_rst_n === 1'b1) begin
        replay_comparing = 1'b1;
      end
      if (flag != 0 && !replay_window) begin
        replay_window = 1'b1;
        note($sformatf("FIGURE workload_start_ns %0.1f", real'(cycle) * period_ns));
      end
    endfunction

    task test_replay();
      string path;
      watchdog_cycles = 20000;
      replay_copy     = -1;
      void'($value$plusargs("copy=%d", replay_copy));
      if (!$value$plusargs("stimulus=%s", path)) begin
        bench_error("replay: no +stimulus file given");
        finish_run();
        return;
      end
      replay_file = $fopen(path, "r");
      if (replay_file == 0) begin
        bench_error($sformatf("replay: cannot read %s", path));
        finish_run();
        return;
      end
      for (int port = 0; port < 5; port++) begin
        replay_window_flits[port] = 0;
      end
      replay_compared      = 0;
      replay_stream_misses = 0;
      replay_idle_misses   = 0;
      replay_window_cycles = 0;
      replaying            = 1'b1;

      while (!replay_done) begin
        tick();
      end
      $fclose(replay_file);
      note($sformatf("FIGURE workload_end_ns %0.1f", real'(cycle) * period_ns));

      // The ports stay idle for a few cycles, so that the window ends inside
      // the run
      run(20);

      // The straps of the file must name the copy asked for
      if (node_of(straps) != replay_copy) begin
        bench_error($sformatf("replay: %s holds router %0d, not copy %0d", path, node_of(straps),
                              replay_copy));
      end
      if (replay_window_cycles == 0) begin
        bench_error($sformatf("replay: %s has no virus window", path));
      end
      for (int port = 0; port < 5; port++) begin
        note($sformatf("replay: port %0d (direction %0d) out %0.3f flits per cycle", port,
                       dir_of_port(straps, port),
                       real'(replay_window_flits[port]) / real'(replay_window_cycles > 0 ? replay_window_cycles : 1)));
      end
      note($sformatf("replay: copy %0d, %0d window cycles, %0d cycles compared, %0d with a stream mismatch, %0d with idle fields apart",
                     replay_copy, replay_window_cycles, replay_compared, replay_stream_misses,
                     replay_idle_misses));
      note($sformatf("FIGURE replay_mismatch_cycles %0d", replay_stream_misses));
      note($sformatf("FIGURE cycles %0d", cycle));
      finish_run();
    endtask

    // ========================================================================
    // Construction and run selection
    // ========================================================================

    function new(real clock_period_ns);
      period_ns = clock_period_ns;
      test_name = "directed";
      seed      = 1;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      random            = new(word_t'(seed));
      scoreboard        = new();
      straps            = '0;
      pin_straps        = '0;
      cycle             = 0;
      watchdog_cycles   = 20000;
      bench_errors      = 0;
      running           = 1'b0;
      finished          = 1'b0;
      rst_value         = 1'b0;
      reset_acted       = 1'b0;
      last_rst_n        = 1'b1;
      release_cycle     = -1;
      in_reset_last     = 1'b0;
      mirror_cong       = 1'b0;
      sideband_check    = 1'b0;
      sideband_compares = 0;
      packet_count      = 0;
      y_last_tie        = -1;
      model_q[0]        = '0;
      model_q[1]        = '0;
      next_rst_n        = 1'b0;
      sideband_model_reset();
      for (int index = 0; index < 4; index++) begin
        cong_value[index]   = '0;
        next_in_cong[index] = '0;
        source[index]       = new(index, 6, random, scoreboard);
        sink[index]         = new(index, 6, FIFO_DEPTH, 1'b0, random);
      end
      source[PORT_LOCAL] = new(PORT_LOCAL, 8, random, scoreboard);
      sink[PORT_LOCAL]   = new(PORT_LOCAL, 8, 12, 1'b1, random);
      for (int index = 0; index < 5; index++) begin
        output_flits[index]    = 0;
        input_flits[index]     = 0;
        next_in_flit[index]    = '0;
        next_out_credit[index] = '0;
      end
      flows_clear();
    endfunction

    task run_test();
      running = 1'b1;
      note($sformatf("%s: seed %0d, period %0.4f ns, FIFO_DEPTH %0d", test_name, seed, period_ns,
                     FIFO_DEPTH));
      case (test_name)
        "directed": test_directed();
        "race":     test_race();
        "random":   test_random();
        "reset":    test_reset();
        "peak":     test_peak();
        "workload": test_workload();
        "sideband": test_sideband();
        "stream":   test_stream();
        "replay":   test_replay();
        default: begin
          bench_error($sformatf("unknown run %s", test_name));
          finish_run();
        end
      endcase
    endtask

  endclass

endpackage
