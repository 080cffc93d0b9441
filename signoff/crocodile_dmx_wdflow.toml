# Comparison only, not a revision: revision wd's RTL built anew by the low-power derivative's whole flow
# (make VARIANT=wdflow), judged under the same limits as wd, to show what the watchdog would cost without the
# functional ECO. make signoff never runs it, and it has no record.
include = ["signoff/crocodile_dmx.limits.toml", "signoff/crocodile_dmx_common.toml", "signoff/crocodile_dmx_compact_feed.toml"]
name = "crocodile_dmx-wdflow"
design = "designs/crocodile_dmx_wd.json"

[files]
synth = "build/crocodile_dmx/wdflow/synth/synth.v"
def = "build/crocodile_dmx/wdflow/final/final.def"
gds = "build/crocodile_dmx/wdflow/final/final.gds"

# Both modes at the fast grade's core clock of 0.833 ns; the setup uncertainty keeps the base's 29.4 ps as a floor
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { core_clock_target = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { core_clock_target = "833" }

# A drop-in for the compact derivative, as lp and wd: its die, pins and pin shapes
[frozen]
start = "build/crocodile_dmx/compact/final/final.def"
keep = ["pins", "outline"]
reason = "built in the compact derivative's footprint, as the low-power derivative"

[[goal]]
figure = "period_ns"
max = 0.833

[[goal]]
figure = "die_area_um2"
max = 23700

[[goal]]
figure = "power_mw"
max = 74.0

# The same workload as wd's record, with the watchdog on
[power]
workload = "test=workload,credit_timeout=64 +period_ns=0.833"
