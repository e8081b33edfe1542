// Three of four cells SLVT, over the 28% limit
module slvt_heavy (
  input  a,
  input  b,
  output y
);

  wire n1;
  wire n2;
  wire n3;

  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inverter (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buffer (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u_output (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_SL u_tap ();

endmodule
