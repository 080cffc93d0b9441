# Crocodile-DMX stepping, 1.06 GHz, reached by a timing ECO round on the frozen base database
include = ["signoff/crocodile_dmx.limits.toml", "signoff/crocodile_dmx_common.toml", "signoff/crocodile_dmx_feed.toml"]
name = "crocodile_dmx-step"
design = "design.json"

# Layout under judgement: the stepping's hand-off by default, or an ECO round's input (-D eco_input=DIR)
[vars]
eco_input = "build/crocodile_dmx/step/final"

[files]
synth = "build/crocodile_dmx/synth/synth.v"
def = "$eco_input/final.def"
gds = "$eco_input/final.gds"

# Both modes at the stepping's core clock of 0.943 ns
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { core_clock_target = "943" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { core_clock_target = "943" }

# After netlist freeze the function, macro placement, pins and clock tree stay as the base has them
[frozen]
start = "build/crocodile_dmx/final/final.def"
keep = ["logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the stepping may only resize cells, swap threshold voltage and add or remove buffers, and no cell of the base moves"

[[goal]]
figure = "period_ns"
max = 0.943

# The workload runs at the stepping's period, so that power and IR count its activity at 1.06 GHz
[power]
workload = "test=workload +period_ns=0.943"
