# Clock tree, routing, hand-off views, ECO and the back end's own checks

.PHONY: cts route handoff eco check-backend check-backend-bad

BACKEND_SOURCES := flow/backend_common.tcl flow/backend_settings.tcl flow/common.tcl flow/settings.tcl constraints/func.sdc
VIEW_CORNERS := slow typical fast
FINAL := $(BUILD)/final
CELL_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)
MACRO_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeregfile_128x64.lef fakeregfile_64x64.lef fakeram_256x64.lef)
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit

# Clock tree
$(BUILD)/cts/inputs.sha: FORCE | $(BUILD)/place/place.def
	$(call stamp,$(BUILD)/place/place.odb flow/cts.tcl $(BACKEND_SOURCES),$(PNR_VERSION))

$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.sha
	$(call run_stage,cts,PLACE_DIR=$(BUILD)/place)
	@cat $(BUILD)/cts/clock_cts.txt $(BUILD)/cts/timing_cts.txt

cts: $(BUILD)/cts/cts.odb

# Routing and fill
$(BUILD)/route/inputs.sha: FORCE | $(BUILD)/cts/cts.odb
	$(call stamp,$(BUILD)/cts/cts.odb flow/route.tcl $(BACKEND_SOURCES),$(PNR_VERSION))

$(BUILD)/route/fill.odb: $(BUILD)/route/inputs.sha
	$(call run_stage,route,CTS_DIR=$(BUILD)/cts)
	@cat $(BUILD)/route/clock_route.txt $(BUILD)/route/timing_route.txt
	@grep -h "^route: " $(BUILD)/route/route.log

route: $(BUILD)/route/fill.odb

# Hand-off views: DEF, netlist, SPEF, GDS, LEF and SDC, then a Liberty view for each corner in a session of its own
$(FINAL)/final.def: $(BUILD)/route/fill.odb flow/finish.tcl flow/stream_gds.py $(BACKEND_SOURCES)
	@echo "hand-off views of $(DESIGN)"
	@mkdir -p $(FINAL)
	@STAGE_DIR=$(FINAL) ROUTE_DIR=$(BUILD)/route MACRO_VIEWS=$(VIEWS) $(call PNR_RUN,$(FINAL)/finish) flow/finish.tcl \
	  > /dev/null 2>&1 || { tail -30 $(FINAL)/finish.log; exit 1; }

$(FINAL)/$(DESIGN)_%.lib: $(FINAL)/final.def flow/timing_view.tcl
	@STAGE_DIR=$(FINAL) CORNER=$* MACRO_VIEWS=$(VIEWS) $(call PNR_RUN,$(FINAL)/view_$*) flow/timing_view.tcl \
	  > /dev/null 2>&1 || { tail -30 $(FINAL)/view_$*.log; exit 1; }

handoff: $(FINAL)/final.def $(foreach corner,$(VIEW_CORNERS),$(FINAL)/$(DESIGN)_$(corner).lib)

# Last-violation ECO on the routed base; sign-off's parasitics are read from its output folder when there, and the
# default round loads the fast corner alone, where sign-off's hold misses at the ports lie
ECO_DIR := $(BUILD)/eco
SIGNOFF_PARASITICS ?= build/signoff/$(DESIGN)/parasitics
ECO_CORNERS ?= fast
eco: $(FINAL)/final.def flow/eco.tcl $(BACKEND_SOURCES)
	@echo "ECO of $(DESIGN)"
	@mkdir -p $(ECO_DIR)
	@STAGE_DIR=$(ECO_DIR) BASE_DIR=$(FINAL) PARASITICS_DIR=$(SIGNOFF_PARASITICS) ECO_CORNERS="$(ECO_CORNERS)" MACRO_VIEWS=$(VIEWS) \
	  $(call PNR_RUN,$(ECO_DIR)/eco) flow/eco.tcl > /dev/null 2>&1 || { tail -30 $(ECO_DIR)/eco.log; exit 1; }
	@cat $(ECO_DIR)/eco_summary.txt $(ECO_DIR)/timing_eco_after.txt

# Clock insertion and skew at every corner, SLVT share and core utilization
define clock_check
	LAYOUT_DEF=$(1) LAYOUT_SPEF=$(2) CORNER=$(3) MACRO_VIEWS=$(VIEWS) $(4) $(OPENROAD_RUN) scripts/check_clock.tcl
endef

check-backend: handoff
	@for corner in $(VIEW_CORNERS); do \
	  $(call clock_check,$(FINAL)/final.def,$(FINAL)/$(DESIGN).$$corner.spef,$$corner) \
	    2>&1 | grep "^check_clock" | tee $(FINAL)/check_clock_$$corner.txt; \
	  grep -q "check_clock: PASS" $(FINAL)/check_clock_$$corner.txt || exit 1; \
	done
	python3 scripts/check_slvt.py $(FINAL)/final.v
	python3 scripts/check_utilization.py $(BUILD)/place/place.def --lef $(CELL_LEFS) $(MACRO_LEFS)

# Each check must fail on its bad case
CASES := tests/cases
check-backend-bad:
	@mkdir -p $(BUILD)
	@$(call clock_check,$(CASES)/clock_skewed/layout.def,$(CASES)/clock_skewed/layout.spef,slow,\
	  CLOCK_SDC=$(CASES)/clock_skewed/layout.sdc MACRO_PINS=0) 2>&1 | grep "^check_clock" | tee $(BUILD)/check_clock_bad.txt
	@if grep -q "check_clock: PASS" $(BUILD)/check_clock_bad.txt; then echo "check_clock passed a skewed tree"; exit 1; \
	else echo "check_clock failed the skewed tree, as expected"; fi
	@if python3 scripts/check_slvt.py $(CASES)/slvt_heavy.v; then echo "check_slvt passed an SLVT-heavy netlist"; exit 1; \
	else echo "check_slvt failed the SLVT-heavy netlist, as expected"; fi
	@if python3 scripts/check_utilization.py $(CASES)/utilization_crowded.def --lef $(CELL_LEFS) $(MACRO_LEFS); then \
	  echo "check_utilization passed a crowded core"; exit 1; \
	else echo "check_utilization failed the crowded core, as expected"; fi
