// Power report bad case: a flop clocked through an AND gate, one without CLK activity, and a latch
module power_bad (core_clk,
    enable,
    data_in,
    data_out);
 input core_clk;
 input enable;
 input data_in;
 output data_out;

 wire clock_root;
 wire gated_clock;
 wire and_clock;
 wire count_0_n;
 wire count_1_n;
 wire held_n;
 wire flag_n;

 BUFx4_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk),
    .Y(clock_root));
 ICGx1_ASAP7_75t_R \u_unit.u_clock_gate.u_icg  (.CLK(clock_root),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(gated_clock));
 SDFHx1_ASAP7_75t_R \u_unit.count[0]$_DFF_P_  (.CLK(clock_root),
    .D(data_in),
    .SE(1'b0),
    .SI(1'b0),
    .QN(count_0_n));
 SDFHx1_ASAP7_75t_R \u_unit.count[1]$_DFF_P_  (.CLK(gated_clock),
    .D(count_0_n),
    .SE(1'b0),
    .SI(1'b0),
    .QN(count_1_n));
 // clock through an AND gate
 AND2x2_ASAP7_75t_R _0001_ (.A(clock_root),
    .B(enable),
    .Y(and_clock));
 SDFHx1_ASAP7_75t_R \u_unit.held$_DFF_P_  (.CLK(and_clock),
    .D(count_1_n),
    .SE(1'b0),
    .SI(1'b0),
    .QN(held_n));
 // no activity on CLK
 SDFHx1_ASAP7_75t_R \u_unit.flag$_DFF_P_  (.CLK(clock_root),
    .D(held_n),
    .SE(1'b0),
    .SI(1'b0),
    .QN(flag_n));
 // latch, a cell of no class
 DHLx1_ASAP7_75t_R \u_unit.latch  (.CLK(clock_root),
    .D(flag_n),
    .Q(data_out));
endmodule
