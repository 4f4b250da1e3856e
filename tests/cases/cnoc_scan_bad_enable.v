// ============================================================================
// cnoc_scan_bad_enable.v : two chains, one flop off scan enable
// ============================================================================

// Chain 0 passes through an inverter and must shift. The middle flop of
// chain 1 takes SE from a tie cell, so it captures D and the shift fails.
module scan_case (clk, rst_n, scan_en, test_mode, data_in, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input data_in;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire a0;
  wire a1;
  wire a2;
  wire a3;
  wire b0;
  wire b1;
  wire b2;
  wire tie;
  SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  INVx1_ASAP7_75t_L chain0_inv (.A(a0), .Y(a1));
  SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(a1), .QN(a2));
  SDFHx2_ASAP7_75t_SL chain0_flop2 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(a2), .QN(a3));
  BUFx2_ASAP7_75t_R chain0_out (.A(a3), .Y(scan_out[0]));
  TIELOx1_ASAP7_75t_R chain1_tie (.L(tie));
  SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(clk), .D(data_in), .SE(tie), .SI(b0), .QN(b1));
  SDFHx1_ASAP7_75t_R chain1_flop2 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(b1), .QN(b2));
  BUFx2_ASAP7_75t_R chain1_out (.A(b2), .Y(scan_out[1]));
endmodule
