module slvt_over (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire q;

  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L \u_reg.q_reg  (.CLK(clk), .D(n2), .QN(q));
  INVx2_ASAP7_75t_R u_out (.A(q), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap ();
  FILLER_ASAP7_75t_L u_fill ();
endmodule
