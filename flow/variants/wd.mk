# Revision wd: the low-power derivative's routed layout with the credit watchdog added by a functional ECO. Its
# synthesis is the source of the patch only; the layout comes from the low-power derivative's final database.
LP_SWITCHES := CROCODILE_DMX_LP_LINK_OUT CROCODILE_DMX_LP_PUSH CROCODILE_DMX_LP_BEAT CROCODILE_DMX_LP_LINK_IN \
  CROCODILE_DMX_LP_FIFO_POP CROCODILE_DMX_LP_FABRIC_OUT
REVISION_DEFINES := CROCODILE_DMX_M1 $(LP_SWITCHES) CROCODILE_DMX_WD
REFERENCE_DEFINES := $(REVISION_DEFINES)
EQUIV_OPTIONS := gates_as_enables
FLOW_PERIOD := $(shell sed -n 's/^set core_clock_target //p' flow/variants/fast.tcl)
export FLOW_VARIANT := wd
VARIANT_SETTINGS := flow/variants/fast.tcl flow/variants/compact.tcl flow/variants/lp.tcl flow/variants/wd.tcl \
  flow/variants/compact_backend.tcl flow/variants/lp_backend.tcl flow/variants/wd_backend.tcl \
  flow/variants/compact_pins.txt
SIGNOFF_CONFIG := signoff/crocodile_dmx_wd.toml
UTILIZATION_TARGET := $(shell awk '/^set target_utilization/ { print $$3 * 100 }' flow/variants/compact.tcl)
