module slvt_heavy (a, b, y);
  input a;
  input b;
  output y;
  wire first;
  wire second;
  wire third;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(first));
  INVx2_ASAP7_75t_SL u_invert (.A(first), .Y(second));
  BUFx2_ASAP7_75t_SL u_buffer (.A(second), .Y(third));
  BUFx4_ASAP7_75t_L u_drive (.A(third), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
