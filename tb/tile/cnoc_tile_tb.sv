// ============================================================================
// cnoc_tile_tb.sv : self-checking router tile testbench
// ============================================================================

`timescale 1ns/1ps

module cnoc_tile_tb;

  import cnoc_pkg::*;
  import cnoc_ref_pkg::*;
  import cnoc_tile_tb_pkg::*;
  import cnoc_tile_bench_pkg::*;

  // ==========================================================================
  // Clock, reset and pins
  // ==========================================================================

  real            period_ns;
  logic           clk;
  cnoc_tile_bench bench;

  // The clock period comes from the last plusarg of the sign-off runs
  initial begin
    period_ns = 0.7407;
    void'($value$plusargs("period_ns=%f", period_ns));
    bench = new(period_ns);
    fork
      bench.run_test();
    join_none
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  logic        rst_n;
  straps_t     straps;
  flit_t       in_flit [5];
  logic [7:0]  in_cong [4];
  logic [2:0]  out_credit [5];
  wire flit_t  out_flit [5];
  wire [2:0]   in_credit [5];
  wire [7:0]   out_cong [4];
  wire [3:0]   scan_out;

  initial begin
    rst_n  = 1'b0;
    straps = '0;
    for (int port = 0; port < 5; port++) begin
      in_flit[port]    = '0;
      out_credit[port] = '0;
    end
    for (int port = 0; port < 4; port++) begin
      in_cong[port] = '0;
    end
  end

  // ==========================================================================
  // Router tile
  // ==========================================================================

  cnoc_tile dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (4'b0),
    .scan_out         (scan_out),
    .node_x           (straps.node_x),
    .node_y           (straps.node_y),
    .ring0_dir        (straps.ring_dir[0]),
    .ring1_dir        (straps.ring_dir[1]),
    .ring2_dir        (straps.ring_dir[2]),
    .ring3_dir        (straps.ring_dir[3]),
    .ring0_in_valid   (in_flit[0].valid),
    .ring0_in_vc      (in_flit[0].vc),
    .ring0_in_head    (in_flit[0].head),
    .ring0_in_tail    (in_flit[0].tail),
    .ring0_in_error   (in_flit[0].error),
    .ring0_in_dest    (in_flit[0].dest),
    .ring0_in_data    (in_flit[0].data),
    .ring0_in_cong    (in_cong[0]),
    .ring0_in_credit  (in_credit[0]),
    .ring0_out_valid  (out_flit[0].valid),
    .ring0_out_vc     (out_flit[0].vc),
    .ring0_out_head   (out_flit[0].head),
    .ring0_out_tail   (out_flit[0].tail),
    .ring0_out_error  (out_flit[0].error),
    .ring0_out_dest   (out_flit[0].dest),
    .ring0_out_data   (out_flit[0].data),
    .ring0_out_cong   (out_cong[0]),
    .ring0_out_credit (out_credit[0]),
    .ring1_in_valid   (in_flit[1].valid),
    .ring1_in_vc      (in_flit[1].vc),
    .ring1_in_head    (in_flit[1].head),
    .ring1_in_tail    (in_flit[1].tail),
    .ring1_in_error   (in_flit[1].error),
    .ring1_in_dest    (in_flit[1].dest),
    .ring1_in_data    (in_flit[1].data),
    .ring1_in_cong    (in_cong[1]),
    .ring1_in_credit  (in_credit[1]),
    .ring1_out_valid  (out_flit[1].valid),
    .ring1_out_vc     (out_flit[1].vc),
    .ring1_out_head   (out_flit[1].head),
    .ring1_out_tail   (out_flit[1].tail),
    .ring1_out_error  (out_flit[1].error),
    .ring1_out_dest   (out_flit[1].dest),
    .ring1_out_data   (out_flit[1].data),
    .ring1_out_cong   (out_cong[1]),
    .ring1_out_credit (out_credit[1]),
    .ring2_in_valid   (in_flit[2].valid),
    .ring2_in_vc      (in_flit[2].vc),
    .ring2_in_head    (in_flit[2].head),
    .ring2_in_tail    (in_flit[2].tail),
    .ring2_in_error   (in_flit[2].error),
    .ring2_in_dest    (in_flit[2].dest),
    .ring2_in_data    (in_flit[2].data),
    .ring2_in_cong    (in_cong[2]),
    .ring2_in_credit  (in_credit[2]),
    .ring2_out_valid  (out_flit[2].valid),
    .ring2_out_vc     (out_flit[2].vc),
    .ring2_out_head   (out_flit[2].head),
    .ring2_out_tail   (out_flit[2].tail),
    .ring2_out_error  (out_flit[2].error),
    .ring2_out_dest   (out_flit[2].dest),
    .ring2_out_data   (out_flit[2].data),
    .ring2_out_cong   (out_cong[2]),
    .ring2_out_credit (out_credit[2]),
    .ring3_in_valid   (in_flit[3].valid),
    .ring3_in_vc      (in_flit[3].vc),
    .ring3_in_head    (in_flit[3].head),
    .ring3_in_tail    (in_flit[3].tail),
    .ring3_in_error   (in_flit[3].error),
    .ring3_in_dest    (in_flit[3].dest),
    .ring3_in_data    (in_flit[3].data),
    .ring3_in_cong    (in_cong[3]),
    .ring3_in_credit  (in_credit[3]),
    .ring3_out_valid  (out_flit[3].valid),
    .ring3_out_vc     (out_flit[3].vc),
    .ring3_out_head   (out_flit[3].head),
    .ring3_out_tail   (out_flit[3].tail),
    .ring3_out_error  (out_flit[3].error),
    .ring3_out_dest   (out_flit[3].dest),
    .ring3_out_data   (out_flit[3].data),
    .ring3_out_cong   (out_cong[3]),
    .ring3_out_credit (out_credit[3]),
    .loc_in_valid     (in_flit[4].valid),
    .loc_in_vc        (in_flit[4].vc),
    .loc_in_head      (in_flit[4].head),
    .loc_in_tail      (in_flit[4].tail),
    .loc_in_error     (in_flit[4].error),
    .loc_in_dest      (in_flit[4].dest),
    .loc_in_data      (in_flit[4].data),
    .loc_in_credit    (in_credit[4]),
    .loc_out_valid    (out_flit[4].valid),
    .loc_out_vc       (out_flit[4].vc),
    .loc_out_head     (out_flit[4].head),
    .loc_out_tail     (out_flit[4].tail),
    .loc_out_error    (out_flit[4].error),
    .loc_out_dest     (out_flit[4].dest),
    .loc_out_data     (out_flit[4].data),
    .loc_out_credit   (out_credit[4])
  );

  // ==========================================================================
  // Bench
  // ==========================================================================

  // Every check and every pin update happens once per clock edge; the runs
  // wait for the bench's tick event, so what they change takes effect at the
  // next edge.
  always @(posedge clk) begin
    if (bench != null && bench.running) begin
      bench.pin_rst_n = rst_n;
      for (int port = 0; port < 5; port++) begin
        bench.pin_in_flit[port]   = in_flit[port];
        bench.pin_out_flit[port]  = out_flit[port];
        bench.pin_in_credit[port] = in_credit[port];
      end
      for (int port = 0; port < 4; port++) begin
        bench.pin_in_cong[port]  = in_cong[port];
        bench.pin_out_cong[port] = out_cong[port];
      end
      bench.clock_edge();
      for (int port = 0; port < 5; port++) begin
        in_flit[port]    <= bench.next_in_flit[port];
        out_credit[port] <= bench.next_out_credit[port];
      end
      for (int port = 0; port < 4; port++) begin
        in_cong[port] <= bench.next_in_cong[port];
      end
      rst_n  <= bench.next_rst_n;
      straps <= bench.pin_straps;
      -> bench.tick_event;
    end
  end

endmodule
