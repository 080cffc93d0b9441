# Crocodile-DMX low-power derivative, 1.20 GHz: the compact derivative's function, die and pins, with its logic power
# recovered
include = ["signoff/crocodile_dmx.limits.toml", "signoff/crocodile_dmx_common.toml", "signoff/crocodile_dmx_compact_feed.toml"]
name = "crocodile_dmx-lp"
design = "designs/crocodile_dmx_lp.json"

# The layout: the final one, or a stage's for a power estimate (-D layout=cts/cts --only power)
[vars]
layout = "final/final"

[files]
synth = "build/crocodile_dmx/lp/synth/synth.v"
def = "build/crocodile_dmx/lp/$layout.def"
gds = "build/crocodile_dmx/lp/final/final.gds"

# Both modes at the fast grade's core clock of 0.833 ns; the setup uncertainty keeps the base's 29.4 ps as a floor
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { core_clock_target = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { core_clock_target = "833" }

# A drop-in for the compact derivative: its die, pins and pin shapes
[frozen]
start = "build/crocodile_dmx/compact/final/final.def"
keep = ["pins", "outline"]
reason = "the low-power derivative replaces the compact derivative in the same footprint, so the chip connects it without change"

[[goal]]
figure = "period_ns"
max = 0.833

[[goal]]
figure = "die_area_um2"
max = 23700

# At the workload, with each SRAM's 3 mW, the logic takes at most 8.0 mW, 17% below the compact derivative's 9.69 mW
[[goal]]
figure = "power_mw"
max = 74.0

# The workload runs at the fast grade's period, as for the compact derivative, with the same feed points
[power]
workload = "test=workload +period_ns=0.833"
