// ============================================================================
// cnoc_flit_counters.sv : per-port flit and packet counters
// ============================================================================

module cnoc_flit_counters #(
  parameter int unsigned NUM_COUNTERS  = 48,
  parameter int unsigned COUNTER_WIDTH = 48,
  parameter int unsigned INDEX_WIDTH   = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic [NUM_COUNTERS-1:0]  tap_valid,
  input  logic [NUM_COUNTERS-1:0]  tap_head,
  input  logic                     count_heads,

  input  logic [NUM_COUNTERS-1:0]  clear,
  input  logic                     snapshot_enable,
  input  logic [INDEX_WIDTH-1:0]   snapshot_index,
  output logic [COUNTER_WIDTH-1:0] snapshot
);

  // ---------------------------------------------------------------------------
  // Channel taps
  // ---------------------------------------------------------------------------

  logic [NUM_COUNTERS-1:0] valid_q;
  logic [NUM_COUNTERS-1:0] head_q;
  logic [NUM_COUNTERS-1:0] increment;

  // The taps sit beside the tiles and take no reset, because every tapped
  // channel is held idle while the fabric is in reset.
  always_ff @(posedge clk) begin
    valid_q <= tap_valid;
    head_q  <= tap_head;
  end

  assign increment = valid_q & (head_q | {NUM_COUNTERS{~count_heads}});

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // Unused select codes read 0, so the snapshot mux is fully defined
  logic [COUNTER_WIDTH-1:0] count [2**INDEX_WIDTH];

  for (genvar i = NUM_COUNTERS; i < 2**INDEX_WIDTH; i++) begin : g_spare
    assign count[i] = '0;
  end

  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : g_counter
    logic                     count_clk;
    logic [COUNTER_WIDTH-1:0] value;
    logic [COUNTER_WIDTH-1:0] next_value;

    // The gate must open in reset too, or the synchronous clear never lands
    cnoc_clock_gate u_gate (
      .clk         (clk),
      .enable      (increment[i] | clear[i] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    // The gate opens only on an increment, a clear or a reset, so the plain
    // +1 arm needs no increment term and keeps the clear off the carry chain.
    // A clear restarts from 0 and still counts the flit of the same cycle.
    assign next_value = clear[i] ? COUNTER_WIDTH'(increment[i]) : value + COUNTER_WIDTH'(1);

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= next_value;
      end
    end

    assign count[i] = value;
  end

  // ---------------------------------------------------------------------------
  // Snapshot
  // ---------------------------------------------------------------------------

  logic snapshot_clk;

  cnoc_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_enable),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= count[snapshot_index];
  end

endmodule
