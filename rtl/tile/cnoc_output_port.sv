// ============================================================================
// cnoc_output_port.sv : output register, credit counters, held flags
// ============================================================================

module cnoc_output_port
  import cnoc_pkg::*;
#(
  parameter bit IS_LOCAL = 1'b0
) (
  input  logic                       clk,
  input  logic                       reset,

  // Allocation
  input  logic [NUM_VCS-1:0]         consume,
  input  logic [NUM_VCS-1:0]         release_vc,
  input  logic [NUM_VCS-1:0]         taken,
  output logic [NUM_VCS-1:0]         credit_ok,
  output logic [NUM_VCS-1:0]         free,

  // Traversal
  input  logic                       send_valid,
  input  logic [1:0]                 send_vc,
  input  logic [ENTRY_WIDTH-1:0]     send_entry,

  // Link
  output logic                       link_valid,
  output logic [1:0]                 link_vc,
  output logic                       link_head,
  output logic                       link_tail,
  output logic                       link_error,
  output logic [DEST_WIDTH-1:0]      link_dest,
  output logic [DATA_WIDTH-1:0]      link_data,
  input  logic [NUM_VCS-1:0]         link_credit
);

  // Checks start after a reset of three clock edges or more, so neither a
  // random power-up state nor the random contents of a reset synchronizer
  // is reported as a fault
  bit checks_on;
  bit [1:0] reset_edges;
  logic checking;

  initial begin
    checks_on = 1'b0;
    reset_edges = 2'b00;
  end

  always @(posedge clk) begin
    reset_edges <= (reset === 1'b1) ? {reset_edges[0], 1'b1} : 2'b00;
    if (reset === 1'b1 && reset_edges == 2'b11) begin
      checks_on <= 1'b1;
    end
  end

  assign checking = checks_on & (reset === 1'b0);

  // The cluster advertises its own buffer, so the local counters start empty
  localparam logic [CREDIT_WIDTH-1:0] CREDIT_RESET = IS_LOCAL ? '0 : CREDIT_WIDTH'(FIFO_DEPTH);
  localparam logic [CREDIT_WIDTH-1:0] CREDIT_MAX   = IS_LOCAL ? CREDIT_WIDTH'(CREDIT_LIMIT) : CREDIT_WIDTH'(FIFO_DEPTH);

  logic [NUM_VCS-1:0]                    credit_in;
  logic [NUM_VCS-1:0][CREDIT_WIDTH-1:0]  credits;
  logic [NUM_VCS-1:0]                    held;

  // Credit input register
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_in <= '0;
    end else begin
      credit_in <= link_credit;
    end
  end

  // Credit counters and held flags
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
    logic at_least_two;
    logic exactly_one;

    logic [CREDIT_WIDTH-1:0] credits_kept;
    logic [CREDIT_WIDTH-1:0] credits_spent;

    // Both outcomes are formed from early terms, so consume only selects
    assign credits_kept  = credits[v] + CREDIT_WIDTH'(credit_in[v]);
    assign credits_spent = credit_in[v] ? credits[v] : credits[v] - CREDIT_WIDTH'(1);

    always_ff @(posedge clk) begin
      if (reset) begin
        credits[v] <= CREDIT_RESET;
      end else begin
        credits[v] <= consume[v] ? credits_spent : credits_kept;
      end
    end

    // Nonzero flag kept in its own register to take the count compare off the
    // allocation path. Only the late consume term is left behind the register.
    // The flag also takes the credit pins, so that a credit in the input
    // register is usable in the same cycle and a direct link keeps its 6-cycle
    // loop. The counter still counts from the input register.
    assign at_least_two = (credits[v] > CREDIT_WIDTH'(1));
    assign exactly_one  = (credits[v] == CREDIT_WIDTH'(1));

    always_ff @(posedge clk) begin
      if (reset) begin
        credit_ok[v] <= (CREDIT_RESET != '0);
      end else begin
        credit_ok[v] <= link_credit[v]
                      | at_least_two
                      | (credit_in[v] & exactly_one)
                      | ((credit_in[v] | exactly_one) & ~consume[v]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        held[v] <= 1'b0;
      end else if (release_vc[v]) begin
        held[v] <= 1'b0;
      end else if (taken[v]) begin
        held[v] <= 1'b1;
      end
    end

    assign free[v] = ~held[v] & credit_ok[v];

    // Invariants
    assert property (@(posedge clk) checking |-> (!(consume[v] && !credit_ok[v])));
    assert property (@(posedge clk) checking |-> (!(credit_in[v] && !consume[v] && credits[v] == CREDIT_MAX)));
    assert property (@(posedge clk) checking |-> (!(taken[v] && held[v])));
    assert property (@(posedge clk) checking |-> (credit_ok[v] == (credit_in[v] || credits[v] != '0)));
  end

  // Output register
  always_ff @(posedge clk) begin
    if (reset) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= send_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_vc    <= send_vc;
    link_head  <= send_entry[ENTRY_HEAD];
    link_tail  <= send_entry[ENTRY_TAIL];
    link_error <= send_entry[ENTRY_ERROR];
    link_dest  <= send_entry[ENTRY_DEST +: DEST_WIDTH];
    link_data  <= send_entry[DATA_WIDTH-1:0];
  end

endmodule
