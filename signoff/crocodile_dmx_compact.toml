# Crocodile-DMX compact derivative, 1.20 GHz: the fast grade's function in 80% of the base's die area
include = ["signoff/crocodile_dmx.limits.toml", "signoff/crocodile_dmx_common.toml", "signoff/crocodile_dmx_compact_feed.toml"]
name = "crocodile_dmx-compact"
design = "designs/crocodile_dmx_m1.json"

[files]
synth = "build/crocodile_dmx/compact/synth/synth.v"
def = "build/crocodile_dmx/compact/final/final.def"
gds = "build/crocodile_dmx/compact/final/final.gds"

# Both modes at the fast grade's core clock of 0.833 ns; the setup uncertainty keeps the base's 29.4 ps as a floor
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { core_clock_target = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { core_clock_target = "833" }

# Each edge keeps the base's pins in the base's order; the outline and the pin shapes are new
[frozen]
start = "build/crocodile_dmx/final/final.def"
keep = ["pin_order"]
reason = "the compact derivative keeps the base's pins on the base's edges in the base's order, so that the chip connects it as the base; its die of 217.62 x 108.81 um and its pin positions are new"

[[goal]]
figure = "period_ns"
max = 0.833

[[goal]]
figure = "die_area_um2"
max = 23700

# The workload runs at the fast grade's period, so that power and IR count its activity at 1.20 GHz. The chip's M8
# straps cross this outline's M7 straps at other points than the base's (Crocodile-DMX integration notes, section
# Power), which the compact feed file lists.
[power]
workload = "test=workload +period_ns=0.833"
