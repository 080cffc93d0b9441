# Placed layout that breaks the floorplan and scan plan
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crocodile_dmx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64320 34560 ) ;
COMPONENTS 6 ;
    - u_change_fifo_0.u_tx_fifo.u_macro fakeregfile_64x64 + FIXED ( 10000 4000 ) E + HALO 1080 1080 1080 1080 ;
    - u_rx_bank_0.u_rx_state.u_macro fakeregfile_128x64 + FIXED ( 40000 2160 ) N ;
    - u_apb_bridge.request_q SDFHx1_ASAP7_75t_L + PLACED ( 41000 20000 ) N ;
    - u_config_regs.u_request_sync.stage_1 SDFHx1_ASAP7_75t_L + PLACED ( 30000 30000 ) N ;
    - u_core_reset_sync.stage_1 SDFHx1_ASAP7_75t_L + PLACED ( 30000 31000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
END COMPONENTS
PINS 4 ;
    - pcs_tx_valid + NET pcs_tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -12 ) ( 24 12 )
        + PLACED ( 64296 1000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60000 34518 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3000 42 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50000 42 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_apb_bridge.request_q SI ) + USE SIGNAL ;
    - chain_0 ( u_apb_bridge.request_q QN ) ( u_config_regs.u_request_sync.stage_1 SI ) + USE SIGNAL ;
    - chain_1 ( u_config_regs.u_request_sync.stage_1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_apb_bridge.request_q CLK ) + USE SIGNAL ;
END NETS
END DESIGN
