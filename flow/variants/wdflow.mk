# Comparison only, not a revision: revision wd's RTL built anew by the low-power derivative's whole flow, with lp's
# settings, die and pins, to show what the watchdog would cost without the functional ECO. make signoff never builds it.
LP_SWITCHES := CROCODILE_DMX_LP_LINK_OUT CROCODILE_DMX_LP_PUSH CROCODILE_DMX_LP_BEAT CROCODILE_DMX_LP_LINK_IN \
  CROCODILE_DMX_LP_FIFO_POP CROCODILE_DMX_LP_FABRIC_OUT
REVISION_DEFINES := CROCODILE_DMX_M1 $(LP_SWITCHES) CROCODILE_DMX_WD
REFERENCE_DEFINES := CROCODILE_DMX_M1 CROCODILE_DMX_WD
EQUIV_OPTIONS := gates_as_enables
FLOW_PERIOD := $(shell sed -n 's/^set core_clock_target //p' flow/variants/fast.tcl)
export FLOW_VARIANT := lp
VARIANT_SETTINGS := flow/variants/fast.tcl flow/variants/compact.tcl flow/variants/lp.tcl \
  flow/variants/compact_backend.tcl flow/variants/lp_backend.tcl flow/variants/compact_pins.txt
SIGNOFF_CONFIG := signoff/crocodile_dmx_wdflow.toml
UTILIZATION_TARGET := $(shell awk '/^set target_utilization/ { print $$3 * 100 }' flow/variants/compact.tcl)
