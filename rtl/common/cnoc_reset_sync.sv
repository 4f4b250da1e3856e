// ============================================================================
// cnoc_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module cnoc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan shift must never see a reset, so test mode holds it released
  assign rst_sync_n = stage2 | test_mode;

endmodule
