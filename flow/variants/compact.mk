# Compact derivative: the fast grade's function and clock in 80% of the base's area, from a flow run of its own
REVISION_DEFINES := CROCODILE_DMX_M1
FLOW_PERIOD := $(shell sed -n 's/^set core_clock_target //p' flow/variants/fast.tcl)
export FLOW_VARIANT := compact
VARIANT_SETTINGS := flow/variants/fast.tcl flow/variants/compact.tcl flow/variants/compact_backend.tcl flow/variants/compact_pins.txt
SIGNOFF_CONFIG := signoff/crocodile_dmx_compact.toml
UTILIZATION_TARGET := $(shell awk '/^set target_utilization/ { print $$3 * 100 }' flow/variants/compact.tcl)
