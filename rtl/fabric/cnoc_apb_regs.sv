// ============================================================================
// cnoc_apb_regs.sv : APB register block, pclk domain
// ============================================================================

module cnoc_apb_regs #(
  parameter int unsigned NUM_COUNTERS  = 48,
  parameter int unsigned COUNTER_WIDTH = 48,
  parameter int unsigned INDEX_WIDTH   = 6
) (
  input  logic                          pclk,
  input  logic                          rst_n,

  input  logic [11:0]                   apb_paddr,
  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [31:0]                   apb_pwdata,
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr,

  // Fabric clock domain
  output logic                          command_req,
  output logic [1:0]                    command_op,
  output logic [INDEX_WIDTH-1:0]        command_index,
  output logic                          command_mode,
  input  logic                          command_ack,
  input  logic                          fabric_active,
  input  logic                          count_heads,
  input  logic [COUNTER_WIDTH-1:0]      snapshot
);

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [31:0] ID_VALUE = 32'h434E_4F43;

  localparam logic [9:0] WORD_ID      = 10'h000;
  localparam logic [9:0] WORD_STATUS  = 10'h001;
  localparam logic [9:0] WORD_COMMAND = 10'h002;
  localparam logic [9:0] WORD_SNAP_LO = 10'h003;
  localparam logic [9:0] WORD_SNAP_HI = 10'h004;

  localparam logic [1:0] OP_SNAPSHOT       = 2'd0;
  localparam logic [1:0] OP_SNAPSHOT_CLEAR = 2'd2;
  localparam logic [1:0] OP_SET_MODE       = 2'd3;

  // ===========================================================================
  // Synchronizers from the fabric clock domain
  // ===========================================================================

  logic ack_sync;
  logic active_sync;
  logic heads_sync;

  cnoc_sync u_ack_sync (
    .clk (pclk),
    .d   (command_ack),
    .q   (ack_sync)
  );

  cnoc_sync u_active_sync (
    .clk (pclk),
    .d   (fabric_active),
    .q   (active_sync)
  );

  cnoc_sync u_heads_sync (
    .clk (pclk),
    .d   (count_heads),
    .q   (heads_sync)
  );

  // ===========================================================================
  // Access decode
  // ===========================================================================

  logic [9:0]               word;
  logic                     start;
  logic                     access_done;
  logic                     mapped;
  logic                     read_only;
  logic                     command_write;
  logic                     index_bad;
  logic                     command_bad;
  logic [31:0]              read_value;
  logic [COUNTER_WIDTH-1:0] snap_q;
  logic                     ready_q;
  logic                     unused_bits;

  assign unused_bits   = ^{apb_paddr[1:0], apb_pwdata[31:17], apb_pwdata[15:14], apb_pwdata[7:2]};
  assign word          = apb_paddr[11:2];
  // An access is taken in its setup phase, or in its access phase when the
  // setup phase fell while the block was still held in reset.
  assign start         = apb_psel & ~ready_q;
  assign access_done   = apb_psel & apb_penable & apb_pready;
  assign mapped        = (word <= WORD_SNAP_HI);
  assign read_only     = mapped & (word != WORD_COMMAND);
  assign command_write = apb_pwrite & (word == WORD_COMMAND);
  assign index_bad     = (apb_pwdata[1:0] != OP_SET_MODE) & (apb_pwdata[13:8] > INDEX_WIDTH'(NUM_COUNTERS - 1));
  assign command_bad   = index_bad | ~active_sync;

  always_comb begin
    case (word)
      WORD_ID:      read_value = ID_VALUE;
      WORD_STATUS:  read_value = {30'd0, heads_sync, active_sync};
      WORD_SNAP_LO: read_value = snap_q[31:0];
      WORD_SNAP_HI: read_value = {{(64 - COUNTER_WIDTH){1'b0}}, snap_q[COUNTER_WIDTH-1:32]};
      default:      read_value = 32'd0;
    endcase
  end

  // ===========================================================================
  // Response and command handshake
  // ===========================================================================

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK_LOW,
    REQUEST
  } command_state_t;

  command_state_t state;
  logic           error_q;
  logic [31:0]    rdata_q;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state       <= IDLE;
      ready_q     <= 1'b0;
      error_q     <= 1'b0;
      rdata_q     <= '0;
      command_req <= 1'b0;
      snap_q      <= '0;
    end else begin
      if (access_done) begin
        ready_q <= 1'b0;
        error_q <= 1'b0;
        rdata_q <= '0;
      end

      case (state)
        IDLE: begin
          if (start && command_write && !command_bad) begin
            state <= WAIT_ACK_LOW;
          end else if (start) begin
            ready_q <= 1'b1;
            error_q <= ~mapped | (apb_pwrite & read_only) | (command_write & command_bad);
            rdata_q <= apb_pwrite ? 32'd0 : read_value;
          end
        end

        // The previous acknowledge must be gone before a new request starts
        WAIT_ACK_LOW: begin
          if (!active_sync) begin
            state   <= IDLE;
            ready_q <= 1'b1;
            error_q <= 1'b1;
          end else if (!ack_sync) begin
            state       <= REQUEST;
            command_req <= 1'b1;
          end
        end

        // An acknowledge seen together with a fabric reset still completes,
        // because the operation was carried out before the reset.
        REQUEST: begin
          if (ack_sync) begin
            state       <= IDLE;
            command_req <= 1'b0;
            ready_q     <= 1'b1;
            if (command_op == OP_SNAPSHOT || command_op == OP_SNAPSHOT_CLEAR) begin
              snap_q <= snapshot;
            end
          end else if (!active_sync) begin
            state       <= IDLE;
            command_req <= 1'b0;
            ready_q     <= 1'b1;
            error_q     <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Command fields are loaded when the access is taken, one cycle or more before
  // the request rises, and held until the next command. They take no reset:
  // an APB reset is asserted asynchronously to pclk and can reach the request
  // register and the fields in different edges, and the counter control reads
  // the fields only while the request is high, so they must hold through it.
  always_ff @(posedge pclk) begin
    if (state == IDLE && start && command_write && !command_bad) begin
      command_op    <= apb_pwdata[1:0];
      command_index <= apb_pwdata[13:8];
      command_mode  <= apb_pwdata[16];
    end
  end

  // The synchronizer asserts its reset at once, so gating with it holds the
  // outputs at 0 from the first cycle of an APB reset.
  assign apb_pready  = ready_q & rst_n;
  assign apb_pslverr = error_q & rst_n;
  assign apb_prdata  = rdata_q & {32{rst_n}};

endmodule
