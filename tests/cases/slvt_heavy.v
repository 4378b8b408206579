// Four of six cells are SLVT, over the 32% limit
module slvt_heavy (input a, input b, output y, output z);
  wire n1, n2, n3, n4;
  INVx1_ASAP7_75t_SL u_inv1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv2 (.A(b), .Y(n2));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(n1), .B(n2), .Y(n3));
  BUFx2_ASAP7_75t_SL u_buf (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R u_inv3 (.A(n4), .Y(y));
  BUFx2_ASAP7_75t_L u_buf2 (.A(n4), .Y(z));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
