// ============================================================================
// cnoc_fabric_tb.sv : self-checking testbench of the fabric top
// ============================================================================

`define CNOC_TB_LOCAL_PORT(r) \
  .loc``r``_in_valid   (in_valid[r]),   \
  .loc``r``_in_vc      (in_vc[r]),      \
  .loc``r``_in_head    (in_head[r]),    \
  .loc``r``_in_tail    (in_tail[r]),    \
  .loc``r``_in_error   (in_error[r]),   \
  .loc``r``_in_dest    (in_dest[r]),    \
  .loc``r``_in_data    (in_data[r]),    \
  .loc``r``_in_ready   (in_ready[r]),   \
  .loc``r``_in_credit  (in_credit[r]),  \
  .loc``r``_out_valid  (out_valid[r]),  \
  .loc``r``_out_vc     (out_vc[r]),     \
  .loc``r``_out_head   (out_head[r]),   \
  .loc``r``_out_tail   (out_tail[r]),   \
  .loc``r``_out_error  (out_error[r]),  \
  .loc``r``_out_dest   (out_dest[r]),   \
  .loc``r``_out_data   (out_data[r]),   \
  .loc``r``_out_ready  (out_ready[r]),  \
  .loc``r``_out_credit (out_credit[r]),

module cnoc_fabric_tb;

  import cnoc_pkg::*;
  import cnoc_site_pkg::*;
  import cnoc_ref_pkg::*;
  import cnoc_fabric_tb_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_STATUS  = 12'h004;
  localparam logic [11:0] ADDR_COMMAND = 12'h008;
  localparam logic [11:0] ADDR_SNAP_LO = 12'h00C;
  localparam logic [11:0] ADDR_SNAP_HI = 12'h010;
  localparam logic [31:0] ID_VALUE     = 32'h434E_4F43;
  localparam logic [11:0] UNMAPPED [6] = '{12'h014, 12'h018, 12'h020, 12'h100, 12'h800, 12'hFFC};

  localparam int OP_SNAPSHOT = 0;
  localparam int OP_CLEAR    = 1;
  localparam int OP_SNAP_CLR = 2;
  localparam int OP_MODE     = 3;

  // Minimum reset lengths in ns
  localparam real RST_N_MIN_NS   = 32.0;
  localparam real PRESETN_MIN_NS = 30.0;

  // The APB clock runs at 100 MHz from an odd phase, so its edges drift
  // against clk instead of lining up with it.
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_PHASE_NS  = 3.37;

  // The longest run, resets, ends at 35,362 cycles, so the watchdog leaves it
  // 70% more. A longer random run sets its own limit with +watchdog.
  localparam longint WATCHDOG_CYCLES = 60_000;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  real    period_ns;
  string  test_name;
  logic   clk;
  logic   pclk;
  logic   rst_n;
  logic   presetn;
  logic   scan_en;
  logic   test_mode;
  logic [36:0] scan_in;
  wire  [36:0] scan_out;
  logic   cluster_rst_n [8];

  logic         in_valid   [8];
  logic [1:0]   in_vc      [8];
  logic         in_head    [8];
  logic         in_tail    [8];
  logic         in_error   [8];
  logic [2:0]   in_dest    [8];
  logic [127:0] in_data    [8];
  logic         in_ready   [8];
  wire  [2:0]   in_credit  [8];
  wire          out_valid  [8];
  wire  [1:0]   out_vc     [8];
  wire          out_head   [8];
  wire          out_tail   [8];
  wire          out_error  [8];
  wire  [2:0]   out_dest   [8];
  wire  [127:0] out_data   [8];
  wire          out_ready  [8];
  logic [2:0]   out_credit [8];

  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  initial begin
    period_ns = 0.7407;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk       = 0;
    pclk      = 0;
    scan_en   = 0;
    test_mode = 0;
    scan_in   = '0;
    #(period_ns / 2.0);
    forever begin
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
      #(period_ns / 2.0);
    end
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever begin
      pclk = 1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Design and models
  // ==========================================================================

  cnoc_fabric dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    `CNOC_TB_LOCAL_PORT(0)
    `CNOC_TB_LOCAL_PORT(1)
    `CNOC_TB_LOCAL_PORT(2)
    `CNOC_TB_LOCAL_PORT(3)
    `CNOC_TB_LOCAL_PORT(4)
    `CNOC_TB_LOCAL_PORT(5)
    `CNOC_TB_LOCAL_PORT(6)
    `CNOC_TB_LOCAL_PORT(7)
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  for (genvar r = 0; r < 8; r++) begin : g_cluster
    cnoc_cluster_model #(.ROUTER(r)) u_cluster (
      .clk            (clk),
      .cluster_rst_n  (cluster_rst_n[r]),
      .loc_in_valid   (in_valid[r]),
      .loc_in_vc      (in_vc[r]),
      .loc_in_head    (in_head[r]),
      .loc_in_tail    (in_tail[r]),
      .loc_in_error   (in_error[r]),
      .loc_in_dest    (in_dest[r]),
      .loc_in_data    (in_data[r]),
      .loc_in_ready   (in_ready[r]),
      .loc_in_credit  (in_credit[r]),
      .loc_out_valid  (out_valid[r]),
      .loc_out_vc     (out_vc[r]),
      .loc_out_head   (out_head[r]),
      .loc_out_tail   (out_tail[r]),
      .loc_out_error  (out_error[r]),
      .loc_out_dest   (out_dest[r]),
      .loc_out_data   (out_data[r]),
      .loc_out_ready  (out_ready[r]),
      .loc_out_credit (out_credit[r])
    );
  end

  cnoc_apb_driver u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit all_ready_high();
    for (int r = 0; r < 8; r++) begin
      if (out_ready[r] !== 1'b1) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit all_ready_low();
    for (int r = 0; r < 8; r++) begin
      if (out_ready[r] !== 1'b0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void clear_hop_counts();
    board.hop_flits   = 0;
    board.x_hop_flits = 0;
    board.y_hop_flits = 0;
    board.hop_heads   = 0;
    board.x_hop_heads = 0;
    board.y_hop_heads = 0;
  endfunction

  task automatic wait_fabric_up(int limit);
    int waited;
    waited = 0;
    while (!all_ready_high()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("fabric ready did not rise after reset");
        return;
      end
    end
    wait_cycles(2);
  endtask

  // Assert rst_n for a length in ns, marking everything in flight as lost
  task automatic pulse_rst_n(real length_ns);
    for (int r = 0; r < 8; r++) begin
      resync_pending[r] = 1;
    end
    board.fabric_reset();
    rst_n = 0;
    #(length_ns);
    rst_n = 1;
  endtask

  // First reset of a run; clusters leave reset with the fabric
  task automatic startup();
    rst_n   = 0;
    presetn = 0;
    for (int r = 0; r < 8; r++) begin
      cluster_rst_n[r] = 0;
    end
    wait_cycles(12);
    judging = 1;
    #(60.0);
    presetn = 1;
    rst_n   = 1;
    @(posedge clk);
    for (int r = 0; r < 8; r++) begin
      cluster_rst_n[r] <= 1;
    end
    wait_fabric_up(200);
    last_progress_cycle = cycle;
  endtask

  // Traffic phase with a progress watchdog
  task automatic run_traffic(int count, int stall_limit);
    last_progress_cycle = cycle;
    repeat (count) begin
      @(posedge clk);
      if (board.undelivered() == 0) begin
        last_progress_cycle = cycle;
      end
      if (cycle - last_progress_cycle > stall_limit) begin
        fail($sformatf("no flit delivered for %0d cycles under load: deadlock", stall_limit));
        return;
      end
    end
  endtask

  function automatic bit senders_busy();
    for (int r = 0; r < 8; r++) begin
      if (sender_busy[r] || requests[r].size() != 0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit receivers_busy();
    for (int r = 0; r < 8; r++) begin
      if (receiver_occupancy[r] != 0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Stop traffic and wait until every expected packet has arrived
  task automatic drain(int limit);
    longint start;
    set_idle();
    wait_cycles(2);
    start = cycle;
    while (senders_busy() || board.undelivered() != 0 || receivers_busy()
           || cycle - last_progress_cycle < 64) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("network did not drain within %0d cycles (%0d packets outstanding)",
                       limit, board.undelivered()));
        return;
      end
    end
    wait_cycles(16);
  endtask

  // Every credit is home once the network is empty
  task automatic check_credits_home(string label);
    for (int r = 0; r < 8; r++) begin
      if (cluster_rst_n[r] !== 1'b1 || out_ready[r] !== 1'b1) begin
        continue;
      end
      for (int v = 0; v < 3; v++) begin
        if (sender_credits[r][v] != FIFO_DEPTH) begin
          fail($sformatf("%s: router %0d vc %0d holds %0d credits at rest, not %0d", label, r,
                         v, sender_credits[r][v], FIFO_DEPTH));
        end
      end
    end
  endtask

  task automatic wait_delivered(int limit, string label);
    int waited;
    waited = 0;
    while (senders_busy() || board.undelivered() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: packets not delivered within %0d cycles", label, limit));
        return;
      end
    end
  endtask

  // Every VC 2 is free at rest, so a packet that each cluster sends to itself
  // ejects on VC 2. A local VC 2 left held, or short of credits, shows here.
  task automatic check_rest_ejection(string label);
    int keys [8];
    for (int r = 0; r < 8; r++) begin
      traffic_mode[r] = TRAFFIC_QUEUE;
      vc_mask[r]      = 3'b111;
      keys[r]         = board.make_key(r, board.next_seq[r]);
      requests[r].push_back('{dest: r, vc: r % 3, length: 1});
    end
    wait_delivered(200, label);
    for (int r = 0; r < 8; r++) begin
      if (board.packets.exists(keys[r]) && board.packets[keys[r]].head_vc != 2) begin
        fail($sformatf("%s: loop-back at router %0d at rest ejected on VC %0d, not 2", label, r,
                       board.packets[keys[r]].head_vc));
      end
    end
  endtask

  task automatic finish_run();
    board.final_check();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output bit slverr);
    u_apb.read(address, data, slverr);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, output bit slverr);
    u_apb.write(address, data, slverr);
  endtask

  function automatic logic [31:0] command_word(int op, int index, bit mode);
    return {15'd0, mode, 2'd0, 6'(index), 6'd0, 2'(op)};
  endfunction

  // An accepted command outside a reset takes 4 to 6 wait states
  bit timed_commands = 1;

  task automatic command(int op, int index, bit mode, output bit slverr);
    logic [31:0] unused;
    int          waits;
    bit          aborted;
    u_apb.access(1, ADDR_COMMAND, command_word(op, index, mode), unused, slverr, waits,
                 aborted);
    if (aborted) begin
      fail($sformatf("COMMAND op %0d index %0d aborted", op, index));
    end else if (timed_commands && !slverr && (waits < 4 || waits > 6)) begin
      fail($sformatf("COMMAND op %0d index %0d took %0d wait states", op, index, waits));
    end else if (timed_commands && slverr && waits != 0) begin
      fail($sformatf("refused COMMAND op %0d index %0d took %0d wait states", op, index,
                     waits));
    end
  endtask

  task automatic read_snapshot(output longint value);
    logic [31:0] low;
    logic [31:0] high;
    bit          slverr;
    apb_read(ADDR_SNAP_LO, low, slverr);
    if (slverr) begin
      fail("SNAP_LO read gave an error");
    end
    apb_read(ADDR_SNAP_HI, high, slverr);
    if (slverr) begin
      fail("SNAP_HI read gave an error");
    end
    if (high[31:16] != 0) begin
      fail($sformatf("SNAP_HI bits 31:16 read 0x%04h", high[31:16]));
    end
    value = longint'({high[15:0], low});
  endtask

  task automatic counter_op(int op, int index, output longint value);
    bit slverr;
    command(op, index, 0, slverr);
    if (slverr) begin
      fail($sformatf("counter command %0d on index %0d gave an error", op, index));
    end
    read_snapshot(value);
  endtask

  task automatic expect_counter(int index, longint expected, string label);
    longint value;
    counter_op(OP_SNAPSHOT, index, value);
    if (value != expected) begin
      fail($sformatf("%s: counter %0d reads %0d, bench counted %0d", label, index, value,
                     expected));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    bit slverr;
    apb_read(ADDR_STATUS, status, slverr);
    if (slverr) begin
      fail("STATUS read gave an error");
    end
  endtask

  // ==========================================================================
  // Counter checks against the bench's own counts
  // ==========================================================================

  // All 48 counters after a drain: injection and ejection exactly, ring
  // ports by hop totals and by flow conservation at every router
  task automatic check_all_counters(bit heads, string label);
    longint value [48];
    longint ring_total;
    longint x_total;
    longint y_total;
    longint inflow;
    longint outflow;
    for (int i = 0; i < 48; i++) begin
      counter_op(OP_SNAPSHOT, i, value[i]);
    end
    ring_total = 0;
    x_total    = 0;
    y_total    = 0;
    for (int r = 0; r < 8; r++) begin
      if (value[40 + r] != (heads ? heads_sent[r] : flits_sent[r])) begin
        fail($sformatf("%s: injection counter of router %0d reads %0d, bench sent %0d", label,
                       r, value[40 + r], heads ? heads_sent[r] : flits_sent[r]));
      end
      if (value[5 * r + 4] != (heads ? heads_received[r] : flits_received[r])) begin
        fail($sformatf("%s: ejection counter of router %0d reads %0d, bench received %0d",
                       label, r, value[5 * r + 4],
                       heads ? heads_received[r] : flits_received[r]));
      end
      for (int k = 0; k < 4; k++) begin
        ring_total += value[5 * r + k];
        if (RING_DIR[r][k] < 2) begin
          x_total += value[5 * r + k];
        end else begin
          y_total += value[5 * r + k];
        end
      end
    end
    if (ring_total != (heads ? board.hop_heads : board.hop_flits)) begin
      fail($sformatf("%s: ring counters total %0d, delivered traffic made %0d hops", label,
                     ring_total, heads ? board.hop_heads : board.hop_flits));
    end
    if (x_total != (heads ? board.x_hop_heads : board.x_hop_flits)) begin
      fail($sformatf("%s: X ring counters total %0d, expected %0d", label, x_total,
                     heads ? board.x_hop_heads : board.x_hop_flits));
    end
    if (y_total != (heads ? board.y_hop_heads : board.y_hop_flits)) begin
      fail($sformatf("%s: Y ring counters total %0d, expected %0d", label, y_total,
                     heads ? board.y_hop_heads : board.y_hop_flits));
    end
    for (int r = 0; r < 8; r++) begin
      inflow  = value[40 + r];
      outflow = value[5 * r + 4];
      for (int k = 0; k < 4; k++) begin
        outflow += value[5 * r + k];
      end
      for (int q = 0; q < 8; q++) begin
        for (int k = 0; k < 4; k++) begin
          if (neighbour(q, int'(RING_DIR[q][k])) == r) begin
            inflow += value[5 * q + k];
          end
        end
      end
      if (inflow != outflow) begin
        fail($sformatf("%s: router %0d took in %0d and sent out %0d", label, r, inflow,
                       outflow));
      end
    end
  endtask

  // Clear every counter and the bench's counts with it, on an idle network
  task automatic clear_all_counters();
    bit slverr;
    for (int i = 0; i < 48; i++) begin
      command(OP_CLEAR, i, 0, slverr);
      if (slverr) begin
        fail($sformatf("clear of counter %0d gave an error", i));
      end
    end
    clear_statistics();
    clear_hop_counts();
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  // Power virus: every cluster streams 4-flit packets of complement-alternating
  // data to its farthest router on all three VCs at full rate.

  task automatic run_workload();
    int     window;
    real    rate;
    real    rate_min;
    window = 12_000;
    void'($value$plusargs("cycles=%d", window));
    startup();
    for (int r = 0; r < 8; r++) begin
      traffic_mode[r] = TRAFFIC_VIRUS;
    end
    run_traffic(600, 300);
    for (int r = 0; r < 8; r++) begin
      window_flits[r] = 0;
    end
    measuring = 1;
    $display("FIGURE virus_from_ns %0d", longint'($realtime));
    run_traffic(window, 300);
    measuring = 0;
    $display("FIGURE virus_to_ns %0d", longint'($realtime));
    drain(3000);
    check_credits_home("workload");
    check_rest_ejection("workload");
    rate_min = 1.0;
    for (int r = 0; r < 8; r++) begin
      rate = real'(window_flits[r]) / real'(window);
      if (rate < rate_min) begin
        rate_min = rate;
      end
      $display("FIGURE inject_rate_r%0d %0.4f", r, rate);
    end
    $display("FIGURE inject_rate_min %0.4f", rate_min);
  endtask

  // ==========================================================================
  // Run: zero_load
  // ==========================================================================

  function automatic int port_with_role(int r, int role);
    for (int k = 0; k < 4; k++) begin
      if (int'(RING_DIR[r][k]) == role) begin
        return k;
      end
    end
    return -1;
  endfunction

  // Stations on the route that the specification prescribes at rest: X hops
  // first, the X tie to X+ on an even node and to X- on an odd one, then the Y
  // hop on whichever port the toggle picks. Bit n of the result is set when
  // such a route crosses n stations.
  function automatic int rest_station_options(int src, int dest);
    int direction;
    int at;
    int stations;
    int options;
    case (x_distance(router_x(src), dest))
      1:       direction = DIR_XPLUS;
      2:       direction = x_tie_dir(router_x(src));
      default: direction = DIR_XMINUS;
    endcase
    at       = src;
    stations = 0;
    while (router_x(at) != router_x(dest)) begin
      stations += STRETCHED[at][port_with_role(at, direction)];
      at = neighbour(at, direction);
    end
    if (router_y(at) == router_y(dest)) begin
      return 1 << stations;
    end
    options = 0;
    for (int role = DIR_YPLUS; role <= DIR_YMINUS; role++) begin
      options |= 1 << (stations + STRETCHED[at][port_with_role(at, role)]);
    end
    return options;
  endfunction

  // VC on which the head of the last lone packet left the fabric
  int last_ejected_vc;

  task automatic send_alone(int src, int dest, int vc, int length, output longint head_latency,
                            output longint tail_gap);
    int key;
    int waited;
    key = board.make_key(src, board.next_seq[src]);
    requests[src].push_back('{dest: dest, vc: vc, length: length});
    waited = 0;
    while (!(board.packets.exists(key) && board.packets[key].done)) begin
      @(posedge clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("zero-load packet %0d to %0d not delivered", src, dest));
        head_latency = -1;
        tail_gap     = -1;
        return;
      end
    end
    last_ejected_vc = board.packets[key].head_vc;
    head_latency    = board.packets[key].head_received_cycle - board.packets[key].head_sent_cycle;
    tail_gap        = board.packets[key].tail_received_cycle
                      - board.packets[key].head_received_cycle;
    wait_cycles(24);
  endtask

  task automatic run_zero_load();
    longint loop_latency [8];
    longint latency;
    longint gap;
    real    per_hop;
    real    worst;
    int     worst_src;
    int     worst_dest;
    int     options;
    startup();
    for (int r = 0; r < 8; r++) begin
      traffic_mode[r] = TRAFFIC_QUEUE;
    end

    // Loop-back on every VC
    for (int s = 0; s < 8; s++) begin
      for (int v = 0; v < 3; v++) begin
        send_alone(s, s, v, 4, latency, gap);
        if (v == 0) begin
          loop_latency[s] = latency;
        end else if (latency != loop_latency[s]) begin
          fail($sformatf("loop-back at router %0d takes %0d cycles on vc %0d, %0d on vc 0", s,
                         latency, v, loop_latency[s]));
        end
        if (gap != 3) begin
          fail($sformatf("loop-back at router %0d: 4-flit packet spread over %0d cycles", s,
                         gap + 1));
        end
        if (last_ejected_vc != 2) begin
          fail($sformatf("loop-back at router %0d from local VC %0d ejected on VC %0d, not 2", s,
                         v, last_ejected_vc));
        end
      end
      if (loop_latency[s] != 7 + 2 * LOCAL_CHANNEL[s]) begin
        fail($sformatf("loop-back at router %0d takes %0d cycles, expected %0d", s,
                       loop_latency[s], 7 + 2 * LOCAL_CHANNEL[s]));
      end
    end

    // Every pair, one flit then four
    worst      = 0.0;
    worst_src  = 0;
    worst_dest = 0;
    for (int s = 0; s < 8; s++) begin
      for (int d = 0; d < 8; d++) begin
        if (d == s) begin
          continue;
        end
        for (int length = 1; length <= 4; length += 3) begin
          send_alone(s, d, (s + d + length) % 3, length, latency, gap);
          if (latency < 0) begin
            continue;
          end
          options = rest_station_options(s, d);
          latency = latency - loop_latency[s];
          if (latency < 4 * min_hops(s, d) + LOCAL_CHANNEL[d] - LOCAL_CHANNEL[s]
              || latency > 4 * min_hops(s, d) + LOCAL_CHANNEL[d] - LOCAL_CHANNEL[s] + 3
              || !options[latency - 4 * min_hops(s, d) - LOCAL_CHANNEL[d] + LOCAL_CHANNEL[s]]) begin
            fail($sformatf("zero-load %0d to %0d: %0d cycles beyond loop-back, not the route prescribed at rest",
                           s, d, latency));
          end

          // Every VC 2 is free at rest, so the packet travels and ejects on VC 2
          if (last_ejected_vc != 2) begin
            fail($sformatf("zero-load %0d to %0d from local VC %0d ejected on VC %0d, not 2", s,
                           d, (s + d + length) % 3, last_ejected_vc));
          end
          if (gap != length - 1) begin
            fail($sformatf("zero-load %0d to %0d: %0d-flit packet spread over %0d cycles", s,
                           d, length, gap + 1));
          end
          per_hop = real'(latency) / real'(min_hops(s, d));
          if (per_hop > worst) begin
            worst      = per_hop;
            worst_src  = s;
            worst_dest = d;
          end
        end
      end
    end
    note($sformatf("worst hop latency from router %0d to %0d", worst_src, worst_dest));
    $display("FIGURE hop_latency_cycles %0.2f", worst);
    drain(500);
    check_credits_home("zero_load");
  endtask

  // ==========================================================================
  // Run: r2
  // ==========================================================================
  // Row 0 clusters inject 4-flit packets on local VC 1 to x + 2: without the
  // escape class set at injection this pattern closes a cycle of four. The
  // link monitor, where the build has it, checks the VC of every hop, and
  // the run then requires escape traffic on both dateline links of row 0
  // (router 3 on X+ and router 0 on X-).

  task automatic run_r2();
    longint sent_before [4];
    longint crossing [2];
    startup();
    for (int x = 0; x < 4; x++) begin
      traffic_mode[x] = TRAFFIC_FIXED;
      fixed_dest[x]   = (x + 2) % 4;
      vc_mask[x]      = 3'b010;
      length_min[x]   = 4;
      length_max[x]   = 4;
    end
    for (int phase = 0; phase < 8; phase++) begin
      for (int x = 0; x < 4; x++) begin
        sent_before[x] = flits_sent[x];
      end
      run_traffic(400, 200);
      for (int x = 0; x < 4; x++) begin
        if (flits_sent[x] - sent_before[x] < 40) begin
          fail($sformatf("r2: router %0d injected only %0d flits in 400 cycles", x,
                         flits_sent[x] - sent_before[x]));
        end
      end
    end
    drain(2000);
    check_credits_home("r2");
    for (int x = 0; x < 4; x++) begin
      $display("FIGURE r2_flits_r%0d %0d", x, flits_sent[x]);
    end
    check_rest_ejection("r2");

    if (!link_monitor_on) begin
      note("r2: this build has no link monitor, so the VC of each hop was not checked");
    end else begin
      crossing[0] = dateline_escape_flits[3][port_with_role(3, DIR_XPLUS)];
      crossing[1] = dateline_escape_flits[0][port_with_role(0, DIR_XMINUS)];
      note($sformatf("r2: %0d escape flits checked on ring links, %0d and %0d across the dateline",
                     escape_link_flits, crossing[0], crossing[1]));
      if (crossing[0] == 0 || crossing[1] == 0) begin
        fail("r2: no escape flit crossed a dateline link of row 0, so the VC change went unchecked");
      end
      $display("FIGURE r2_dateline_escape_flits %0d", crossing[0] + crossing[1]);
    end
  endtask

  // ==========================================================================
  // Run: apb
  // ==========================================================================

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, bit error,
                             string label);
    logic [31:0] data;
    bit          slverr;
    int          waits;
    bit          aborted;
    u_apb.access(0, address, '0, data, slverr, waits, aborted);
    if (aborted || slverr != error || (!error && data != expected)) begin
      fail($sformatf("%s: read 0x%03h gave 0x%08h error %0b, expected 0x%08h error %0b", label,
                     address, data, slverr, expected, error));
    end
    if (waits != 0) begin
      fail($sformatf("%s: read 0x%03h took %0d wait states", label, address, waits));
    end
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] data, bit error,
                              string label);
    logic [31:0] unused;
    bit          slverr;
    int          waits;
    bit          aborted;
    u_apb.access(1, address, data, unused, slverr, waits, aborted);
    if (aborted || slverr != error) begin
      fail($sformatf("%s: write 0x%03h gave error %0b, expected %0b", label, address, slverr,
                     error));
    end
    if (address != ADDR_COMMAND && waits != 0) begin
      fail($sformatf("%s: write 0x%03h took %0d wait states", label, address, waits));
    end
  endtask

  task automatic queue_known_traffic(int packets, int length);
    for (int r = 0; r < 8; r++) begin
      traffic_mode[r] = TRAFFIC_QUEUE;
      for (int p = 0; p < packets + r; p++) begin
        requests[r].push_back('{dest: (r + 3 + p) % 8, vc: p % 3, length: 1 + (p + r) % length});
      end
    end
  endtask

  task automatic run_apb();
    logic [31:0] status;
    longint      value;
    longint      first;
    longint      second;
    longint      low_bound;
    longint      high_bound;
    logic [31:0] low;
    logic [31:0] high;
    bit          slverr;
    startup();

    // Identification, status and decode
    expect_read(ADDR_ID, ID_VALUE, 0, "ID");
    expect_read(ADDR_ID | 12'h003, ID_VALUE, 0, "ID with paddr[1:0] set");
    expect_read(ADDR_STATUS, 32'h0000_0001, 0, "STATUS after reset");
    expect_read(ADDR_COMMAND, 32'h0, 0, "COMMAND read");
    foreach (UNMAPPED[i]) begin
      expect_read(UNMAPPED[i], 32'h0, 1, "unmapped read");
      expect_write(UNMAPPED[i], 32'hFFFF_FFFF, 1, "unmapped write");
    end
    expect_write(ADDR_ID, 32'h0, 1, "write to ID");
    expect_write(ADDR_STATUS, 32'hFFFF_FFFF, 1, "write to STATUS");
    expect_write(ADDR_SNAP_LO, 32'hFFFF_FFFF, 1, "write to SNAP_LO");
    expect_write(ADDR_SNAP_HI, 32'hFFFF_FFFF, 1, "write to SNAP_HI");
    expect_read(ADDR_ID, ID_VALUE, 0, "ID after writes");
    expect_read(ADDR_STATUS, 32'h0000_0001, 0, "STATUS after writes");

    // Known traffic, then every counter
    queue_known_traffic(6, 4);
    run_traffic(300, 200);
    drain(2000);
    check_all_counters(0, "after reset");
    check_credits_home("apb");

    // Unchanged snapshot after a bad index
    counter_op(OP_SNAPSHOT, 42, first);
    for (int index = 48; index < 64; index += 5) begin
      for (int op = 0; op < 3; op++) begin
        command(op, index, 0, slverr);
        if (!slverr) begin
          fail($sformatf("command %0d on counter %0d accepted", op, index));
        end
      end
    end
    read_snapshot(value);
    if (value != first) begin
      fail($sformatf("snapshot changed from %0d to %0d by rejected commands", first, value));
    end
    expect_counter(42, flits_sent[2], "counter 42 after rejected clears");

    // Snapshot under traffic is one coherent sample
    traffic_mode[2] = TRAFFIC_FIXED;
    fixed_dest[2]   = 6;
    wait_cycles(50);
    low_bound = flits_sent[2];
    command(OP_SNAPSHOT, 42, 0, slverr);
    high_bound = flits_sent[2];
    apb_read(ADDR_SNAP_LO, low, slverr);
    wait_cycles(120);
    apb_read(ADDR_SNAP_HI, high, slverr);
    value = longint'({high[15:0], low});
    if (value < low_bound || value > high_bound) begin
      fail($sformatf("snapshot under traffic %0d outside [%0d, %0d]", value, low_bound,
                     high_bound));
    end
    apb_read(ADDR_SNAP_LO, low, slverr);
    if (longint'(low) != value) begin
      fail("SNAP_LO changed between reads with no command");
    end

    // Snapshot and clear loses nothing
    wait_cycles(40);
    counter_op(OP_SNAP_CLR, 42, first);
    wait_cycles(60);
    drain(2000);
    counter_op(OP_SNAPSHOT, 42, second);
    if (first + second != flits_sent[2]) begin
      fail($sformatf("snapshot and clear under traffic: %0d + %0d, bench sent %0d", first,
                     second, flits_sent[2]));
    end

    // Two commands back to back, the second setup phase right after the
    // first transfer, each within 4 to 6 wait states
    begin
      bit slverr_second;
      int waits_first;
      int waits_second;
      bit aborted;
      u_apb.write_pair(ADDR_COMMAND, command_word(OP_SNAPSHOT, 42, 0), ADDR_COMMAND,
                       command_word(OP_SNAPSHOT, 19, 0), slverr, waits_first, slverr_second,
                       waits_second, aborted);
      if (aborted || slverr || slverr_second) begin
        fail("back-to-back commands ended with an error");
      end else if (waits_first < 4 || waits_first > 6
                   || waits_second < 4 || waits_second > 6) begin
        fail($sformatf("back-to-back commands took %0d and %0d wait states", waits_first,
                       waits_second));
      end
      note($sformatf("back-to-back commands took %0d and %0d wait states", waits_first,
                     waits_second));
      read_snapshot(value);
      if (value != flits_received[3]) begin
        fail($sformatf("counter 19 after back-to-back commands reads %0d, bench counted %0d",
                       value, flits_received[3]));
      end
    end

    // Clear at rest
    counter_op(OP_CLEAR, 47, value);
    expect_counter(47, 0, "counter 47 after clear");
    expect_counter(19, flits_received[3], "counter 19 beside a clear");

    // Head counting on every counter
    command(OP_MODE, 63, 1, slverr);
    if (slverr) begin
      fail("set mode with index 63 gave an error");
    end
    read_status(status);
    if (status != 32'h0000_0003) begin
      fail($sformatf("STATUS reads 0x%08h in head mode", status));
    end
    clear_all_counters();
    queue_known_traffic(5, 4);
    run_traffic(300, 200);
    drain(2000);
    check_all_counters(1, "head mode");
    command(OP_MODE, 0, 0, slverr);
    read_status(status);
    if (status != 32'h0000_0001) begin
      fail($sformatf("STATUS reads 0x%08h after flit mode", status));
    end
    expect_counter(44, heads_sent[4], "counter 44 after a mode change");
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  // Both resets released, then an APB access in the first pclk cycle after
  // presetn rises and a flit in the first cycle that a credit allows
  task automatic first_accesses(string label);
    logic [31:0] data;
    bit          slverr;
    int          waits;
    bit          aborted;
    @(posedge presetn);
    u_apb.access(0, ADDR_ID, '0, data, slverr, waits, aborted);
    if (aborted || slverr || data != ID_VALUE) begin
      fail($sformatf("%s: first ID read after presetn gave 0x%08h error %0b", label, data,
                     slverr));
    end
    note($sformatf("%s: first APB access after presetn took %0d wait states", label, waits));
  endtask

  task automatic check_first_flits(string label);
    for (int r = 0; r < 8; r++) begin
      if (first_credit_cycle[r] < 0 || first_flit_cycle[r] < 0) begin
        fail($sformatf("%s: router %0d sent no flit after the fabric's ready rose", label, r));
      end else if (first_flit_cycle[r] != first_credit_cycle[r]
                   || first_credit_cycle[r] - fabric_ready_rise_cycle[r] > 4) begin
        fail($sformatf("%s: router %0d ready rose at %0d, first credit %0d, first flit %0d",
                       label, r, fabric_ready_rise_cycle[r], first_credit_cycle[r],
                       first_flit_cycle[r]));
      end
    end
  endtask

  task automatic queue_first_packets();
    for (int r = 0; r < 8; r++) begin
      traffic_mode[r] = TRAFFIC_QUEUE;
      for (int p = 0; p < 3; p++) begin
        requests[r].push_back('{dest: (r + 1 + 2 * p) % 8, vc: p, length: 4 - p});
      end
    end
  endtask

  // Counts restart when every local port shows the fabric in reset
  task automatic restart_counts_in_reset();
    int waited;
    waited = 0;
    while (!all_ready_low()) begin
      @(posedge clk);
      waited++;
      if (waited > 100) begin
        fail("fabric ready did not fall at every local port during rst_n");
        return;
      end
    end
    clear_statistics();
    clear_hop_counts();
  endtask

  task automatic expect_port_counters(string label);
    for (int r = 0; r < 8; r++) begin
      expect_counter(40 + r, flits_sent[r], label);
      expect_counter(5 * r + 4, flits_received[r], label);
    end
  endtask

  task automatic wait_status_active(string label);
    logic [31:0] status;
    for (int tries = 0; tries < 12; tries++) begin
      read_status(status);
      if (status[0]) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS fabric_active stayed 0 after the fabric left reset", label));
  endtask

  task automatic run_resets();
    logic [31:0] status;
    logic [31:0] data;
    bit          slverr;
    bit          aborted;
    bit          seen_inactive;
    int          waits;
    real         handshake_ns;
    real         start_ns;
    longint      expected [48];
    longint      value;
    int          cut_index;
    int          check_index;
    int          source;
    int          steps;

    // Both resets from time zero, each at its minimum length, with random
    // values on every input while they are asserted
    for (int r = 0; r < 8; r++) begin
      traffic_mode[r] = TRAFFIC_GARBAGE;
    end
    u_apb.garbage = 1;
    fork
      begin
        #(RST_N_MIN_NS);
        rst_n = 1;
        for (int r = 0; r < 8; r++) begin
          cluster_rst_n[r] = 1;
        end
      end
      begin
        #(PRESETN_MIN_NS - 6.0);
        u_apb.garbage = 0;
        #(6.0);
        presetn = 1;
      end
      begin
        wait_cycles(8);
        judging = 1;
        wait_cycles(12);
        queue_first_packets();
        wait_cycles(6);
      end
      first_accesses("both resets");
    join
    wait_fabric_up(200);
    drain(2000);
    check_first_flits("both resets");
    check_credits_home("both resets");
    wait_status_active("both resets");
    expect_port_counters("after both resets");

    // rst_n alone in mid-traffic, with STATUS watched from the APB side
    for (int r = 0; r < 8; r++) begin
      traffic_mode[r] = TRAFFIC_RANDOM;
    end
    run_traffic(300, 300);
    seen_inactive = 0;
    fork
      pulse_rst_n(RST_N_MIN_NS);
      restart_counts_in_reset();
      begin
        for (int i = 0; i < 6; i++) begin
          read_status(status);
          if (!status[0]) begin
            seen_inactive = 1;
          end
        end
      end
    join
    if (!seen_inactive) begin
      fail("rst_n alone: STATUS never showed fabric_active 0");
    end
    wait_fabric_up(200);
    check_first_flits("rst_n alone");
    for (int r = 0; r < 8; r++) begin
      inject_percent[r] = 70;
    end
    run_traffic(400, 300);
    drain(3000);
    check_credits_home("rst_n alone");
    wait_status_active("rst_n alone");
    expect_port_counters("after rst_n alone");

    // Registers during a longer fabric reset
    fork
      pulse_rst_n(3.0 * RST_N_MIN_NS);
      restart_counts_in_reset();
      begin
        #(RST_N_MIN_NS);
        expect_read(ADDR_STATUS, 32'h0, 0, "STATUS during rst_n");
        expect_write(ADDR_COMMAND, command_word(OP_SNAPSHOT, 3, 0), 1, "COMMAND during rst_n");
        expect_read(ADDR_ID, ID_VALUE, 0, "ID during rst_n");
      end
    join
    wait_fabric_up(200);
    wait_status_active("long rst_n");

    // presetn alone in mid-traffic: the fabric must not notice
    for (int r = 0; r < 8; r++) begin
      traffic_mode[r] = TRAFFIC_RANDOM;
    end
    run_traffic(200, 300);
    @(posedge pclk);
    #(4.1);
    presetn = 0;
    #(PRESETN_MIN_NS);
    presetn = 1;
    u_apb.access(0, ADDR_STATUS, '0, data, slverr, waits, aborted);
    if (aborted || slverr || data[31:1] != 0) begin
      fail($sformatf("presetn alone: first STATUS read gave 0x%08h error %0b", data, slverr));
    end
    wait_status_active("presetn alone");
    expect_read(ADDR_ID, ID_VALUE, 0, "ID after presetn alone");
    expect_read(ADDR_SNAP_LO, 0, 0, "SNAP_LO after presetn alone");
    expect_read(ADDR_SNAP_HI, 0, 0, "SNAP_HI after presetn alone");
    run_traffic(300, 300);
    drain(3000);
    check_credits_home("presetn alone");
    expect_port_counters("after presetn alone");

    // Length of one command handshake
    for (int i = 0; i < 48; i++) begin
      expected[i] = -1;
    end
    for (int r = 0; r < 8; r++) begin
      expected[40 + r]    = flits_sent[r];
      expected[5 * r + 4] = flits_received[r];
    end
    @(posedge pclk);
    start_ns = $realtime;
    command(OP_SNAPSHOT, 40, 0, slverr);
    handshake_ns = $realtime - start_ns;
    note($sformatf("command handshake takes %0.1f ns", handshake_ns));

    // presetn alone at each point of a command handshake
    timed_commands = 0;
    steps = int'((handshake_ns + 40.0) / 5.0);
    for (int step = 0; step <= steps; step++) begin
      cut_index   = 40 + step % 8;
      check_index = 5 * ((step + 3) % 8) + 4;
      @(posedge pclk);
      #(1.3);
      fork
        u_apb.access(1, ADDR_COMMAND, command_word(OP_SNAP_CLR, cut_index, 0), data, slverr,
                     waits, aborted);
        begin
          #(5.0 * step);
          presetn = 0;
          #(PRESETN_MIN_NS);
          presetn = 1;
        end
      join
      if (!aborted && !slverr) begin
        expected[cut_index] = 0;
      end
      counter_op(OP_SNAPSHOT, check_index, value);
      if (value != expected[check_index]) begin
        fail($sformatf("presetn at %0.0f ns into a command: counter %0d reads %0d, expected %0d",
                       5.0 * step, check_index, value, expected[check_index]));
      end
      counter_op(OP_SNAPSHOT, cut_index, value);
      if (value != expected[cut_index] && value != 0) begin
        fail($sformatf("presetn at %0.0f ns into a command: cut counter %0d reads %0d",
                       5.0 * step, cut_index, value));
      end
      expected[cut_index] = value;
    end

    // rst_n alone at each point of a command handshake
    for (int step = 0; step <= steps; step++) begin
      source    = step % 8;
      cut_index = 40 + (step + 1) % 8;
      @(posedge pclk);
      #(1.3);
      fork
        begin
          u_apb.access(1, ADDR_COMMAND, command_word(OP_SNAP_CLR, cut_index, 0), data,
                       slverr, waits, aborted);
          if (aborted) begin
            fail($sformatf("rst_n at %0.0f ns into a command: access aborted", 5.0 * step));
          end

          // A reset that starts before the setup edge must fail the command
          if (5.0 * step < PCLK_PERIOD_NS - 1.3 && !slverr) begin
            fail($sformatf("rst_n at %0.0f ns, before the setup phase, but the command passed",
                           5.0 * step));
          end
        end
        begin
          #(5.0 * step);
          fork
            pulse_rst_n(RST_N_MIN_NS);
            restart_counts_in_reset();
          join
        end
      join

      // A command in the first pclk cycle after rst_n rises may be refused
      command(OP_SNAPSHOT, cut_index, 0, slverr);
      if (!slverr) begin
        read_snapshot(value);
        if (value != 0) begin
          fail($sformatf("rst_n at %0.0f ns into a command: counter %0d reads %0d after reset",
                         5.0 * step, cut_index, value));
        end
      end
      wait_fabric_up(200);
      wait_status_active("rst_n during a command");
      traffic_mode[source] = TRAFFIC_QUEUE;
      requests[source].push_back('{dest: (source + 5) % 8, vc: step % 3, length: 1 + step % 4});
      requests[source].push_back('{dest: source, vc: (step + 1) % 3, length: 2});
      drain(1000);
      expect_counter(40 + source, flits_sent[source], "rst_n during a command");
      expect_counter(5 * ((source + 5) % 8) + 4, flits_received[(source + 5) % 8],
                     "rst_n during a command");
    end
    check_credits_home("resets");

    // With test_mode high the fabric reset synchronizer holds its output
    // released, so rst_n low must not reach the local ports
    test_mode = 1;
    wait_cycles(4);
    rst_n = 0;
    wait_cycles(60);
    if (!all_ready_high()) begin
      fail("fabric ready fell during rst_n with test_mode high");
    end
    rst_n = 1;
    wait_cycles(4);
    test_mode = 0;
    wait_cycles(20);
    if (!all_ready_high()) begin
      fail("fabric ready fell after test_mode returned to 0");
    end
  endtask

  // ==========================================================================
  // Run: reset_start
  // ==========================================================================
  // The first resets of a run, from whatever state the design starts in.
  // With +minimum=both, rst_n and presetn are low for exactly their minimum
  // length. With +minimum=rst_n only rst_n is that short and presetn is held
  // for HELD_RESET_NS, and +minimum=presetn is the other way round. The
  // domain that comes up first must work while the other is still in reset.

  localparam real HELD_RESET_NS = 200.0;

  task automatic run_reset_start();
    string       minimum;
    real         rst_n_ns;
    real         presetn_ns;
    logic [31:0] status;
    minimum = "both";
    void'($value$plusargs("minimum=%s", minimum));
    rst_n_ns   = (minimum == "presetn") ? HELD_RESET_NS : RST_N_MIN_NS;
    presetn_ns = (minimum == "rst_n") ? HELD_RESET_NS : PRESETN_MIN_NS;
    if (minimum != "both" && minimum != "rst_n" && minimum != "presetn") begin
      fail($sformatf("reset_start: unknown +minimum=%s", minimum));
      return;
    end
    note($sformatf("reset_start: rst_n low for %0.1f ns, presetn for %0.1f ns", rst_n_ns,
                   presetn_ns));

    for (int r = 0; r < 8; r++) begin
      traffic_mode[r] = TRAFFIC_GARBAGE;
    end
    u_apb.garbage = 1;
    fork
      begin
        #(rst_n_ns);
        rst_n = 1;
        for (int r = 0; r < 8; r++) begin
          cluster_rst_n[r] = 1;
        end
      end
      begin
        #(presetn_ns - 6.0);
        u_apb.garbage = 0;
        #(6.0);
        presetn = 1;
      end
      begin
        wait_cycles(8);
        judging = 1;
        wait_cycles(12);
        queue_first_packets();
        wait_cycles(6);
      end
      begin
        first_accesses(minimum);

        // The fabric is still in reset: no command is taken
        if (minimum == "presetn") begin
          expect_read(ADDR_STATUS, 32'h0, 0, "STATUS before rst_n rises");
          expect_write(ADDR_COMMAND, command_word(OP_SNAPSHOT, 40, 0), 1,
                       "COMMAND before rst_n rises");
          if (rst_n !== 1'b0) begin
            fail("reset_start: the APB accesses ran past the end of rst_n");
          end
        end
      end

      // The fabric delivers its first packets while presetn is still low
      if (minimum == "rst_n") begin
        #(rst_n_ns);
        wait_fabric_up(200);
        wait_delivered(300, "reset_start");
        if (presetn !== 1'b0) begin
          fail("reset_start: the first packets were not delivered before presetn rose");
        end
      end
    join
    wait_fabric_up(200);
    drain(2000);
    check_first_flits(minimum);
    check_credits_home(minimum);
    wait_status_active(minimum);
    expect_port_counters($sformatf("%s after the first resets", minimum));

    // Short random traffic on the fabric out of both resets
    for (int r = 0; r < 8; r++) begin
      traffic_mode[r] = TRAFFIC_RANDOM;
    end
    run_traffic(300, 300);
    drain(3000);
    check_credits_home($sformatf("%s after traffic", minimum));
    expect_port_counters($sformatf("%s after traffic", minimum));
    read_status(status);
    if (status != 32'h0000_0001) begin
      fail($sformatf("reset_start: STATUS reads 0x%08h at the end", status));
    end
  endtask

  // ==========================================================================
  // Run: cluster_reset
  // ==========================================================================

  function automatic int open_vc(int r);
    for (int v = 0; v < 3; v++) begin
      if (sender_index[r][v] >= 1 && sender_remaining[r][v] >= 2) begin
        return v;
      end
    end
    return -1;
  endfunction

  // Hold a cluster in reset for the minimum four cycles
  task automatic pulse_cluster_reset(int r, bit rogue);
    board.dest_reset_begin(r);
    rogue_during_reset[r] = rogue;
    cluster_rst_n[r] <= 0;
    wait_cycles(4);
    cluster_rst_n[r] <= 1;
    rogue_during_reset[r] = 0;
    @(posedge clk);
    while (in_ready[r] !== 1'b1) begin
      @(posedge clk);
    end
    board.dest_reset_end(r);
  endtask

  // After a cluster reset the unit re-advertises its free entries at once
  task automatic expect_credits_soon(int r, int limit);
    longint sent;
    sent = flits_sent[r];
    for (int waited = 0; waited < limit; waited++) begin
      @(posedge clk);
      if (sender_credits[r][0] + sender_credits[r][1] + sender_credits[r][2] > 0
          || flits_sent[r] != sent) begin
        return;
      end
    end
    fail($sformatf("router %0d got no credit within %0d cycles of its ready rising", r, limit));
  endtask

  task automatic wait_stalled(int r, int v, int quiet);
    int still;
    longint sent;
    still = 0;
    sent  = flits_sent[r];
    while (still < quiet) begin
      @(posedge clk);
      if (flits_sent[r] != sent || sender_credits[r][v] != 0) begin
        still = 0;
        sent  = flits_sent[r];
      end else begin
        still++;
      end
    end
  endtask

  function automatic int lost_packets();
    int count;
    count = 0;
    foreach (board.packets[key]) begin
      if (board.packets[key].droppable && !board.packets[key].done) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic run_cluster_reset();
    int closes_before;
    int waited;
    int v;
    buffer_depth[2]   = 2;
    buffer_depth[4]   = 4;
    credit_spacing[4] = 3;
    startup();

    // Cluster reset mid-packet under random traffic, at an outline port and
    // at two ports with a channel stage. Cluster 4 advertises its credits at
    // most every third cycle, so the fabric sees gaps between them.
    for (int r = 0; r < 8; r++) begin
      traffic_mode[r]   = TRAFFIC_RANDOM;
      inject_percent[r] = 60;
      length_min[r]     = 2;
    end
    closes_before = board.closes_seen;
    for (int i = 0; i < 3; i++) begin
      int target;
      target = (i == 0) ? 5 : (i == 1) ? 0 : 4;
      dest_mask[target] = 8'hFF & ~(8'h1 << target);
      run_traffic(300, 300);
      waited = 0;
      while (open_vc(target) < 0 && waited < 500) begin
        @(posedge clk);
        waited++;
      end
      if (open_vc(target) < 0) begin
        fail($sformatf("router %0d never went mid-packet", target));
      end
      pulse_cluster_reset(target, 1);
      run_traffic(300, 300);

      // Flood the cluster while it drains nothing: the fabric must stop at
      // the credits that the cluster advertised after its reset. Every VC
      // fills, except VC 1 at x = 1 and 2, which no escape route reaches
      // after crossing the dateline.
      hold_buffer[target] = 1;
      for (int r = 0; r < 8; r++) begin
        if (r != target) begin
          traffic_mode[r] = TRAFFIC_FIXED;
          fixed_dest[r]   = target;
        end
      end
      wait_cycles(300);
      for (int vc = 0; vc < 3; vc++) begin
        int expected;
        expected = buffer_depth[target];
        if (vc == 1 && (router_x(target) == 1 || router_x(target) == 2)) begin
          expected = 0;
        end
        if (receiver_vc_occupancy[target][vc] != expected) begin
          fail($sformatf("router %0d flooded: %0d of %0d entries of vc %0d filled", target,
                         receiver_vc_occupancy[target][vc], expected, vc));
        end
      end
      hold_buffer[target] = 0;
      for (int r = 0; r < 8; r++) begin
        traffic_mode[r] = TRAFFIC_RANDOM;
      end
      run_traffic(200, 300);
    end
    drain(3000);
    check_credits_home("cluster reset mid-packet");
    check_rest_ejection("cluster reset mid-packet");
    if (board.closes_seen - closes_before < 3) begin
      fail($sformatf("only %0d closing tails arrived for three cut packets",
                     board.closes_seen - closes_before));
    end
    if (lost_packets() == 0) begin
      fail("no packet for a resetting cluster was dropped");
    end
    note($sformatf("%0d packets dropped for resetting clusters", lost_packets()));

    // Cluster reset on an idle port, which gets its credits back at once
    pulse_cluster_reset(6, 1);
    expect_credits_soon(6, 8);
    wait_cycles(24);
    check_credits_home("idle cluster reset");

    // Cluster reset with its local FIFO full: the close waits for an entry
    // and no credit may reach the cluster meanwhile
    for (int r = 0; r < 8; r++) begin
      dest_mask[r] = 8'hFF;
    end
    traffic_mode[1] = TRAFFIC_FIXED;
    fixed_dest[1]   = 2;
    vc_mask[1]      = 3'b001;
    length_min[1]   = 4;
    length_max[1]   = 4;
    hold_buffer[2]  = 1;
    wait_stalled(1, 0, 40);
    for (int tries = 0; tries < 8 && sender_index[1][0] != 3; tries++) begin
      release_count[2] = 1;
      wait_cycles(4);
      wait_stalled(1, 0, 40);
    end
    if (sender_index[1][0] != 3) begin
      fail("could not stop router 1 after three flits of a packet");
    end
    closes_before   = board.closes_seen;
    traffic_mode[1] = TRAFFIC_IDLE;
    pulse_cluster_reset(1, 0);
    wait_cycles(60);
    for (int i = 0; i < 3; i++) begin
      if (sender_credits[1][i] != 0) begin
        fail($sformatf("router 1 vc %0d got %0d credits while its close was pending", i,
                       sender_credits[1][i]));
      end
    end
    hold_buffer[2] = 0;
    drain(2000);
    if (board.closes_seen - closes_before != 1) begin
      fail("packet cut with the local FIFO full was not closed");
    end
    check_credits_home("cluster reset with a full FIFO");

    // Fabric reset mid-packet, then headless flits from two clusters
    for (int r = 0; r < 8; r++) begin
      traffic_mode[r]   = TRAFFIC_RANDOM;
      inject_percent[r] = 80;
      length_min[r]     = 3;
      vc_mask[r]        = 3'b111;
    end
    run_traffic(300, 300);
    fork
      pulse_rst_n(RST_N_MIN_NS);
      restart_counts_in_reset();
    join
    wait_fabric_up(200);
    rogue_headless[3] = 2;
    rogue_headless[6] = 1;
    run_traffic(300, 300);
    drain(3000);
    if (rogue_headless[3] != 0 || rogue_headless[6] != 0) begin
      fail("headless flits were not sent");
    end
    check_credits_home("fabric reset mid-packet");
    check_rest_ejection("fabric reset mid-packet");
    check_all_counters(0, "after fabric reset mid-packet");
  endtask

  // ==========================================================================
  // Run: congestion
  // ==========================================================================
  // Route choices that the specification fixes for a given congestion state,
  // read from the ring counters: Y ties and their toggle, the least figure
  // among the productive outputs, ejection on the class VC when the local VC 2
  // is full, and heads of two VCs that reach one output in the same cycle.

  // Y ties granted at each router since reset, which place its toggle
  int y_ties [8] = '{default: 0};

  function automatic string role_name(int role);
    case (role)
      DIR_XPLUS:  return "X+";
      DIR_XMINUS: return "X-";
      DIR_YPLUS:  return "Y+";
      default:    return "Y-";
    endcase
  endfunction

  // The toggle is 0 after reset, so the first tie of a router takes Y+, and it
  // flips with every tie granted
  function automatic int next_tie_role(int r);
    return (y_ties[r] % 2 == 0) ? int'(DIR_YPLUS) : int'(DIR_YMINUS);
  endfunction

  task automatic take_port_count(int r, int role, output longint value);
    counter_op(OP_SNAP_CLR, 5 * r + port_with_role(r, role), value);
  endtask

  task automatic wait_occupancy(int r, int v, int expected, int limit);
    for (int waited = 0; waited < limit && receiver_vc_occupancy[r][v] != expected; waited++) begin
      @(posedge clk);
    end
  endtask

  task automatic read_ring_counters(int r, output longint value [4]);
    for (int k = 0; k < 4; k++) begin
      counter_op(OP_SNAPSHOT, 5 * r + k, value[k]);
    end
  endtask

  // A lone head leaves by one ring port, in the expected direction or, with
  // an expected role above X-, by either Y port
  task automatic probe_route(int src, int dest, int expected_role, string label);
    longint earlier [4];
    longint later [4];
    longint latency;
    longint gap;
    int     taken;
    read_ring_counters(src, earlier);
    send_alone(src, dest, 0, 1, latency, gap);
    read_ring_counters(src, later);
    taken = -1;
    for (int k = 0; k < 4; k++) begin
      if (later[k] - earlier[k] == 1 && taken < 0) begin
        taken = int'(RING_DIR[src][k]);
      end else if (later[k] != earlier[k]) begin
        fail($sformatf("%s: ring port %0d of router %0d counted %0d flits", label, k, src,
                       later[k] - earlier[k]));
      end
    end
    // The two Y ports of a router lead to one neighbour and carry equal
    // figures, so a head that takes Y here was a tie
    if (taken >= 2) begin
      y_ties[src]++;
    end
    if (taken < 0 || (expected_role < 2 ? taken != expected_role : taken < 2)) begin
      fail($sformatf("%s: head left router %0d in direction %s, expected %s", label, src,
                     taken < 0 ? "none" : role_name(taken),
                     expected_role < 2 ? role_name(expected_role) : "Y"));
    end
  endtask

  // Every router sends a lone head to the router across in each of three
  // rounds, on local VC 0, 1 and 2. Both Y ports cost 0 at rest, so every head
  // is a Y tie, and the ties of one router take Y+, Y- and Y+.
  task automatic y_tie_rounds();
    longint value;
    int     role [8];
    for (int round = 0; round < 3; round++) begin
      for (int r = 0; r < 8; r++) begin
        role[r] = next_tie_role(r);
        requests[r].push_back('{dest: r ^ 4, vc: round, length: 1});
        y_ties[r]++;
      end
      wait_delivered(400, "Y ties");
      for (int r = 0; r < 8; r++) begin
        take_port_count(r, DIR_YPLUS, value);
        if (value != longint'(role[r] == DIR_YPLUS)) begin
          fail($sformatf("Y tie %0d at router %0d (local VC %0d): Y+ counted %0d flits, expected %s",
                         round, r, round, value, role_name(role[r])));
        end
      end
    end
    for (int r = 0; r < 8; r++) begin
      take_port_count(r, DIR_YMINUS, value);
      if (value != 1) begin
        fail($sformatf("Y ties at router %0d: Y- counted %0d of 3 heads, expected 1", r,
                       value));
      end
    end
  endtask

  // With the two entries of cluster 5's VC 2 held full, heads for router 5
  // eject on their class VC. Router 1 sends two, one after the other so that
  // its toggle sends them over different Y ports, and they reach router 5 on
  // both of its Y inputs. An ejection is no Y tie, so router 5's next tie must
  // take the port that its toggle held before.
  task automatic class_vc_ejection();
    longint plus;
    longint minus;
    int     role;
    hold_buffer[5] = 1;
    requests[5].push_back('{dest: 5, vc: 2, length: 2});
    wait_occupancy(5, 2, 2, 200);
    requests[1].push_back('{dest: 5, vc: 0, length: 1});
    wait_occupancy(5, 0, 1, 200);
    requests[1].push_back('{dest: 5, vc: 2, length: 1});
    wait_occupancy(5, 0, 2, 200);
    y_ties[1] += 2;
    if (receiver_vc_occupancy[5][0] != 2 || receiver_vc_occupancy[5][2] != 2) begin
      fail($sformatf("router 5 with VC 2 full: %0d of 2 heads ejected on VC 0, %0d flits on VC 2",
                     receiver_vc_occupancy[5][0], receiver_vc_occupancy[5][2]));
    end
    hold_buffer[5] = 0;
    wait_delivered(400, "class VC ejection");
    role = next_tie_role(5);
    requests[5].push_back('{dest: 1, vc: 1, length: 1});
    y_ties[5]++;
    wait_delivered(400, "tie after class VC ejection");
    take_port_count(5, DIR_YPLUS, plus);
    take_port_count(5, DIR_YMINUS, minus);
    if (plus != longint'(role == DIR_YPLUS) || minus != longint'(role == DIR_YMINUS)) begin
      fail($sformatf("tie at router 5 after two ejections on the class VC: Y+ %0d and Y- %0d flits, expected %s",
                     plus, minus, role_name(role)));
    end
  endtask

  // Cluster 3 holds one flit of a 4-flit packet from router 7, and the other
  // three wait in router 3's Y input, so router 3 reports a Y figure of 1.
  // Both Y ports of router 7 fold that report alike, so two more heads from
  // router 7 are still Y ties and go on alternating.
  task automatic equal_y_figures();
    longint count [2];
    int     role;
    hold_buffer[3] = 1;
    role = next_tie_role(7);
    requests[7].push_back('{dest: 3, vc: 0, length: 4});
    wait_cycles(60);
    requests[7].push_back('{dest: 3, vc: 1, length: 1});
    wait_cycles(30);
    requests[7].push_back('{dest: 3, vc: 2, length: 1});
    wait_cycles(30);
    y_ties[7] += 3;
    take_port_count(7, role, count[0]);
    take_port_count(7, role ^ 1, count[1]);
    if (count[0] != 5 || count[1] != 1) begin
      fail($sformatf("ties at router 7 with router 3's Y figure raised: %s %0d and %s %0d flits, expected 5 and 1",
                     role_name(role), count[0], role_name(role ^ 1), count[1]));
    end
    hold_buffer[3] = 0;
    wait_delivered(400, "equal Y figures");
  endtask

  // Three heads for router 1 reach router 0. H0 comes from router 4 over Y,
  // because a packet for router 5 holds router 4's X+ VC 2. H3 comes from
  // router 3 over X+, because a packet for router 2 holds router 3's X- VC 2.
  // L comes from cluster 0. When H0 and L race for X+ VC 2 in one cycle, the
  // loser's escape request on VC 0 meets H3's request on VC 2 in the next, and
  // the switch must still send one flit per cycle. Cluster 0 sends at the
  // offset that the hop latencies give and at one cycle either side of it.
  task automatic meeting_at_router0();
    int offsets [3];
    offsets = '{4, 3, 5};
    foreach (offsets[i]) begin

      // H3 alone first, so that the last grants of router 0's X+ output, of
      // VC 2 and of the switch, went to the X- input
      @(negedge clk);
      requests[3].push_back('{dest: 2, vc: 0, length: 4});
      repeat (3) @(negedge clk);
      requests[3].push_back('{dest: 1, vc: 1, length: 1});
      wait_delivered(400, "meeting");

      // H0 must leave router 4 over Y-, toward router 0's Y+ input
      if (next_tie_role(4) != DIR_YMINUS) begin
        requests[4].push_back('{dest: 0, vc: 2, length: 1});
        y_ties[4]++;
        wait_delivered(200, "meeting");
      end

      @(negedge clk);
      requests[4].push_back('{dest: 5, vc: 0, length: 4});
      requests[3].push_back('{dest: 2, vc: 0, length: 4});
      repeat (2) @(negedge clk);
      requests[4].push_back('{dest: 1, vc: 1, length: 1});
      y_ties[4]++;
      @(negedge clk);
      requests[3].push_back('{dest: 1, vc: 1, length: 1});
      repeat (offsets[i]) @(negedge clk);
      requests[0].push_back('{dest: 1, vc: 2, length: 1});
      wait_delivered(400, "meeting");
    end
  endtask

  task automatic run_congestion();
    buffer_depth[1] = 1;
    buffer_depth[2] = 1;
    buffer_depth[3] = 1;
    buffer_depth[5] = 2;
    startup();
    for (int r = 0; r < 8; r++) begin
      traffic_mode[r] = TRAFFIC_QUEUE;
    end
    y_tie_rounds();
    class_vc_ejection();
    probe_route(0, 5, DIR_XPLUS, "at rest");

    // Three flits of one packet wait in router 1's X input, which the
    // side-band reports as 1 and router 0 folds to a cost of 1 on X+
    hold_buffer[1] = 1;
    requests[2].push_back('{dest: 1, vc: 0, length: 4});
    wait_cycles(60);
    probe_route(0, 5, DIR_YPLUS, "three flits waiting at router 1");

    // Back up router 1's X inputs with a stream from router 2 that cluster 1
    // does not drain
    traffic_mode[2] = TRAFFIC_FIXED;
    fixed_dest[2]   = 1;
    vc_mask[2]      = 3'b111;
    length_min[2]   = 4;
    length_max[2]   = 4;
    wait_stalled(2, 0, 60);
    wait_cycles(40);
    probe_route(0, 5, DIR_YPLUS, "router 1 congested");
    traffic_mode[2] = TRAFFIC_QUEUE;
    hold_buffer[1]  = 0;
    wait_delivered(3000, "router 1 congested");

    // Router 2's X inputs backed up in the same way. A head from router 3 to
    // router 1 is an X tie, and X+ now has the lower figure.
    hold_buffer[2]  = 1;
    traffic_mode[1] = TRAFFIC_FIXED;
    fixed_dest[1]   = 2;
    vc_mask[1]      = 3'b111;
    length_min[1]   = 4;
    length_max[1]   = 4;
    wait_stalled(1, 0, 60);
    wait_cycles(40);
    probe_route(3, 1, DIR_XPLUS, "router 2 congested");
    traffic_mode[1] = TRAFFIC_QUEUE;
    hold_buffer[2]  = 0;
    wait_delivered(3000, "router 2 congested");

    equal_y_figures();
    meeting_at_router0();
    drain(3000);
    check_credits_home("congestion");
    check_rest_ejection("congestion");
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================

  task automatic run_random();
    int unsigned rng;
    int          length;
    length = 4000;
    void'($value$plusargs("cycles=%d", length));
    rng = 32'hACE1_0000 ^ (seed * 32'h0100_0193);
    for (int r = 0; r < 8; r++) begin
      buffer_depth[r]  = 1 + next_random(rng) % 15;
      stall_percent[r] = next_random(rng) % 50;
    end
    startup();
    for (int r = 0; r < 8; r++) begin
      traffic_mode[r] = TRAFFIC_RANDOM;
    end
    run_traffic(length, 600);
    drain(5000);
    if (board.vc1_ejections == 0) begin
      fail("no packet ejected on vc 1, so no escape route crossed the dateline");
    end
    note($sformatf("%0d packets ejected on vc 1", board.vc1_ejections));
    check_credits_home("random");
    check_rest_ejection("random");
    check_all_counters(0, "random");
  endtask

  `include "tb/fabric/cnoc_fabric_meet.svh"

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    rst_n     = 0;
    presetn   = 0;
    for (int r = 0; r < 8; r++) begin
      cluster_rst_n[r] = 0;
    end
    test_name = "random";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    set_defaults();
    case (test_name)
      "workload":      run_workload();
      "zero_load":     run_zero_load();
      "r2":            run_r2();
      "apb":           run_apb();
      "resets":        run_resets();
      "reset_start":   run_reset_start();
      "cluster_reset": run_cluster_reset();
      "congestion":    run_congestion();
      "random":        run_random();
      "meet":          run_meet();
      default:         fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    longint limit;
    limit = WATCHDOG_CYCLES;
    void'($value$plusargs("watchdog=%d", limit));
    wait (cycle > limit);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, limit));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
