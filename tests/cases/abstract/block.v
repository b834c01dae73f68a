module abstract_block (west_m4, west_m6, east_m4, east_m6, south_m5);
  input west_m4;
  input west_m6;
  output east_m4;
  output east_m6;
  input south_m5;

  wire west;

  NAND2xp5_ASAP7_75t_L u_nand (.A(west_m4), .B(west_m6), .Y(west));
  INVx1_ASAP7_75t_L u_inv (.A(west), .Y(east_m4));
  BUFx2_ASAP7_75t_L u_buf (.A(south_m5), .Y(east_m6));
endmodule
