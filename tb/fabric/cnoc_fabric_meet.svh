// ============================================================================
// cnoc_fabric_meet.svh : run meet, register accesses that collide
// ============================================================================
// Included inside cnoc_fabric_tb, whose ports, driver and tasks it uses.

  // ==========================================================================
  // Run: meet
  // ==========================================================================

  // Two transfers with no idle cycle between them. The driver starts the
  // second setup phase in the cycle after the first transfer completes.
  task automatic apb_pair(bit first_write, logic [11:0] first_address, logic [31:0] first_wdata,
                          bit second_write, logic [11:0] second_address,
                          logic [31:0] second_wdata, output logic [31:0] first_rdata,
                          output bit first_slverr, output int first_waits,
                          output logic [31:0] second_rdata, output bit second_slverr,
                          output int second_waits);
    bit aborted;
    u_apb.chain_write   = second_write;
    u_apb.chain_address = second_address;
    u_apb.chain_data    = second_wdata;
    u_apb.chained       = 1;
    u_apb.access(first_write, first_address, first_wdata, second_rdata, second_slverr,
                 second_waits, aborted);
    u_apb.chained = 0;
    first_rdata   = u_apb.first_data;
    first_slverr  = u_apb.first_error;
    first_waits   = u_apb.first_waits;
    if (aborted) begin
      fail($sformatf("transfer pair at 0x%03h and 0x%03h aborted", first_address,
                     second_address));
    end
  endtask

  // Snapshot and clear of counter index while the channel it counts carries
  // a flit in every cycle around the command, so a flit is counted in the
  // cycle of the clear. Pins are watched from WINDOW_LEAD cycles before the
  // setup phase to WINDOW_TAIL after the transfer, which covers the tap and
  // second-stage delays between the pins and the counter.
  localparam int WINDOW_LEAD = 8;
  localparam int WINDOW_TAIL = 3;

  task automatic clear_in_stream(int r, bit ejection, int offset);
    int     index;
    longint base;
    longint first;
    longint second;
    longint start_cycle;
    longint end_cycle;
    longint idle_cycles;
    bit     watching;
    bit     slverr;

    index = ejection ? 5 * r + 4 : 40 + r;
    command(OP_CLEAR, index, 0, slverr);
    base = ejection ? flits_received[r] : flits_sent[r];

    // One stream that loops back through the router's own local output
    traffic_mode[r] = TRAFFIC_FIXED;
    fixed_dest[r]   = r;
    vc_mask[r]      = 3'b111;
    length_min[r]   = 4;
    length_max[r]   = 4;
    wait_cycles(60 + offset);

    idle_cycles = 0;
    watching    = 1;
    fork
      begin
        longint history [$];
        while (watching) begin
          @(posedge clk);
          history.push_back(ejection ? longint'(out_valid[r] === 1'b1)
                                     : longint'(in_valid[r] === 1'b1));
        end
        repeat (WINDOW_TAIL) begin
          @(posedge clk);
          history.push_back(ejection ? longint'(out_valid[r] === 1'b1)
                                     : longint'(in_valid[r] === 1'b1));
        end
        foreach (history[i]) begin
          if (history[i] == 0) begin
            idle_cycles++;
          end
        end
      end
      begin
        wait_cycles(WINDOW_LEAD);
        start_cycle = cycle;
        command(OP_SNAP_CLR, index, 0, slverr);
        end_cycle = cycle;
        watching  = 0;
      end
    join
    read_snapshot(first);
    if (slverr) begin
      fail($sformatf("snapshot and clear of counter %0d in a stream gave an error", index));
    end
    if (idle_cycles != 0) begin
      fail($sformatf("router %0d stream left %0d idle cycles around the command at %0d to %0d",
                     r, idle_cycles, start_cycle, end_cycle));
    end

    wait_cycles(40);
    drain(2000);
    counter_op(OP_SNAPSHOT, index, second);
    note($sformatf("counter %0d: %0d before and %0d after the clear at %0d to %0d", index, first,
                   second, start_cycle, end_cycle));
    if (first + second != (ejection ? flits_received[r] : flits_sent[r]) - base) begin
      fail($sformatf("snapshot and clear of counter %0d in a stream: %0d + %0d, bench counted %0d",
                     index, first, second,
                     (ejection ? flits_received[r] : flits_sent[r]) - base));
    end
  endtask

  task automatic run_meet();
    logic [31:0] first_data;
    logic [31:0] second_data;
    bit          first_slverr;
    bit          second_slverr;
    int          first_waits;
    int          second_waits;
    longint      value;
    longint      expected;
    bit          slverr;
    startup();

    // Clear in the cycle of a count, injection and ejection, with and
    // without a second stage
    clear_in_stream(0, 0, 0);
    clear_in_stream(0, 1, 3);
    clear_in_stream(5, 0, 1);
    clear_in_stream(5, 1, 2);

    // Known counts on two counters
    traffic_mode[3] = TRAFFIC_QUEUE;
    for (int p = 0; p < 7; p++) begin
      requests[3].push_back('{dest: 6, vc: p % 3, length: 1 + p % 4});
    end
    traffic_mode[1] = TRAFFIC_QUEUE;
    requests[1].push_back('{dest: 6, vc: 2, length: 3});
    drain(2000);
    expect_counter(43, flits_sent[3], "meet");

    // Back to back: ID then STATUS, each in 0 wait states
    apb_pair(0, ADDR_ID, '0, 0, ADDR_STATUS, '0, first_data, first_slverr, first_waits,
             second_data, second_slverr, second_waits);
    if (first_data != ID_VALUE || first_slverr || first_waits != 0
        || second_data != 32'h0000_0001 || second_slverr || second_waits != 0) begin
      fail($sformatf("ID then STATUS back to back: 0x%08h/%0b/%0d and 0x%08h/%0b/%0d",
                     first_data, first_slverr, first_waits, second_data, second_slverr,
                     second_waits));
    end

    // Back to back: a snapshot command, then SNAP_LO in the next setup phase
    expected = flits_received[6];
    apb_pair(1, ADDR_COMMAND, command_word(OP_SNAPSHOT, 34, 0), 0, ADDR_SNAP_LO, '0,
             first_data, first_slverr, first_waits, second_data, second_slverr, second_waits);
    if (first_slverr || first_waits < 4 || first_waits > 6) begin
      fail($sformatf("snapshot command before a SNAP_LO read: error %0b, %0d wait states",
                     first_slverr, first_waits));
    end
    if (second_slverr || second_waits != 0 || longint'(second_data) != expected) begin
      fail($sformatf("SNAP_LO right after the snapshot command read %0d error %0b in %0d wait states, expected %0d",
                     second_data, second_slverr, second_waits, expected));
    end

    // Back to back: SNAP_HI then SNAP_LO after a snapshot of another counter
    expected = flits_sent[3];
    command(OP_SNAPSHOT, 43, 0, slverr);
    apb_pair(0, ADDR_SNAP_HI, '0, 0, ADDR_SNAP_LO, '0, first_data, first_slverr, first_waits,
             second_data, second_slverr, second_waits);
    value = longint'({first_data[15:0], second_data});
    if (value != expected || first_slverr || second_slverr || first_waits != 0
        || second_waits != 0) begin
      fail($sformatf("SNAP_HI then SNAP_LO back to back read %0d, expected %0d", value,
                     expected));
    end

    // Clear and set mode leave SNAP as the last snapshot left it
    command(OP_CLEAR, 34, 0, slverr);
    command(OP_MODE, 0, 0, slverr);
    read_snapshot(value);
    if (value != expected) begin
      fail($sformatf("SNAP reads %0d after a clear and a set mode, the snapshot was %0d", value,
                     expected));
    end

    // After an APB reset SNAP reads 0, and only a snapshot changes that
    @(posedge pclk);
    #(2.0);
    presetn = 0;
    #(PRESETN_MIN_NS);
    presetn = 1;
    wait_status_active("meet");
    command(OP_CLEAR, 43, 0, slverr);
    command(OP_MODE, 5, 0, slverr);
    read_snapshot(value);
    if (value != 0) begin
      fail($sformatf("SNAP reads %0d after an APB reset and a clear and a set mode, not 0",
                     value));
    end
    expect_counter(43, 0, "meet after the clear");

    drain(2000);
    check_credits_home("meet");
  endtask
