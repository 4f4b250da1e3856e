// ============================================================================
// cnoc_command_skew_tb.sv : COMMAND handshake under a skewed APB reset
// ============================================================================

`timescale 1ns/1ps

module cnoc_command_skew_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CLK_PERIOD_NS  = 0.7407;
  localparam real PCLK_PERIOD_NS = 10.0;

  // clk edges fall on a 10 ps grid, because its half period rounds to 370 ps.
  // pclk starts 3 ps off that grid and every reset edge sits a whole number of
  // 10 ps from a pclk edge, so no pclk or reset edge ever meets a clk edge.
  localparam real PCLK_PHASE_NS  = 3.373;

  localparam real SKEW_NS        = 0.040;
  localparam real PRESETN_MIN_NS = 30.0;
  localparam real START_RESET_NS = 40.0;
  localparam real WATCHDOG_NS    = 50_000.0;
  localparam int  SETTLE_EDGES   = 10;
  localparam int  WAIT_LIMIT     = 40;

  localparam logic [11:0] ADDR_STATUS  = 12'h004;
  localparam logic [11:0] ADDR_COMMAND = 12'h008;

  localparam logic [1:0] OP_SNAPSHOT       = 2'd0;
  localparam logic [1:0] OP_CLEAR          = 2'd1;
  localparam logic [1:0] OP_SNAPSHOT_CLEAR = 2'd2;
  localparam logic [1:0] OP_SET_MODE       = 2'd3;

  localparam logic [47:0] SNAPSHOT = 48'h5A5A_0F0F_3C3C;

  // {mode, index, op}
  typedef logic [8:0] command_t;

  // ==========================================================================
  // Clocks, resets and buses
  // ==========================================================================

  logic        clk;
  logic        pclk;
  logic        ctrl_rst_n;
  logic        request_rst_n;
  logic        field_rst_n;

  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [31:0] field_end_prdata;
  wire         field_end_pready;
  wire         field_end_pslverr;

  wire         command_req;
  wire  [1:0]  command_op;
  wire  [5:0]  command_index;
  wire         command_mode;
  wire         field_end_req;
  wire  [1:0]  request_end_op;
  wire  [5:0]  request_end_index;
  wire         request_end_mode;
  wire         command_ack;
  wire         fabric_active;
  wire         count_heads;
  wire  [47:0] clear;
  wire  [47:0] snapshot_select;

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // ==========================================================================
  // Register block ends and counter control
  // ==========================================================================
  // Two copies of the register block stand for the two ends of the APB reset
  // net. The counter control takes the request from one and the command
  // fields from the other, so each end can enter reset at its own pclk edge.

  cnoc_apb_regs u_request_end (
    .pclk          (pclk),
    .rst_n         (request_rst_n),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .command_req   (command_req),
    .command_op    (request_end_op),
    .command_index (request_end_index),
    .command_mode  (request_end_mode),
    .command_ack   (command_ack),
    .fabric_active (fabric_active),
    .count_heads   (count_heads),
    .snapshot      (SNAPSHOT)
  );

  cnoc_apb_regs u_field_end (
    .pclk          (pclk),
    .rst_n         (field_rst_n),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (field_end_prdata),
    .apb_pready    (field_end_pready),
    .apb_pslverr   (field_end_pslverr),
    .command_req   (field_end_req),
    .command_op    (command_op),
    .command_index (command_index),
    .command_mode  (command_mode),
    .command_ack   (command_ack),
    .fabric_active (fabric_active),
    .count_heads   (count_heads),
    .snapshot      (SNAPSHOT)
  );

  cnoc_counter_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (ctrl_rst_n),
    .command_req     (command_req),
    .command_op      (command_op),
    .command_index   (command_index),
    .command_mode    (command_mode),
    .command_ack     (command_ack),
    .fabric_active   (fabric_active),
    .count_heads     (count_heads),
    .clear           (clear),
    .snapshot_select (snapshot_select)
  );

  // ==========================================================================
  // Bench control
  // ==========================================================================

  int       error_count = 0;
  bit       mode_now    = 1'b0;
  bit       monitor_on  = 1'b0;
  command_t carried [$];

  function automatic void fail(string message);
    error_count++;
    $display("ERROR @%0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE  @%0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
      $error("%0d checks failed", error_count);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("time-out, the run did not reach its end");
    finish_run();
  end

  // ==========================================================================
  // Commands
  // ==========================================================================

  function automatic command_t make_command(logic [1:0] op, int index, bit mode);
    return {mode, 6'(index), op};
  endfunction

  function automatic logic [31:0] command_word(command_t command);
    return {15'd0, command[8], 2'd0, command[7:2], 6'd0, command[1:0]};
  endfunction

  function automatic string describe(command_t command);
    case (command[1:0])
      OP_SNAPSHOT:       return $sformatf("snapshot of counter %0d", command[7:2]);
      OP_CLEAR:          return $sformatf("clear of counter %0d", command[7:2]);
      OP_SNAPSHOT_CLEAR: return $sformatf("snapshot and clear of counter %0d", command[7:2]);
      OP_SET_MODE:       return $sformatf("set mode %0d", command[8]);
      default:           return $sformatf("op %b counter %0d mode %b", command[1:0],
                                          command[7:2], command[8]);
    endcase
  endfunction

  // Set mode ignores the index and the other operations ignore the mode
  function automatic bit same_command(command_t first, command_t second);
    if (first[1:0] !== second[1:0]) begin
      return 1'b0;
    end
    if (second[1:0] == OP_SET_MODE) begin
      return first[8] === second[8];
    end
    return first[7:2] === second[7:2];
  endfunction

  // Commands carried out, taken from the counter control's issue at the
  // falling edge of clk, half a cycle from every register that drives it
  always @(negedge clk) begin
    if (monitor_on) begin
      if ($isunknown(u_ctrl.issue)) begin
        fail("the counter control's issue is unknown");
      end else if (u_ctrl.issue) begin
        carried.push_back({command_mode, command_index, command_op});
      end
    end
  end

  function automatic void expect_carried(command_t written, int fewest, int most,
                                         string label);
    foreach (carried[i]) begin
      if (!same_command(carried[i], written)) begin
        fail($sformatf("%s: carried out %s against written %s", label,
                       describe(carried[i]), describe(written)));
      end
    end
    if (carried.size() < fewest || carried.size() > most) begin
      fail($sformatf("%s: written %s carried out %0d times, expected %0d to %0d", label,
                     describe(written), carried.size(), fewest, most));
    end
    carried.delete();
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error,
                            output int waits);
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write_data;

    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail($sformatf("access to 0x%03h never completed", address));
        break;
      end
    end

    read_data   = apb_prdata;
    error       = apb_pslverr;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic run_command(command_t command, string label);
    logic [31:0] unused;
    bit          error;
    int          waits;

    apb_access(1'b1, ADDR_COMMAND, command_word(command), unused, error, waits);
    if (error) begin
      fail($sformatf("%s: %s refused", label, describe(command)));
    end else if (waits < 4 || waits > 6) begin
      fail($sformatf("%s: %s took %0d wait states", label, describe(command), waits));
    end

    repeat (SETTLE_EDGES) @(posedge pclk);
    expect_carried(command, 1, 1, label);
    if (command[1:0] == OP_SET_MODE) begin
      mode_now = command[8];
    end
    if (count_heads !== mode_now) begin
      fail($sformatf("%s: count_heads %b after %s, expected %b", label, count_heads,
                     describe(command), mode_now));
    end
  endtask

  // ==========================================================================
  // Skewed reset
  // ==========================================================================
  // P0 is the pclk edge that takes the COMMAND write and P1 the next one, at
  // which the request rises. Each end's reset falls at its own offset from
  // P1, and an end whose reset falls after P1 acts on it at P2. The master is
  // reset from the pin ahead of both ends, so it drops the access at the
  // first fall. Both ends are released together after the minimum length.
  // A request that rises in the edge at which the field end enters reset may
  // be carried out or not, but only as written.

  task automatic run_skewed(command_t command, bit prior, real field_offset_ns,
                            real request_offset_ns, string timing);
    string label;
    real   field_fall_ns;
    real   request_fall_ns;
    real   master_fall_ns;
    real   release_ns;
    bit    field_rises;
    bit    request_rises;
    logic  request_before_p1;
    logic  request_at_p1;
    logic  field_at_p1;
    int    fewest;
    bit    mode_set;
    bit    expected_heads;

    label = $sformatf("%s after mode %0d, %s", describe(command), prior, timing);
    run_command(make_command(OP_SET_MODE, 0, prior), {label, ", prior mode"});

    // Times from P0
    field_fall_ns   = PCLK_PERIOD_NS + field_offset_ns;
    request_fall_ns = PCLK_PERIOD_NS + request_offset_ns;
    master_fall_ns  = (field_fall_ns < request_fall_ns) ? field_fall_ns : request_fall_ns;
    release_ns      = (field_fall_ns > request_fall_ns) ? field_fall_ns : request_fall_ns;
    release_ns      = release_ns + PRESETN_MIN_NS;
    field_rises     = field_offset_ns > 0.0;
    request_rises   = request_offset_ns > 0.0;

    // Setup phase, taken at P0
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b1;
    apb_paddr   <= ADDR_COMMAND;
    apb_pwdata  <= command_word(command);

    @(posedge pclk);
    apb_penable <= 1'b1;
    fork
      begin
        #(field_fall_ns);
        field_rst_n = 1'b0;
      end
      begin
        #(request_fall_ns);
        request_rst_n = 1'b0;
      end
      begin
        #(master_fall_ns);
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
      end
      begin
        #(PCLK_PERIOD_NS / 2.0);
        request_before_p1 = command_req;
        #(PCLK_PERIOD_NS);
        request_at_p1 = command_req;
        field_at_p1   = field_end_req;
      end
      begin
        #(release_ns);
        field_rst_n   = 1'b1;
        request_rst_n = 1'b1;
      end
    join

    repeat (SETTLE_EDGES) @(posedge pclk);

    // The case must meet its edges
    if (request_before_p1 !== 1'b0) begin
      fail($sformatf("%s: the request end's command_req is %b before P1, expected 0", label,
                     request_before_p1));
    end
    if (request_at_p1 !== request_rises) begin
      fail($sformatf("%s: the request end's command_req is %b after P1, expected %b", label,
                     request_at_p1, request_rises));
    end
    if (field_at_p1 !== field_rises) begin
      fail($sformatf("%s: the field end's command_req is %b after P1, expected %b", label,
                     field_at_p1, field_rises));
    end

    // Outcome
    fewest         = (request_rises && field_rises) ? 1 : 0;
    mode_set       = command[1:0] == OP_SET_MODE && carried.size() == 1 &&
                     same_command(carried[0], command);
    expected_heads = mode_set ? command[8] : prior;
    note($sformatf("%s: carried out %0d times", label, carried.size()));
    expect_carried(command, fewest, request_rises ? 1 : 0, label);
    if (count_heads !== expected_heads) begin
      fail($sformatf("%s: count_heads %b, expected %b", label, count_heads, expected_heads));
    end
    mode_now = count_heads;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  localparam int TIMINGS  = 4;
  localparam int COMMANDS = 6;

  string timing_name [TIMINGS] = '{
    "field end before P1 and request end after P1",
    "request end before P1 and field end after P1",
    "both ends before P1",
    "both ends before P2"
  };
  real field_offset [TIMINGS] = '{
    -SKEW_NS, SKEW_NS, -2.0 * SKEW_NS, PCLK_PERIOD_NS - 2.0 * SKEW_NS
  };
  real request_offset [TIMINGS] = '{
    SKEW_NS, -SKEW_NS, -SKEW_NS, PCLK_PERIOD_NS - SKEW_NS
  };

  command_t skewed_command [COMMANDS];
  bit       skewed_prior   [COMMANDS];

  initial begin
    logic [31:0] status;
    bit          error;
    int          waits;

    ctrl_rst_n    = 1'b0;
    request_rst_n = 1'b0;
    field_rst_n   = 1'b0;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_paddr     = '0;
    apb_pwdata    = '0;

    skewed_command[0] = make_command(OP_SET_MODE, 0, 1'b1);
    skewed_prior[0]   = 1'b0;
    skewed_command[1] = make_command(OP_SET_MODE, 0, 1'b1);
    skewed_prior[1]   = 1'b1;
    skewed_command[2] = make_command(OP_SET_MODE, 0, 1'b0);
    skewed_prior[2]   = 1'b1;
    skewed_command[3] = make_command(OP_CLEAR, 17, 1'b0);
    skewed_prior[3]   = 1'b1;
    skewed_command[4] = make_command(OP_SNAPSHOT_CLEAR, 5, 1'b0);
    skewed_prior[4]   = 1'b0;
    skewed_command[5] = make_command(OP_SNAPSHOT, 40, 1'b0);
    skewed_prior[5]   = 1'b1;

    // Start reset of all three
    #(START_RESET_NS);
    ctrl_rst_n    = 1'b1;
    request_rst_n = 1'b1;
    field_rst_n   = 1'b1;
    @(negedge clk);
    monitor_on = 1'b1;
    repeat (SETTLE_EDGES) @(posedge pclk);

    apb_access(1'b0, ADDR_STATUS, '0, status, error, waits);
    if (error || status !== 32'h0000_0001) begin
      fail($sformatf("STATUS 0x%08h with pslverr %b after the start reset, expected 0x00000001",
                     status, error));
    end

    // Commands without a reset
    run_command(make_command(OP_SET_MODE, 0, 1'b1), "no reset");
    run_command(make_command(OP_CLEAR, 17, 1'b0), "no reset");
    run_command(make_command(OP_SNAPSHOT_CLEAR, 5, 1'b0), "no reset");
    run_command(make_command(OP_SNAPSHOT, 40, 1'b0), "no reset");
    run_command(make_command(OP_SET_MODE, 0, 1'b0), "no reset");
    note($sformatf("5 commands without a reset checked, %0d errors", error_count));

    // Commands under a skewed reset
    for (int t = 0; t < TIMINGS; t++) begin
      for (int c = 0; c < COMMANDS; c++) begin
        run_skewed(skewed_command[c], skewed_prior[c], field_offset[t], request_offset[t],
                   timing_name[t]);
      end
    end
    note($sformatf("%0d skewed resets checked, %0d errors", TIMINGS * COMMANDS, error_count));

    finish_run();
  end

endmodule
