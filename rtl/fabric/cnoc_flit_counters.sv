// ============================================================================
// cnoc_flit_counters.sv : per-port flit and packet counters
// ============================================================================

module cnoc_flit_counters
  import cnoc_pkg::*;
#(
  parameter int unsigned NUM_COUNTERS  = 48,
  parameter int unsigned COUNTER_WIDTH = 48,
  parameter int unsigned SEGMENT_WIDTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic [NUM_COUNTERS-1:0]  tap_valid,
  input  logic [NUM_COUNTERS-1:0]  tap_head,
  input  logic                     count_heads,

  input  logic [NUM_COUNTERS-1:0]  clear,
  input  logic [NUM_COUNTERS-1:0]  snapshot_select,
  output logic [COUNTER_WIDTH-1:0] snapshot
);

  localparam int unsigned GROUP_SIZE   = NUM_PORTS + 1;
  localparam int unsigned NUM_GROUPS   = NUM_ROUTERS;
  localparam int unsigned NUM_SEGMENTS = COUNTER_WIDTH / SEGMENT_WIDTH;

  localparam logic [SEGMENT_WIDTH-1:0] SEGMENT_LAST = {{(SEGMENT_WIDTH - 1){1'b1}}, 1'b0};

  if (NUM_COUNTERS != NUM_GROUPS * GROUP_SIZE) begin : g_bad_count
    $error("cnoc_flit_counters: %0d counters, the groups hold %0d", NUM_COUNTERS,
           NUM_GROUPS * GROUP_SIZE);
  end

  if (NUM_SEGMENTS < 2 || NUM_SEGMENTS * SEGMENT_WIDTH != COUNTER_WIDTH) begin : g_bad_segments
    $error("cnoc_flit_counters: %0d bits do not split into %0d-bit segments", COUNTER_WIDTH,
           SEGMENT_WIDTH);
  end

  // Group r holds the five output ports of router r and its injection port
  function automatic int unsigned member(int unsigned group, int unsigned slot);
    if (slot < NUM_PORTS) begin
      member = NUM_PORTS * group + slot;
    end else begin
      member = NUM_PORTS * NUM_ROUTERS + group;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Check enable
  // ---------------------------------------------------------------------------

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

  // ---------------------------------------------------------------------------
  // Channel taps
  // ---------------------------------------------------------------------------

  logic [NUM_COUNTERS-1:0] valid_q;
  logic [NUM_COUNTERS-1:0] head_q;

  // This copy sits beside the tiles and takes no reset, because every tapped
  // channel is held idle while the fabric is in reset.
  always_ff @(posedge clk) begin
    valid_q <= tap_valid;
    head_q  <= tap_head;
  end

  // ---------------------------------------------------------------------------
  // Counter groups
  // ---------------------------------------------------------------------------

  logic [COUNTER_WIDTH-1:0] group_part [NUM_GROUPS];
  logic [NUM_GROUPS-1:0]    group_read;

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_counter_group
    logic                     bank_rst_n;
    logic [COUNTER_WIDTH-1:0] count [GROUP_SIZE];
    logic [GROUP_SIZE-1:0]    pick;
    logic [COUNTER_WIDTH-1:0] part_next;
    logic [COUNTER_WIDTH-1:0] part;
    logic                     part_clk;

    // Reset copy of the group
    always_ff @(posedge clk) begin
      bank_rst_n <= rst_n;
    end

    for (genvar j = 0; j < GROUP_SIZE; j++) begin : g_member
      localparam int unsigned INDEX = member(g, j);

      logic                     strip_valid;
      logic                     strip_head;
      logic                     increment;
      logic                     count_clk;
      logic [COUNTER_WIDTH-1:0] value;
      logic [NUM_SEGMENTS-1:0]  carry;
      logic [NUM_SEGMENTS-2:0]  segment_full;

      // Second tap copy at the strip
      always_ff @(posedge clk) begin
        strip_valid <= valid_q[INDEX];
        strip_head  <= head_q[INDEX];
      end

      assign increment = strip_valid & (strip_head | ~count_heads);

      // The gate must open in reset too, or the synchronous clear never lands
      cnoc_clock_gate u_gate (
        .clk         (clk),
        .enable      (increment | clear[INDEX] | ~bank_rst_n),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
      );

      // segment_full[s] holds whether segment s is all ones, so a segment
      // steps on the flags of the segments below it and no carry runs through
      // more than one segment in a cycle.
      assign carry[0] = 1'b1;

      for (genvar s = 1; s < NUM_SEGMENTS; s++) begin : g_carry
        assign carry[s] = carry[s-1] & segment_full[s-1];
      end

      // The gate opens only on an increment, a clear or a reset, so the count
      // arm needs no increment term. A clear restarts from 0 and still counts
      // the flit of the same cycle.
      always_ff @(posedge count_clk) begin
        if (!bank_rst_n) begin
          value        <= '0;
          segment_full <= '0;
        end else if (clear[INDEX]) begin
          value        <= COUNTER_WIDTH'(increment);
          segment_full <= '0;
        end else begin
          for (int s = 0; s < NUM_SEGMENTS; s++) begin
            if (carry[s]) begin
              value[SEGMENT_WIDTH*s +: SEGMENT_WIDTH] <= value[SEGMENT_WIDTH*s +: SEGMENT_WIDTH] + 1'b1;
            end
          end
          for (int s = 0; s < NUM_SEGMENTS - 1; s++) begin
            if (carry[s]) begin
              segment_full[s] <= (value[SEGMENT_WIDTH*s +: SEGMENT_WIDTH] == SEGMENT_LAST);
            end
          end
        end
      end

      assign count[j] = value;
      assign pick[j]  = snapshot_select[INDEX];

`ifndef SYNTHESIS
      for (genvar s = 0; s < NUM_SEGMENTS - 1; s++) begin : g_check_full
        a_segment_full : assert property (@(posedge clk)
          checking |-> segment_full[s] == (&value[SEGMENT_WIDTH*s +: SEGMENT_WIDTH]));
      end

      // The snapshot two cycles after a select must hold the value of the
      // select cycle. The probes are plain registers because $past of this
      // gated-clock value gave false failures in Verilator.
      logic [1:0]               probe_select;
      logic [COUNTER_WIDTH-1:0] probe_value [2];

      always @(posedge clk) begin
        probe_select   <= {probe_select[0], snapshot_select[INDEX]} & {2{checking}};
        probe_value[0] <= value;
        probe_value[1] <= probe_value[0];
      end

      a_snapshot_value : assert property (@(posedge clk)
        checking && probe_select[1] |-> snapshot == probe_value[1]);
`endif
    end

    // First level of the snapshot multiplexer
    always_comb begin
      part_next = '0;
      for (int j = 0; j < GROUP_SIZE; j++) begin
        part_next = part_next | (count[j] & {COUNTER_WIDTH{pick[j]}});
      end
    end

    cnoc_clock_gate u_part_gate (
      .clk         (clk),
      .enable      (|pick),
      .test_enable (scan_en),
      .gated_clk   (part_clk)
    );

    always_ff @(posedge part_clk) begin
      part <= part_next;
    end

    assign group_part[g] = part;
    assign group_read[g] = |pick;
  end

  // ---------------------------------------------------------------------------
  // Snapshot
  // ---------------------------------------------------------------------------

  // The counters' values of cycle T wait one cycle in the group registers,
  // and snapshot_pick marks in T + 1 the group that was read in T.
  logic [NUM_GROUPS-1:0]    snapshot_pick;
  logic [COUNTER_WIDTH-1:0] snapshot_next;
  logic                     snapshot_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_pick <= '0;
    end else begin
      snapshot_pick <= group_read;
    end
  end

  always_comb begin
    snapshot_next = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      snapshot_next = snapshot_next | (group_part[g] & {COUNTER_WIDTH{snapshot_pick[g]}});
    end
  end

  cnoc_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (|snapshot_pick),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= snapshot_next;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  a_select_one_hot : assert property (@(posedge clk)
    checking |-> $onehot0(snapshot_select));
`endif

endmodule
