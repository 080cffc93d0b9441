// SLVT-heavy netlist: 3 of 5 cells are SLVT, over the 32% cap
module slvt_heavy (input a, input b, input clk, output y);
  wire n1, n2, n3, n4;
  INVx1_ASAP7_75t_SL u_inv (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf (.A(n2), .Y(n3));
  AND2x2_ASAP7_75t_L u_and (.A(n3), .B(a), .Y(n4));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n4), .QN(y));
endmodule
