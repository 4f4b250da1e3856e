// ============================================================================
// cnoc_tile_vt_over.v : netlist over the SLVT limit, for vt_share
// ============================================================================

// Three of five logic cells are SLVT (60%), so the check must fail
module vt_over (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  TAPCELL_ASAP7_75t_R tap0 ();
  NAND2x1_ASAP7_75t_R u1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_L u2 (.A(n1), .Y(n2));
  INVx2_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_SL u4 (.A(n3), .Y(n4));
  BUFx4_ASAP7_75t_SL u5 (.A(n4), .Y(y));
endmodule
