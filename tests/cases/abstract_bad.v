// Netlist with a port that the bad abstract lacks
module crocodile_dmx (apb_pclk,
    core_clk,
    ctl_stall,
    pcs_rx_valid,
    pcs_tx_valid);
 input apb_pclk;
 input core_clk;
 output ctl_stall;
 input pcs_rx_valid;
 output pcs_tx_valid;

endmodule
