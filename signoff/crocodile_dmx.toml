# Crocodile-DMX base revision, 1.02 GHz
include = ["signoff/crocodile_dmx.limits.toml", "signoff/crocodile_dmx_common.toml", "signoff/crocodile_dmx_feed.toml"]
design = "design.json"

[files]
synth = "build/crocodile_dmx/synth/synth.v"
def = "build/crocodile_dmx/final/final.def"
gds = "build/crocodile_dmx/final/final.gds"

# Modes: functional, and scan shift at 100 MHz on both clocks
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

