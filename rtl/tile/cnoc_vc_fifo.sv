// ============================================================================
// cnoc_vc_fifo.sv : flit buffer of one virtual channel
// ============================================================================

module cnoc_vc_fifo
  import cnoc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,
  input  logic                                   write,
  input  logic [ENTRY_WIDTH-1:0]                 write_entry,
  input  logic                                   allocate,
  output logic [COUNT_WIDTH-1:0]                 count,
  output logic                                   has_flit,
  output logic [FIFO_DEPTH-1:0]                  front_select,
  output logic                                   front_head,
  output logic                                   front_tail,
  output logic [DEST_WIDTH-1:0]                  front_dest,
  output logic [FIFO_DEPTH-1:0][ENTRY_WIDTH-1:0] entries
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

  logic [FIFO_DEPTH-1:0] write_select;
  logic [FIFO_DEPTH-1:0] entry_clk;

  // Pointers and count
  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= FIFO_DEPTH'(1);
    end else if (write) begin
      write_select <= {write_select[FIFO_DEPTH-2:0], write_select[FIFO_DEPTH-1]};
    end
  end

  // The front moves at allocation, one cycle before the entry is read, so the
  // input port keeps the read select of the granted entry in its own register.
  always_ff @(posedge clk) begin
    if (reset) begin
      front_select <= FIFO_DEPTH'(1);
    end else if (allocate) begin
      front_select <= {front_select[FIFO_DEPTH-2:0], front_select[FIFO_DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else if (write && !allocate) begin
      count <= count + COUNT_WIDTH'(1);
    end else if (allocate && !write) begin
      count <= count - COUNT_WIDTH'(1);
    end
  end

  assign has_flit = (count != '0);

  // Entries
  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    cnoc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write & write_select[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [ENTRY_WIDTH-1:0] storage;

    always_ff @(posedge entry_clk[e]) begin
      storage <= write_entry;
    end

    assign entries[e] = storage;
  end

  // Front header
  always_comb begin
    front_head = 1'b0;
    front_tail = 1'b0;
    front_dest = '0;
    for (int e = 0; e < FIFO_DEPTH; e++) begin
      front_head = front_head | (front_select[e] & entries[e][ENTRY_HEAD]);
      front_tail = front_tail | (front_select[e] & entries[e][ENTRY_TAIL]);
      front_dest = front_dest | ({DEST_WIDTH{front_select[e]}} & entries[e][ENTRY_DEST +: DEST_WIDTH]);
    end
  end

  // Invariants
  assert property (@(posedge clk) checking |-> (!(write && count == COUNT_WIDTH'(FIFO_DEPTH))));
  assert property (@(posedge clk) checking |-> (!(allocate && !has_flit)));

endmodule
