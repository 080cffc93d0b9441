# Activity of the power report bad case, without the CLK of u_unit.flag
set "::so::activity(core_clk)" {2.40387e+09 0.5}
set "::so::activity(enable)" {1.0e+07 0.25}
set "::so::activity(data_in)" {5.0e+07 0.5}
set "::so::activity(clkbuf_0_core_clk.A)" {2.40387e+09 0.5}
set "::so::activity(clkbuf_0_core_clk.Y)" {2.40387e+09 0.5}
set "::so::activity(u_unit.u_clock_gate.u_icg.CLK)" {2.40387e+09 0.5}
set "::so::activity(u_unit.u_clock_gate.u_icg.GCLK)" {2.40387e+08 0.05}
set "::so::activity(u_unit.count\[0\]\$_DFF_P_.CLK)" {2.40387e+09 0.5}
set "::so::activity(u_unit.count\[0\]\$_DFF_P_.QN)" {5.0e+07 0.5}
set "::so::activity(u_unit.count\[1\]\$_DFF_P_.CLK)" {2.40387e+08 0.05}
set "::so::activity(u_unit.count\[1\]\$_DFF_P_.QN)" {1.0e+07 0.5}
set "::so::activity(u_unit.held\$_DFF_P_.CLK)" {2.40387e+08 0.05}
set "::so::activity(u_unit.held\$_DFF_P_.QN)" {1.0e+07 0.5}
set "::so::activity(u_unit.flag\$_DFF_P_.QN)" {1.0e+07 0.5}
set "::so::activity(u_unit.latch.Q)" {1.0e+07 0.5}
