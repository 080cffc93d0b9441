// Skewed clock: one register behind a chain of twelve buffers
module clock_skewed (input clk, input d, output q);
  wire c1, c2, c3, c4, c5, c6, c7, c8, c9, c10, c11, c12;
  wire q1, q2;
  BUFx2_ASAP7_75t_L u_delay_1 (.A(clk), .Y(c1));
  BUFx2_ASAP7_75t_L u_delay_2 (.A(c1), .Y(c2));
  BUFx2_ASAP7_75t_L u_delay_3 (.A(c2), .Y(c3));
  BUFx2_ASAP7_75t_L u_delay_4 (.A(c3), .Y(c4));
  BUFx2_ASAP7_75t_L u_delay_5 (.A(c4), .Y(c5));
  BUFx2_ASAP7_75t_L u_delay_6 (.A(c5), .Y(c6));
  BUFx2_ASAP7_75t_L u_delay_7 (.A(c6), .Y(c7));
  BUFx2_ASAP7_75t_L u_delay_8 (.A(c7), .Y(c8));
  BUFx2_ASAP7_75t_L u_delay_9 (.A(c8), .Y(c9));
  BUFx2_ASAP7_75t_L u_delay_10 (.A(c9), .Y(c10));
  BUFx2_ASAP7_75t_L u_delay_11 (.A(c10), .Y(c11));
  BUFx2_ASAP7_75t_L u_delay_12 (.A(c11), .Y(c12));
  DFFHQNx1_ASAP7_75t_L u_early (.CLK(clk), .D(d), .QN(q1));
  DFFHQNx1_ASAP7_75t_L u_late (.CLK(c12), .D(q1), .QN(q2));
  DFFHQNx1_ASAP7_75t_L u_last (.CLK(clk), .D(q2), .QN(q));
endmodule
