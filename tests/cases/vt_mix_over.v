// Three SLVT cells in seven, over the 25% limit; the Vt mix check must refuse it.
module ipf (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1, n2, n3, d, q;
  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  XOR2x2_ASAP7_75t_SL u_xor (.A(n2), .B(a), .Y(n3));
  AND2x2_ASAP7_75t_L u_and (.A(n3), .B(b), .Y(d));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(d), .QN(q));
  INVx1_ASAP7_75t_L u_out (.A(q), .Y(y));
  TIEHIx1_ASAP7_75t_L u_tie (.H());
endmodule
