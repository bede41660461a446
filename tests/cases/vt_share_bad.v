// Netlist with half of its cells in SLVT, which the SLVT share check must refuse
module vt_share_bad (input a, output y);
  wire n1, n2, n3;
  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_R u2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u4 (.A(n3), .Y(y));
endmodule
