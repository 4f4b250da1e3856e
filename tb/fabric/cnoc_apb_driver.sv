// ============================================================================
// cnoc_apb_driver.sv : APB3 master and bus monitor
// ============================================================================

module cnoc_apb_driver
  import cnoc_fabric_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] apb_paddr,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  localparam int WAIT_LIMIT = 200;

  typedef enum int {PHASE_IDLE, PHASE_SETUP, PHASE_ACCESS} phase_e;

  phase_e      phase;
  bit          garbage;
  int unsigned rng;

  // Request from the calling task and its result
  bit          request;
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  bit          done;
  logic [31:0] result_data;
  bit          result_error;
  bit          result_aborted;
  int          result_waits;

  // Second transfer of a back-to-back pair, whose setup phase follows the
  // first transfer's last access cycle with no idle cycle between them
  bit          chained;
  bit          chain_write;
  logic [11:0] chain_address;
  logic [31:0] chain_data;
  logic [31:0] first_data;
  bit          first_error;
  int          first_waits;

  bit          reset_seen;
  int          low_edges;

  initial begin
    phase       = PHASE_IDLE;
    garbage     = 0;
    rng         = 32'h2468_ACE1;
    request     = 0;
    chained     = 0;
    done        = 0;
    reset_seen  = 0;
    low_edges   = 0;
    apb_paddr   = '0;
    apb_psel    = 0;
    apb_penable = 0;
    apb_pwrite  = 0;
    apb_pwdata  = '0;
  end

  // ==========================================================================
  // Transfers
  // ==========================================================================
  // The master is reset with the slave, so presetn ends an access at once
  // and the caller sees it as aborted.

  always @(posedge pclk or negedge presetn) begin
    if (garbage) begin
      apb_psel    <= next_random(rng) % 2;
      apb_penable <= next_random(rng) % 2;
      apb_pwrite  <= next_random(rng) % 2;
      apb_paddr   <= 12'(next_random(rng));
      apb_pwdata  <= next_random(rng);
    end else if (!presetn) begin
      apb_psel    <= 0;
      apb_penable <= 0;
      if (phase != PHASE_IDLE || request) begin
        result_aborted = 1;
        request        = 0;
        chained        = 0;
        phase          = PHASE_IDLE;
        done           = 1;
      end
    end else begin
      case (phase)
        PHASE_IDLE: begin
          apb_psel    <= 0;
          apb_penable <= 0;
          if (request) begin
            request     = 0;
            apb_psel    <= 1;
            apb_pwrite  <= request_write;
            apb_paddr   <= request_address;
            apb_pwdata  <= request_write ? request_data : 32'hDEAD_BEEF;
            result_waits = 0;
            phase       = PHASE_SETUP;
          end
        end
        PHASE_SETUP: begin
          apb_penable <= 1;
          phase       = PHASE_ACCESS;
        end
        default: begin
          if (apb_pready === 1'b1) begin
            result_data    = apb_prdata;
            result_error   = apb_pslverr;
            result_aborted = 0;
            if ($isunknown({apb_prdata, apb_pslverr})) begin
              fail($sformatf("APB: unknown read data or error at 0x%03h", request_address));
            end
            if (chained) begin
              chained         = 0;
              first_data      = result_data;
              first_error     = result_error;
              first_waits     = result_waits;
              request_address = chain_address;
              apb_penable     <= 0;
              apb_pwrite      <= chain_write;
              apb_paddr       <= chain_address;
              apb_pwdata      <= chain_write ? chain_data : 32'hDEAD_BEEF;
              result_waits    = 0;
              phase           = PHASE_SETUP;
            end else begin
              apb_psel    <= 0;
              apb_penable <= 0;
              phase       = PHASE_IDLE;
              done        = 1;
            end
          end else begin
            result_waits++;
            if (result_waits > WAIT_LIMIT) begin
              fail($sformatf("APB: access to 0x%03h never completed", request_address));
              result_aborted = 1;
              apb_psel    <= 0;
              apb_penable <= 0;
              phase       = PHASE_IDLE;
              done        = 1;
            end
          end
        end
      endcase
    end
  end

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit slverr, output int waits,
                        output bit aborted);
    request_write   = write;
    request_address = address;
    request_data    = wdata;
    result_data     = '0;
    result_error    = 0;
    result_aborted  = 0;
    done            = 0;
    if (!presetn) begin
      aborted = 1;
      rdata   = '0;
      slverr  = 0;
      waits   = 0;
      return;
    end
    request = 1;
    wait (done);
    rdata   = result_data;
    slverr  = result_error;
    waits   = result_waits;
    aborted = result_aborted;
  endtask

  // Two writes back to back. The first one's results come back in the
  // first_* variables, the second one's as for access().
  task automatic write_pair(input logic [11:0] address, input logic [31:0] wdata,
                            input logic [11:0] second_address, input logic [31:0] second_wdata,
                            output bit slverr, output int waits, output bit second_slverr,
                            output int second_waits, output bit aborted);
    logic [31:0] rdata;
    chain_write   = 1;
    chain_address = second_address;
    chain_data    = second_wdata;
    chained       = 1;
    access(1, address, wdata, rdata, second_slverr, second_waits, aborted);
    chained = 0;
    slverr  = first_error;
    waits   = first_waits;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] rdata, output bit slverr);
    int waits;
    bit aborted;
    access(0, address, '0, rdata, slverr, waits, aborted);
    if (aborted) begin
      fail($sformatf("APB: read of 0x%03h aborted", address));
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] wdata, output bit slverr);
    logic [31:0] rdata;
    int          waits;
    bit          aborted;
    access(1, address, wdata, rdata, slverr, waits, aborted);
    if (aborted) begin
      fail($sformatf("APB: write of 0x%03h aborted", address));
    end
  endtask

  // ==========================================================================
  // Monitor
  // ==========================================================================

  always @(posedge pclk) begin
    if (!presetn) begin
      low_edges++;
      reset_seen = 1;
    end else begin
      low_edges = 0;
    end
    if (judging && reset_seen && low_edges >= 2
        && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== '0)) begin
      fail("APB: pready, pslverr or prdata active during presetn");
    end
    if (judging && reset_seen && presetn && $isunknown({apb_pready, apb_pslverr})) begin
      fail("APB: unknown pready or pslverr");
    end
  end

endmodule
