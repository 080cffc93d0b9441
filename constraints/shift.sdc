# Crocodile-DMX scan shift mode

source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF

# Shift the chains through the scan inputs
set_case_analysis 1 [get_ports scan_en]
# Let the tester drive the resets past their synchronizers
set_case_analysis 1 [get_ports test_mode]

# Core clock, shifting at 100 MHz
set core_clock_period 10000
create_clock -name core_clk -period $core_clock_period [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# APB clock
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 300 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they get twice the derate of the cells. A revision with SRAMs of other sizes
# names them in macro_names, as its flow settings and its sign-off modes do.
set sram_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x64}
if {[info exists ::macro_names]} {
  set sram_cells [lmap sram $::macro_names { string cat */ $sram }]
}
set_timing_derate -early 0.90 -cell_delay [get_lib_cells $sram_cells]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells $sram_cells]

# Drivers and loads at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PCS link, 35% outside
set core_outside [at_mean_arrival core_clk]
set pcs_budget [expr {0.35 * $core_clock_period}]
set_input_delay {*}$core_outside -max $pcs_budget [get_ports {pcs_rx_data[*] pcs_rx_valid}]
set_input_delay {*}$core_outside -min 0 [get_ports {pcs_rx_data[*] pcs_rx_valid}]
set_output_delay {*}$core_outside -max $pcs_budget [get_ports {pcs_tx_data[*] pcs_tx_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {pcs_tx_data[*] pcs_tx_valid}]

# Emulator fabric, 50% outside
set fabric_budget [expr {0.50 * $core_clock_period}]
set_input_delay {*}$core_outside -max $fabric_budget [get_ports {fab_in_data[*] fab_in_valid fab_in_last fab_out_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {fab_in_data[*] fab_in_valid fab_in_last fab_out_ready}]
set_output_delay {*}$core_outside -max $fabric_budget [get_ports {fab_in_ready fab_out_data[*] fab_out_valid fab_out_last}]
set_output_delay {*}$core_outside -min 0 [get_ports {fab_in_ready fab_out_data[*] fab_out_valid fab_out_last}]

# Stall and credit, 55% outside
set control_budget [expr {0.55 * $core_clock_period}]
set_input_delay {*}$core_outside -max $control_budget [get_ports ctl_credit_in]
set_input_delay {*}$core_outside -min 0 [get_ports ctl_credit_in]
set_output_delay {*}$core_outside -max $control_budget [get_ports {ctl_stall ctl_credit_out}]
set_output_delay {*}$core_outside -min 0 [get_ports {ctl_stall ctl_credit_out}]

# APB, 4 ns outside
set apb_outside [at_mean_arrival apb_pclk]
set_input_delay {*}$apb_outside -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan ports; chain 31 shifts on the APB clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set scan_budget [expr {0.50 * $core_clock_period}]
set_input_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb_outside -max 5000 [get_ports {scan_in[31]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$apb_outside -max 5000 [get_ports {scan_out[31]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[31]}]

# Resets
# test_mode hands both resets to the tester past their synchronizers, so the pins reach every reset input. One shift
# period bounds those paths; hold means nothing for an asynchronous assertion.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay $core_clock_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay -clock apb_pclk 0 [get_ports apb_presetn]
set_max_delay $core_clock_period -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# APB bridge to core handshake
# The request level and the direction, address and data that it holds cross into the core, where only the request
# is synchronized. One core period keeps the held fields settled before the synchronized request can be seen.
set apb_to_core [get_cells {u_apb_bridge.bridge_request* u_apb_bridge.bridge_write* u_apb_bridge.bridge_address*}]
set_max_delay $core_clock_period -ignore_clock_latency -from $apb_to_core -to [get_clocks core_clk]
set_false_path -hold -from $apb_to_core -to [get_clocks core_clk]

# Core to APB bridge handshake
# The acknowledge and core_ready levels are synchronized in the APB domain, and the read data and error are held
# while the acknowledge is high. One core period keeps the held fields settled long before the APB side reads them.
set core_to_apb [get_cells {u_config_regs.core_acknowledge* u_config_regs.core_ready* u_config_regs.core_read_data* u_config_regs.core_error*}]
set_max_delay $core_clock_period -ignore_clock_latency -from $core_to_apb -to [get_clocks apb_pclk]
set_false_path -hold -from $core_to_apb -to [get_clocks apb_pclk]
