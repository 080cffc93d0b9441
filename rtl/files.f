rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_1p_256x64.sv
rtl/sram_2p_64x64.sv
rtl/sram_2p_128x64.sv
rtl/apb_bridge.sv
rtl/revision_ties.sv
rtl/config_regs.sv
rtl/lockstep_control.sv
rtl/tx_sampler.sv
rtl/change_fifo.sv
rtl/overflow_arbiter.sv
rtl/tx_frame_builder.sv
rtl/rx_parser.sv
rtl/rx_word_router.sv
rtl/rx_bank.sv
rtl/rx_streamer.sv
rtl/crocodile_dmx.sv
