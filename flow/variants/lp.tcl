# Low-power derivative: the compact derivative's outline, pins and settings

source [file join [file dirname [info script]] compact.tcl]

# Revision tie pairs: each pair is found again on the legal sites and held at once, with a search that reaches 200
# sites and 40 rows. With the base's reach of 40 sites and 8 rows no free pair was found beside the used tie of bit 4.
set hold_tie_pairs 1
set tie_pair_reach {200 40}

# Synthesis turns the enables of these registers into clock gates, one for each 32-bit lane at most. Each enable is
# the register's next value differing from its present one (the low-power switches of the RTL).
set clock_gating_registers {u_tx_frame_builder.link_data u_tx_frame_builder.pcs_tx_data u_tx_sampler.push_data
                            u_tx_sampler.beat_data u_rx_parser.a_data u_change_fifo_*.pop_data
                            u_rx_streamer.fab_out_data}
set clock_gating_cell ICGx1_ASAP7_75t_L
set clock_gating_max_bits 39
