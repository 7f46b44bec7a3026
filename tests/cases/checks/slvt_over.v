// Two of five logic cells are SLVT (40%); the tap and fill cells are not counted
module fhtx (a, b, y);
  input a;
  input b;
  output y;
  wire n1, n2, n3, n4;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  NOR2xp33_ASAP7_75t_L u_nor (.A(n2), .B(a), .Y(n3));
  BUFx2_ASAP7_75t_R u_buf (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R u_out (.A(n4), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
  FILLER_ASAP7_75t_R u_fill ();
  DECAPx2_ASAP7_75t_R u_decap ();
endmodule
