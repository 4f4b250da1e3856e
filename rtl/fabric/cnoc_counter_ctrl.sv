// ============================================================================
// cnoc_counter_ctrl.sv : fabric side of the counter command handshake
// ============================================================================

module cnoc_counter_ctrl #(
  parameter int unsigned NUM_COUNTERS = 48,
  parameter int unsigned INDEX_WIDTH  = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // From the APB clock domain, fields held stable while command_req is high
  input  logic                    command_req,
  input  logic [1:0]              command_op,
  input  logic [INDEX_WIDTH-1:0]  command_index,
  input  logic                    command_mode,
  output logic                    command_ack,

  output logic                    fabric_active,
  output logic                    count_heads,

  output logic [NUM_COUNTERS-1:0] clear,
  output logic                    snapshot_enable,
  output logic [INDEX_WIDTH-1:0]  snapshot_index
);

  localparam logic [1:0] OP_SNAPSHOT       = 2'd0;
  localparam logic [1:0] OP_CLEAR          = 2'd1;
  localparam logic [1:0] OP_SNAPSHOT_CLEAR = 2'd2;
  localparam logic [1:0] OP_SET_MODE       = 2'd3;

  logic req_sync;
  logic armed;
  logic issue;
  logic command_valid;
  logic command_done;
  logic mode_write;
  logic mode_value;
  logic do_clear;
  logic do_snapshot;

  // ---------------------------------------------------------------------------
  // Request synchronizer
  // ---------------------------------------------------------------------------

  cnoc_sync u_req_sync (
    .clk (clk),
    .d   (command_req),
    .q   (req_sync)
  );

  // ---------------------------------------------------------------------------
  // Issue and decode
  // ---------------------------------------------------------------------------

  // armed stays low after reset until the request is seen low, so a request
  // cut by a fabric reset is not carried out when the reset ends.
  assign issue       = req_sync & ~command_ack & armed & ~command_valid & ~command_done;
  assign do_clear    = (command_op == OP_CLEAR) | (command_op == OP_SNAPSHOT_CLEAR);
  assign do_snapshot = (command_op == OP_SNAPSHOT) | (command_op == OP_SNAPSHOT_CLEAR);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed           <= 1'b0;
      command_valid   <= 1'b0;
      command_done    <= 1'b0;
      clear           <= '0;
      snapshot_enable <= 1'b0;
      mode_write      <= 1'b0;
    end else begin
      armed           <= armed | ~req_sync;
      command_valid   <= issue;
      command_done    <= command_valid;
      snapshot_enable <= issue & do_snapshot;
      mode_write      <= issue & (command_op == OP_SET_MODE);
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        clear[i] <= issue & do_clear & (command_index == INDEX_WIDTH'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      snapshot_index <= command_index;
      mode_value     <= command_mode;
    end
  end

  // ---------------------------------------------------------------------------
  // Mode, acknowledge, status
  // ---------------------------------------------------------------------------

  // count_heads changes one cycle ahead of command_ack, so the APB side never
  // sees the acknowledge before the new mode.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_heads   <= 1'b0;
      command_ack   <= 1'b0;
      fabric_active <= 1'b0;
    end else begin
      if (mode_write) begin
        count_heads <= mode_value;
      end
      if (!req_sync) begin
        command_ack <= 1'b0;
      end else if (command_done) begin
        command_ack <= 1'b1;
      end
      fabric_active <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  // Checks start after the first reset, so a random power-up state is not
  // reported as a fault. The enable is sampled with the clock, because a
  // disable condition would see the values after the edge.
  bit checks_on;

  initial begin
    checks_on = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      checks_on <= 1'b1;
    end
  end

  logic checking;

  assign checking = checks_on & (rst_n === 1'b1);

  a_one_op_per_request : assert property (@(posedge clk)
    checking && (command_valid || command_done) |-> !issue);
  a_clear_one_hot : assert property (@(posedge clk)
    checking |-> $onehot0(clear));
`endif

endmodule
