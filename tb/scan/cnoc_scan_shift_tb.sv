// ============================================================================
// cnoc_scan_shift_tb.sv : shift a random pattern through every chain
// ============================================================================

`timescale 1ns/1ps

module cnoc_scan_shift_tb;

  import scan_chain_pkg::*;

  localparam real         PERIOD_NS = 10.0;
  localparam int unsigned MARGIN    = 64;

  function automatic int unsigned longest();
    int unsigned length = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (LENGTH[c] > length) begin
        length = LENGTH[c];
      end
    end
    return length;
  endfunction

  localparam int unsigned CYCLES = longest() + MARGIN;

  logic              clk;
  logic              scan_en;
  logic              test_mode;
  logic              reset_n;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_dut u_scan_dut (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .reset_n   (reset_n),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  // pattern[c][n] is the bit on scan_in[c] before rising edge n. After edge n
  // the chain's last flop holds the bit of edge n - LENGTH + 1, inverted when
  // the chain holds an odd number of inversions.
  bit          pattern    [CHAINS][CYCLES+1];
  int unsigned checked    [CHAINS];
  int unsigned mismatches [CHAINS];
  int unsigned unknown    [CHAINS];
  int          first_bad  [CHAINS];
  int unsigned seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Resets stay asserted, since test mode must keep them off the chains
    scan_en   = 1'b1;
    test_mode = 1'b1;
    reset_n   = 1'b0;
    scan_in   = '0;
    for (int c = 0; c < CHAINS; c++) begin
      checked[c]    = 0;
      mismatches[c] = 0;
      unknown[c]    = 0;
      first_bad[c]  = -1;
    end

    for (int n = 1; n <= CYCLES; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        pattern[c][n] = 1'($urandom);
        scan_in[c]    = pattern[c][n];
      end
      @(posedge clk);
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (n >= LENGTH[c]) begin
          logic expected;
          expected = pattern[c][n - LENGTH[c] + 1] ^ INVERT[c];
          checked[c]++;
          if ($isunknown(scan_out[c])) begin
            unknown[c]++;
          end
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (first_bad[c] < 0) begin
              first_bad[c] = n;
            end
          end
        end
      end
    end

    // -------------------------------------------------------------------------
    // Verdict
    // -------------------------------------------------------------------------

    begin
      int unsigned failed;
      failed = 0;
      $display("%6s %7s %7s %8s %11s %8s %9s", "chain", "flops", "invert", "checked", "mismatches", "unknown", "first");
      for (int c = 0; c < CHAINS; c++) begin
        $display("%6d %7d %7d %8d %11d %8d %9d", c, LENGTH[c], INVERT[c], checked[c], mismatches[c],
                 unknown[c], first_bad[c]);
        if (mismatches[c] != 0 || checked[c] != CYCLES - LENGTH[c] + 1) begin
          failed++;
        end
      end
      if (failed != 0) begin
        $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      end else begin
        $display("SCAN SHIFT PASS: %0d chains, %0d cycles at %.1f ns", CHAINS, CYCLES, PERIOD_NS);
      end
    end
    $finish;
  end

endmodule
