# Crocodile-DMX sign-off limits, from the block specification
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the estimated 50,000 placed cells

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 3.0
macro_mw.fakeram_256x64 = 3.0

# Core clock, 1.02 GHz base: setup uncertainty 3% of period, hold 8 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.980
uncertainty_ns = [0.008, 0.0294]

# APB clock, 100 MHz
[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["core_clk", "apb_pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# PCS link, both directions: 35% of period outside the block
[[timing.port]]
name = ["pcs_*"]
modes = ["func", "shift"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]

# Emulator fabric buses: 50%
[[timing.port]]
name = ["fab_*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Stall and credit: 55%
[[timing.port]]
name = ["ctl_*"]
modes = ["func", "shift"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

# APB: 4 ns
[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port: chip-level driver (LVT, the main Vt) and load
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput: one 256-bit link word per cycle in each direction
[[goal]]
figure = "bench_link_tx_words_per_cycle"
min = 1.0

[[goal]]
figure = "bench_link_rx_words_per_cycle"
min = 1.0

# Cycle-done credit within 7 cycles of the last received link word
[[goal]]
figure = "bench_credit_latency_cycles"
max = 7

# Outline at RTL freeze: 54% utilization in a 2:1 rectangle, die 241.38 x 122.85 um
[[goal]]
figure = "die_area_um2"
max = 29654
