// Netlist with one SLVT cell in three logic cells, under 25% only if its fillers count
module vt_share_fill_bad (input a, output y);
  wire n1, n2;
  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_R u2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L u3 (.A(n2), .Y(y));
  TAPCELL_ASAP7_75t_R tap1 ();
  TAPCELL_ASAP7_75t_R tap2 ();
  FILLERxp5_ASAP7_75t_R fill1 ();
  FILLERxp5_ASAP7_75t_R fill2 ();
  FILLER_ASAP7_75t_R fill3 ();
  DECAPx10_ASAP7_75t_R decap1 ();
  DECAPx4_ASAP7_75t_R decap2 ();
  DECAPx2_ASAP7_75t_L decap3 ();
  DECAPx1_ASAP7_75t_SL decap4 ();
  FILLERxp5_ASAP7_75t_SL fill4 ();
endmodule
