# Crocodile-DMX revision wd, 1.20 GHz: the low-power derivative's routed layout with the credit watchdog added by a
# functional ECO
include = ["signoff/crocodile_dmx.limits.toml", "signoff/crocodile_dmx_common.toml", "signoff/crocodile_dmx_compact_feed.toml",
           "signoff/crocodile_dmx_wd_frozen.toml"]
name = "crocodile_dmx-wd"
design = "designs/crocodile_dmx_wd.json"

# The netlist that equivalence compares with is the synthesis of the wd RTL, from which the patch was taken
[files]
synth = "build/crocodile_dmx/wd/synth/synth.v"
def = "build/crocodile_dmx/wd/final/final.def"
gds = "build/crocodile_dmx/wd/final/final.gds"

# Both modes at the fast grade's core clock of 0.833 ns; the setup uncertainty keeps the base's 29.4 ps as a floor
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { core_clock_target = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { core_clock_target = "833" }

[[goal]]
figure = "period_ns"
max = 0.833

[[goal]]
figure = "die_area_um2"
max = 23700

# The low-power derivative's power goal holds for the change too
[[goal]]
figure = "power_mw"
max = 74.0

# The workload runs at the fast grade's period with the watchdog on (CREDIT_TIMEOUT 64, above the credit's round trip)
[power]
workload = "test=workload,credit_timeout=64 +period_ns=0.833"

# Faults in the watchdog, each of which a wd bench run must catch; sign-off's mutant draw puts none in that logic
[[fault]]
name = "wd_fires_late"
patch = "tests/faults/wd_fires_late.patch"
fails = "bench:run/test=error_restarts,case=framing_errors"

[[fault]]
name = "wd_count_misses"
patch = "tests/faults/wd_count_misses.patch"
fails = "bench:run/test=error_restarts,case=framing_errors"

[[fault]]
name = "wd_init_clears_limit"
patch = "tests/faults/wd_init_clears_limit.patch"
fails = "bench:run/test=registers"

[[fault]]
name = "wd_fires_early"
patch = "tests/faults/wd_fires_early.patch"
fails = "bench:run/test=error_restarts,case=framing_errors"

[[fault]]
name = "wd_same_cycle_uncounted"
patch = "tests/faults/wd_same_cycle_uncounted.patch"
fails = "bench:run/test=error_restarts,case=framing_errors"

[[fault]]
name = "wd_stall_without_firing"
patch = "tests/faults/wd_stall_without_firing.patch"
fails = "bench:run/test=framing_errors"

[[fault]]
name = "wd_count_unmasked"
patch = "tests/faults/wd_count_unmasked.patch"
fails = "bench:run/test=error_restarts,case=framing_errors"
