# Crocodile-DMX revision p512, 1.20 GHz: revision wd's function for 512 signal words, in an outline of its own
include = ["signoff/crocodile_dmx.limits.toml", "signoff/crocodile_dmx_common.toml", "signoff/crocodile_dmx_p512_feed.toml"]
name = "crocodile_dmx-p512"
design = "designs/crocodile_dmx_p512.json"

[files]
synth = "build/crocodile_dmx/p512/synth/synth.v"
def = "build/crocodile_dmx/p512/final/final.def"
gds = "build/crocodile_dmx/p512/final/final.gds"

# Both modes at the fast grade's core clock of 0.833 ns, with the half-depth SRAMs derated as typical-only views
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { core_clock_target = "833", macro_names = "fakeregfile_64x64 fakeregfile_32x46 fakeram7_128x64" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { core_clock_target = "833", macro_names = "fakeregfile_64x64 fakeregfile_32x46 fakeram7_128x64" }

# Only the period is held for now. The die of 200.34 x 100.17 um is the outline that the first trial run proposes,
# and it becomes a goal once the chip takes it.
[[goal]]
figure = "period_ns"
max = 0.833

# Each SRAM counts the specification's 3 mW, the new sizes as the others
[power]
macro_mw.fakeregfile_32x46 = 3.0
macro_mw.fakeram7_128x64 = 3.0
workload = "test=workload,credit_timeout=64 +period_ns=0.833"

# Models and run-time Liberty copies of the two SRAM sizes that only this revision has
[[macro]]
name = "fakeregfile_32x46"
model = ["models/macros/fakeregfile_32x46.v"]
lib = { slow = "build/crocodile_dmx/p512/views/fakeregfile_32x46.lib", typical = "build/crocodile_dmx/p512/views/fakeregfile_32x46.lib", fast = "build/crocodile_dmx/p512/views/fakeregfile_32x46.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["models/macros/fakeram7_128x64.v"]
lib = { slow = "build/crocodile_dmx/p512/views/fakeram7_128x64.lib", typical = "build/crocodile_dmx/p512/views/fakeram7_128x64.lib", fast = "build/crocodile_dmx/p512/views/fakeram7_128x64.lib" }

# Faults in what p512 adds to wd's function, each of which a p512 bench run must catch
[[fault]]
name = "p512_index_unchecked"
patch = "tests/faults/p512_index_unchecked.patch"
fails = "bench:run/test=framing_errors"

[[fault]]
name = "p512_entries_aliased"
patch = "tests/faults/p512_entries_aliased.patch"
fails = "bench:run/test=registers"

[[fault]]
name = "p512_slots_short"
patch = "tests/faults/p512_slots_short.patch"
fails = "bench:run/test=registers"
