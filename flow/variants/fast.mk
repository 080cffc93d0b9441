# Fast grade: revision m1's RTL through the whole flow in a build folder of its own, at 0.833 ns
REVISION_DEFINES := CROCODILE_DMX_M1
FLOW_PERIOD := $(shell sed -n 's/^set core_clock_target //p' flow/variants/fast.tcl)
export FLOW_VARIANT := fast
VARIANT_SETTINGS := flow/variants/fast.tcl flow/variants/fast_backend.tcl flow/variants/base_pins.txt
SIGNOFF_CONFIG := signoff/crocodile_dmx_fast.toml
