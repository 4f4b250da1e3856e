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
  output logic [NUM_COUNTERS-1:0] snapshot_select
);

  localparam logic [1:0] OP_SNAPSHOT       = 2'd0;
  localparam logic [1:0] OP_CLEAR          = 2'd1;
  localparam logic [1:0] OP_SNAPSHOT_CLEAR = 2'd2;
  localparam logic [1:0] OP_SET_MODE       = 2'd3;

  logic       req_sync;
  logic       armed;
  logic       issue;
  logic [2:0] command_step;
  logic       mode_write;
  logic       mode_value;
  logic       do_clear;
  logic       do_snapshot;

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
  // command_step marks the cycles T, T + 1 and T + 2 of a command.
  assign issue       = req_sync & ~command_ack & armed & ~|command_step;
  assign do_clear    = (command_op == OP_CLEAR) | (command_op == OP_SNAPSHOT_CLEAR);
  assign do_snapshot = (command_op == OP_SNAPSHOT) | (command_op == OP_SNAPSHOT_CLEAR);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed           <= 1'b0;
      command_step    <= '0;
      clear           <= '0;
      snapshot_select <= '0;
      mode_write      <= 1'b0;
    end else begin
      armed           <= armed | ~req_sync;
      command_step    <= {command_step[1:0], issue};
      mode_write      <= issue & (command_op == OP_SET_MODE);
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        clear[i]           <= issue & do_clear & (command_index == INDEX_WIDTH'(i));
        snapshot_select[i] <= issue & do_snapshot & (command_index == INDEX_WIDTH'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      mode_value <= command_mode;
    end
  end

  // ---------------------------------------------------------------------------
  // Mode, acknowledge, status
  // ---------------------------------------------------------------------------

  // The snapshot register loads at the end of T + 1 and the acknowledge rises
  // at the end of T + 2, so the APB side samples a snapshot that has settled
  // for a cycle. count_heads changes at the end of T, ahead of both.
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
      end else if (command_step[2]) begin
        command_ack <= 1'b1;
      end
      fabric_active <= 1'b1;
    end
  end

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

  a_one_op_per_request : assert property (@(posedge clk)
    checking && (|command_step) |-> !issue);
  a_clear_one_hot : assert property (@(posedge clk)
    checking |-> $onehot0(clear));
  a_select_with_step : assert property (@(posedge clk)
    checking && (|snapshot_select) |-> command_step[0]);
`endif

endmodule
