# Crocodile-DMX fast grade, 1.20 GHz: revision m1's function, implemented anew in the base's outline and pins
include = ["signoff/crocodile_dmx.limits.toml", "signoff/crocodile_dmx_common.toml", "signoff/crocodile_dmx_feed.toml"]
name = "crocodile_dmx-fast"
design = "designs/crocodile_dmx_m1.json"

[files]
synth = "build/crocodile_dmx/fast/synth/synth.v"
def = "build/crocodile_dmx/fast/final/final.def"
gds = "build/crocodile_dmx/fast/final/final.gds"

# Both modes at the fast grade's core clock of 0.833 ns; the setup uncertainty keeps the base's 29.4 ps as a floor
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { core_clock_target = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { core_clock_target = "833" }

# The chip places either grade in the same footprint: outline, pins and their order as the base has them
[frozen]
start = "build/crocodile_dmx/final/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the fast grade is implemented anew inside the base's die of 241.38 x 122.85 um, with the base's pins in their order, so that the chip places either grade in one footprint"

[[goal]]
figure = "period_ns"
max = 0.833

# The workload runs at the fast grade's period, so that power and IR count its activity at 1.20 GHz
[power]
workload = "test=workload +period_ns=0.833"
