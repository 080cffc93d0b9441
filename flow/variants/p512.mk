# Revision p512: revision wd's function for 512 signal words, from a flow run of its own at 0.833 ns
LP_SWITCHES := CROCODILE_DMX_LP_LINK_OUT CROCODILE_DMX_LP_PUSH CROCODILE_DMX_LP_BEAT CROCODILE_DMX_LP_LINK_IN \
  CROCODILE_DMX_LP_FIFO_POP CROCODILE_DMX_LP_FABRIC_OUT
REVISION_DEFINES := CROCODILE_DMX_P512 CROCODILE_DMX_M1 $(LP_SWITCHES) CROCODILE_DMX_WD
REFERENCE_DEFINES := $(REVISION_DEFINES)
EQUIV_OPTIONS := gates_as_enables
FLOW_PERIOD := $(shell sed -n 's/^set core_clock_target //p' flow/variants/fast.tcl)
export FLOW_VARIANT := p512
VARIANT_SETTINGS := flow/variants/fast.tcl flow/variants/compact.tcl flow/variants/lp.tcl flow/variants/p512.tcl \
  flow/variants/compact_backend.tcl flow/variants/lp_backend.tcl flow/variants/p512_backend.tcl \
  flow/variants/p512_pins.txt
SIGNOFF_CONFIG := signoff/crocodile_dmx_p512.toml
UTILIZATION_TARGET := $(shell awk '/^set target_utilization/ { print $$3 * 100 }' flow/variants/p512.tcl)
MACRO_NAMES := $(shell sed -n 's/^set macro_names {\(.*\)}$$/\1/p' flow/variants/p512.tcl)
