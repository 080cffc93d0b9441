# Crocodile-DMX base revision, 1.02 GHz
include = "signoff/crocodile_dmx.limits.toml"
design = "design.json"

[files]
synth = "build/crocodile_dmx/synth/synth.v"
def = "build/crocodile_dmx/final/final.def"
gds = "build/crocodile_dmx/final/final.gds"

# Macro simulation models
[[macro]]
name = "fakeregfile_128x64"
model = ["models/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/macros/fakeram_256x64.v"]
