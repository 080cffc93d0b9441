# Crocodile-DMX revision m1, 1.06 GHz: the stepping's layout with a functional change in metal and via layers only
include = ["signoff/crocodile_dmx.limits.toml", "signoff/crocodile_dmx_common.toml", "signoff/crocodile_dmx_feed.toml"]
name = "crocodile_dmx-m1"
design = "designs/crocodile_dmx_m1.json"

[files]
synth = "build/crocodile_dmx/m1/synth/synth.v"
def = "build/crocodile_dmx/m1/final/final.def"
gds = "build/crocodile_dmx/m1/final/final.gds"

# Both modes at the stepping's core clock of 0.943 ns
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { core_clock_target = "943" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { core_clock_target = "943" }

# Every cell, fill included, stays where the stepping has it, so the change is in wires and vias alone. The change
# may touch M1 to M4 and V1 to V3 only, so every layer from V4 up is held and its masks are reused.
[frozen]
start = "build/crocodile_dmx/step/final/final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "m1 reuses the stepping's base layers and every mask from V4 up: spare cells and the revision ties are rewired on M1 to M4 and V1 to V3, and no cell is added, removed or moved"

[[goal]]
figure = "period_ns"
max = 0.943

# The workload runs at the stepping's period, so that power and IR count its activity at 1.06 GHz
[power]
workload = "test=workload +period_ns=0.943"

# Faults in the logic that m1 changes, each of which a bench run or the ERR_COUNT proof must catch
[[fault]]
name = "m1_init_clears"
patch = "tests/faults/m1_init_clears.patch"
fails = "bench:run/test=error_restarts,case=framing_errors"

[[fault]]
name = "m1_revision_01"
patch = "tests/faults/m1_revision_01.patch"
fails = "bench"

[[fault]]
name = "err_count_wraps"
patch = "tests/faults/err_count_wraps.patch"
command = "make proofs"
says = "DONE (FAIL"
