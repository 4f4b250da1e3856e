// ============================================================================
// cnoc_tile_probe.sv : pin recorder of each tile copy
// ============================================================================

`timescale 1ns/1ps

module cnoc_tile_probe
  import cnoc_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic [1:0]            node_x,
  input logic                  node_y,
  input logic [1:0]            ring0_dir,
  input logic [1:0]            ring1_dir,
  input logic [1:0]            ring2_dir,
  input logic [1:0]            ring3_dir,
  input logic                  ring0_in_valid,
  input logic [1:0]            ring0_in_vc,
  input logic                  ring0_in_head,
  input logic                  ring0_in_tail,
  input logic                  ring0_in_error,
  input logic [2:0]            ring0_in_dest,
  input logic [127:0]          ring0_in_data,
  input logic [7:0]            ring0_in_cong,
  input logic [2:0]            ring0_in_credit,
  input logic                  ring0_out_valid,
  input logic [1:0]            ring0_out_vc,
  input logic                  ring0_out_head,
  input logic                  ring0_out_tail,
  input logic                  ring0_out_error,
  input logic [2:0]            ring0_out_dest,
  input logic [127:0]          ring0_out_data,
  input logic [7:0]            ring0_out_cong,
  input logic [2:0]            ring0_out_credit,
  input logic                  ring1_in_valid,
  input logic [1:0]            ring1_in_vc,
  input logic                  ring1_in_head,
  input logic                  ring1_in_tail,
  input logic                  ring1_in_error,
  input logic [2:0]            ring1_in_dest,
  input logic [127:0]          ring1_in_data,
  input logic [7:0]            ring1_in_cong,
  input logic [2:0]            ring1_in_credit,
  input logic                  ring1_out_valid,
  input logic [1:0]            ring1_out_vc,
  input logic                  ring1_out_head,
  input logic                  ring1_out_tail,
  input logic                  ring1_out_error,
  input logic [2:0]            ring1_out_dest,
  input logic [127:0]          ring1_out_data,
  input logic [7:0]            ring1_out_cong,
  input logic [2:0]            ring1_out_credit,
  input logic                  ring2_in_valid,
  input logic [1:0]            ring2_in_vc,
  input logic                  ring2_in_head,
  input logic                  ring2_in_tail,
  input logic                  ring2_in_error,
  input logic [2:0]            ring2_in_dest,
  input logic [127:0]          ring2_in_data,
  input logic [7:0]            ring2_in_cong,
  input logic [2:0]            ring2_in_credit,
  input logic                  ring2_out_valid,
  input logic [1:0]            ring2_out_vc,
  input logic                  ring2_out_head,
  input logic                  ring2_out_tail,
  input logic                  ring2_out_error,
  input logic [2:0]            ring2_out_dest,
  input logic [127:0]          ring2_out_data,
  input logic [7:0]            ring2_out_cong,
  input logic [2:0]            ring2_out_credit,
  input logic                  ring3_in_valid,
  input logic [1:0]            ring3_in_vc,
  input logic                  ring3_in_head,
  input logic                  ring3_in_tail,
  input logic                  ring3_in_error,
  input logic [2:0]            ring3_in_dest,
  input logic [127:0]          ring3_in_data,
  input logic [7:0]            ring3_in_cong,
  input logic [2:0]            ring3_in_credit,
  input logic                  ring3_out_valid,
  input logic [1:0]            ring3_out_vc,
  input logic                  ring3_out_head,
  input logic                  ring3_out_tail,
  input logic                  ring3_out_error,
  input logic [2:0]            ring3_out_dest,
  input logic [127:0]          ring3_out_data,
  input logic [7:0]            ring3_out_cong,
  input logic [2:0]            ring3_out_credit,
  input logic                  loc_in_valid,
  input logic [1:0]            loc_in_vc,
  input logic                  loc_in_head,
  input logic                  loc_in_tail,
  input logic                  loc_in_error,
  input logic [2:0]            loc_in_dest,
  input logic [127:0]          loc_in_data,
  input logic [2:0]            loc_in_credit,
  input logic                  loc_out_valid,
  input logic [1:0]            loc_out_vc,
  input logic                  loc_out_head,
  input logic                  loc_out_tail,
  input logic                  loc_out_error,
  input logic [2:0]            loc_out_dest,
  input logic [127:0]          loc_out_data,
  input logic [2:0]            loc_out_credit
);

  // ==========================================================================
  // Pin words
  // ==========================================================================

  // Order of the fields, shared with the router bench's replay: reset,
  // straps, input flits of ports 0 to 4 (ring0 to ring3, local), congestion
  // inputs, credit inputs; then output flits, congestion outputs and credit
  // outputs in the same port order.
  localparam int FLIT_BITS   = 137;
  localparam int INPUT_BITS  = 1 + 11 + 5 * FLIT_BITS + 4 * 8 + 5 * 3;
  localparam int OUTPUT_BITS = 5 * FLIT_BITS + 4 * 8 + 5 * 3;

  logic [INPUT_BITS-1:0]  input_word;
  logic [OUTPUT_BITS-1:0] output_word;

  assign input_word = {
    rst_n,
    node_x, node_y, ring3_dir, ring2_dir, ring1_dir, ring0_dir,
    ring0_in_valid, ring0_in_vc, ring0_in_head, ring0_in_tail, ring0_in_error, ring0_in_dest, ring0_in_data,
    ring1_in_valid, ring1_in_vc, ring1_in_head, ring1_in_tail, ring1_in_error, ring1_in_dest, ring1_in_data,
    ring2_in_valid, ring2_in_vc, ring2_in_head, ring2_in_tail, ring2_in_error, ring2_in_dest, ring2_in_data,
    ring3_in_valid, ring3_in_vc, ring3_in_head, ring3_in_tail, ring3_in_error, ring3_in_dest, ring3_in_data,
    loc_in_valid,   loc_in_vc,   loc_in_head,   loc_in_tail,   loc_in_error,   loc_in_dest,   loc_in_data,
    ring0_in_cong, ring1_in_cong, ring2_in_cong, ring3_in_cong,
    ring0_out_credit, ring1_out_credit, ring2_out_credit, ring3_out_credit, loc_out_credit
  };

  assign output_word = {
    ring0_out_valid, ring0_out_vc, ring0_out_head, ring0_out_tail, ring0_out_error, ring0_out_dest, ring0_out_data,
    ring1_out_valid, ring1_out_vc, ring1_out_head, ring1_out_tail, ring1_out_error, ring1_out_dest, ring1_out_data,
    ring2_out_valid, ring2_out_vc, ring2_out_head, ring2_out_tail, ring2_out_error, ring2_out_dest, ring2_out_data,
    ring3_out_valid, ring3_out_vc, ring3_out_head, ring3_out_tail, ring3_out_error, ring3_out_dest, ring3_out_data,
    loc_out_valid,   loc_out_vc,   loc_out_head,   loc_out_tail,   loc_out_error,   loc_out_dest,   loc_out_data,
    ring0_out_cong, ring1_out_cong, ring2_out_cong, ring3_out_cong,
    ring0_in_credit, ring1_in_credit, ring2_in_credit, ring3_in_credit, loc_in_credit
  };

  // ==========================================================================
  // Recording
  // ==========================================================================

  string folder;
  string path;
  int    copy;
  int    handle;
  int    window_cycles;
  int    window_lines;
  bit    recording;

  // The copy number is the digit after u_tile in this instance's path
  function automatic int copy_from_path(string name);
    for (int index = 0; index + 6 < name.len(); index++) begin
      if (name.substr(index, index + 5) == "u_tile") begin
        return name.getc(index + 6) - "0";
      end
    end
    return -1;
  endfunction

  initial begin
    recording     = 1'b0;
    window_cycles = 3000;
    window_lines  = 0;
    void'($value$plusargs("record_cycles=%d", window_cycles));
    if ($value$plusargs("record=%s", folder)) begin
      copy = copy_from_path($sformatf("%m"));
      if (copy < 0 || copy > 7) begin
        $fatal(1, "probe: no copy number in %m");
      end
      path   = $sformatf("%s/copy%0d.stim", folder, copy);
      handle = $fopen(path, "w");
      if (handle == 0) begin
        $fatal(1, "probe: cannot write %s", path);
      end
      recording = 1'b1;
    end
  end

  // One line per cycle, written at the falling edge, where every pin is
  // settled: the window flag, the inputs that the next rising edge takes,
  // and the outputs of the last one
  always @(negedge clk) begin
    if (recording) begin
      $fwrite(handle, "%0d %h %h\n", cnoc_fabric_tb_pkg::measuring, input_word, output_word);
      if (cnoc_fabric_tb_pkg::measuring) begin
        window_lines++;
      end
      if (window_lines == window_cycles) begin
        $fclose(handle);
        recording = 1'b0;
        $display("probe: u_tile%0d recorded %0d window cycles into %s", copy, window_lines, path);
      end
    end
  end

  // A run that ends early leaves a short file, which the replay must not take
  final begin
    if (recording) begin
      $fclose(handle);
      $display("probe: u_tile%0d stopped after %0d of %0d window cycles", copy, window_lines, window_cycles);
    end
  end

endmodule

bind cnoc_tile cnoc_tile_probe probe (.*);
