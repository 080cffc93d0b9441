# Skewed clock case
set_units -time ps -capacitance fF
create_clock -name core_clk -period 980 [get_ports clk]
set_input_delay -clock core_clk 0 [get_ports d]
set_output_delay -clock core_clk 0 [get_ports q]
