# Clock tree, routing, hand-off views, ECO and the back end's own checks

.PHONY: cts route eco base-views check-backend check-backend-bad timing-classes congestion congestion-picture

BACKEND_SOURCES := flow/backend_common.tcl flow/backend_settings.tcl flow/common.tcl flow/settings.tcl $(VARIANT_SETTINGS) constraints/func.sdc
VIEW_CORNERS := slow typical fast
# Constraints of each mode at each corner, as sign-off times them: mode.corner
VIEW_MODES := func shift
MODE_VIEWS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode).$(corner)))
FINAL := $(BUILD)/final
CELL_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)
MACRO_NAMES ?= fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64
MACRO_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(addsuffix .lef,$(MACRO_NAMES)))
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit

# Clock tree
$(BUILD)/cts/inputs.sha: FORCE | $(BUILD)/place/place.def
	$(call stamp,$(BUILD)/place/place.odb $(BUILD)/place/scan_chains.txt flow/cts.tcl $(BACKEND_SOURCES),$(PNR_VERSION))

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

# Last-violation ECO of the base on the routed database. It loads the fast corner alone, as sign-off times each
# corner, since the port budgets then count from that corner's mean arrival and the hold misses at the ports show.
ECO_DIR := $(BUILD)/eco
ECO_CORNERS ?= fast
# Revision wd has no flow of its own: its eco stage is the functional patch (eco/functional.mk)
ifneq ($(VARIANT),wd)
$(ECO_DIR)/inputs.sha: FORCE | $(BUILD)/route/fill.odb
	$(call stamp,$(BUILD)/route/fill.odb flow/eco.tcl $(BACKEND_SOURCES),$(PNR_VERSION) $(ECO_CORNERS))

$(ECO_DIR)/final.odb: $(ECO_DIR)/inputs.sha
	$(call run_stage,eco,INPUT_ODB=$(BUILD)/route/fill.odb ECO_CORNERS="$(ECO_CORNERS)")
	@cat $(ECO_DIR)/eco_summary.txt $(ECO_DIR)/timing_eco_after.txt
endif

eco: $(ECO_DIR)/final.odb

# Hand-off views: DEF, netlist, SPEF, GDS, LEF, SDC and the spare map, then a Liberty view for each corner in a session
# of its own. Both revisions are checked against the spare cells as the base was placed.
SPARE_LIST := $(BUILD)/place/spare_cells.txt
$(FINAL)/inputs.sha: FORCE | $(ECO_DIR)/final.odb
	$(call stamp,$(ECO_DIR)/final.odb $(SPARE_LIST) flow/finish.tcl flow/stream_gds.py flow/timing_view.tcl $(BACKEND_SOURCES),$(PNR_VERSION))

$(FINAL)/final.def: $(FINAL)/inputs.sha
	@echo "hand-off views of $(DESIGN)"
	@mkdir -p $(FINAL)
	@STAGE_DIR=$(FINAL) INPUT_ODB=$(ECO_DIR)/final.odb SPARE_LIST=$(SPARE_LIST) MACRO_VIEWS=$(VIEWS) \
	  $(call PNR_RUN,$(FINAL)/finish) flow/finish.tcl > /dev/null 2>&1 || { tail -30 $(FINAL)/finish.log; exit 1; }
	@grep -h "^finish: " $(FINAL)/finish.log

$(FINAL)/$(DESIGN)_%.lib: $(FINAL)/final.def
	@STAGE_DIR=$(FINAL) CORNER=$* MACRO_VIEWS=$(VIEWS) $(call PNR_RUN,$(FINAL)/view_$*) flow/timing_view.tcl \
	  > /dev/null 2>&1 || { tail -30 $(FINAL)/view_$*.log; exit 1; }

base-views: $(FINAL)/final.def $(foreach corner,$(VIEW_CORNERS),$(FINAL)/$(DESIGN)_$(corner).lib)

# Clock insertion and skew at every corner, SLVT share and core utilization; a variant sets its own target
UTILIZATION_TARGET ?= 54
define clock_check
	LAYOUT_DEF=$(1) LAYOUT_SPEF=$(2) CORNER=$(3) MACRO_VIEWS=$(VIEWS) $(4) $(OPENROAD_RUN) scripts/check_clock.tcl
endef

check-backend: base-views
	@for corner in $(VIEW_CORNERS); do \
	  $(call clock_check,$(FINAL)/final.def,$(FINAL)/$(DESIGN).$$corner.spef,$$corner) \
	    2>&1 | grep "^check_clock" | tee $(FINAL)/check_clock_$$corner.txt; \
	  grep -q "check_clock: PASS" $(FINAL)/check_clock_$$corner.txt || exit 1; \
	done
	python3 scripts/check_slvt.py $(FINAL)/final.v
	python3 scripts/check_utilization.py $(BUILD)/place/place.def --target $(UTILIZATION_TARGET) \
	  --lef $(CELL_LEFS) $(MACRO_LEFS)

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
	@if python3 scripts/check_ir_share.py $(CASES)/ir_over_share.json; then echo "check_ir_share passed a drop over the share"; \
	  exit 1; else echo "check_ir_share failed the drop over the share, as expected"; fi

# Setup endpoints by class at a stage (place, cts or final), for a run's record: make timing-classes CLASS_STAGE=cts
CLASS_STAGE ?= place
class_odb = $(BUILD)/$(1)/$(if $(filter final,$(1)),final,$(1)).odb
timing-classes:
	@STAGE_ODB=$(call class_odb,$(CLASS_STAGE)) MACRO_VIEWS=$(VIEWS) REPORT=$(BUILD)/$(CLASS_STAGE)/timing_classes.txt \
	  CLOCK_TREE=$(if $(filter place,$(CLASS_STAGE)),0,1) \
	  SPEF=$(if $(filter final,$(CLASS_STAGE)),$(FINAL)/$(DESIGN).slow.spef) \
	  $(call PNR_RUN,$(BUILD)/$(CLASS_STAGE)/timing_classes) flow/timing_classes.tcl > /dev/null 2>&1 \
	  || { tail -20 $(BUILD)/$(CLASS_STAGE)/timing_classes.log; exit 1; }
	@cat $(BUILD)/$(CLASS_STAGE)/timing_classes.txt

# Global-route probe of a stage (place or cts), overflow kept, for judging a floorplan: make congestion CONGESTION_STAGE=cts
CONGESTION_STAGE ?= cts
congestion:
	@STAGE_ODB=$(BUILD)/$(CONGESTION_STAGE)/$(CONGESTION_STAGE).odb MACRO_VIEWS=$(VIEWS) \
	  OUT_DIR=$(BUILD)/$(CONGESTION_STAGE)/congestion CLOCK_TREE=$(if $(filter place,$(CONGESTION_STAGE)),0,1) \
	  QT_QPA_PLATFORM=offscreen \
	  $(call PNR_RUN,$(BUILD)/$(CONGESTION_STAGE)/congestion) flow/congestion.tcl > /dev/null 2>&1 \
	  || { tail -20 $(BUILD)/$(CONGESTION_STAGE)/congestion.log; exit 1; }
	@sed -n '/^Layer .*Resource .*Demand/,/^Total/p' $(BUILD)/$(CONGESTION_STAGE)/congestion.log > $(BUILD)/$(CONGESTION_STAGE)/congestion/layers.txt
	@grep -q "^Total" $(BUILD)/$(CONGESTION_STAGE)/congestion/layers.txt || { echo "congestion: no layer table in the log"; exit 1; }
	@cat $(BUILD)/$(CONGESTION_STAGE)/congestion/layers.txt $(BUILD)/$(CONGESTION_STAGE)/congestion/regions.txt \
	  $(BUILD)/$(CONGESTION_STAGE)/congestion/timing.txt

# Hold cells by cause at a stage (cts, route or final), with the reports in HOLD_DIR: make hold-causes HOLD_STAGE=route
HOLD_STAGE ?= final
HOLD_DIR ?= $(BUILD)/$(HOLD_STAGE)
hold_spef = $(if $(filter final,$(HOLD_STAGE)),$(FINAL)/$(DESIGN).$(1).spef)
.PHONY: hold-causes
hold-causes:
	@mkdir -p $(HOLD_DIR)
	@STAGE_ODB=$(call class_odb,$(HOLD_STAGE)) MACRO_VIEWS=$(VIEWS) REPORT=$(HOLD_DIR)/hold_causes.txt THREADS=$(THREADS) \
	  SPEF_SLOW=$(call hold_spef,slow) SPEF_FAST=$(call hold_spef,fast) PORT_REFERENCE=$(PORT_REFERENCE) \
	  $(call PNR_RUN,$(HOLD_DIR)/hold_causes) flow/hold_causes.tcl > /dev/null 2>&1 \
	  || { grep -h "^hold_causes: \|FLOW ERROR\|Error" $(HOLD_DIR)/hold_causes.log; exit 1; }
	@grep -h "^hold_causes: " $(HOLD_DIR)/hold_causes.log
	@cat $(HOLD_DIR)/hold_causes.txt

# Congestion picture of a stage's DEF (place, cts or route), drawn by the open GUI over a global route of its own
CONGESTION_PICTURE_STAGE ?= place
congestion-picture:
	@mkdir -p $(BUILD)/$(CONGESTION_PICTURE_STAGE)/congestion
	LAYOUT_DEF=$(BUILD)/$(CONGESTION_PICTURE_STAGE)/$(CONGESTION_PICTURE_STAGE).def \
	  PICTURE=$(BUILD)/$(CONGESTION_PICTURE_STAGE)/congestion/congestion.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_init -no_splash -threads $(THREADS) flow/congestion_picture.tcl \
	  > $(BUILD)/$(CONGESTION_PICTURE_STAGE)/congestion/picture.log 2>&1
	@test -s $(BUILD)/$(CONGESTION_PICTURE_STAGE)/congestion/congestion.png \
	  || { tail -5 $(BUILD)/$(CONGESTION_PICTURE_STAGE)/congestion/picture.log; exit 1; }

# Power estimate of a stage (place or cts) with the workload's activity on that stage's netlist: make VARIANT=lp
# power-estimate POWER_STAGE=cts. Sign-off's power check runs the workload on the stage's netlist and then stops at
# the extraction of the unrouted layout; its activity file stands, and the estimate reads it with the wires estimated
# from placement. Only a configuration with a layout variable (the low-power derivative's) can name a stage.
POWER_STAGE ?= cts
POWER_OUT := build/signoff/power_$(if $(VARIANT),$(VARIANT)_)$(POWER_STAGE)
.PHONY: power-estimate
power-estimate:
	@rm -rf $(POWER_OUT)
	@signoff run $(SIGNOFF_CONFIG) -D layout=$(POWER_STAGE)/$(POWER_STAGE) --only power -j 4 --out $(POWER_OUT) \
	  > $(POWER_OUT).log 2>&1 || true
	@test -s $(POWER_OUT)/activity/activity.tcl || { tail -20 $(POWER_OUT).log; echo "power-estimate: no activity"; exit 1; }
	@STAGE_ODB=$(BUILD)/$(POWER_STAGE)/$(POWER_STAGE).odb MACRO_VIEWS=$(VIEWS) ACTIVITY=$(POWER_OUT)/activity/activity.tcl \
	  REPORT=$(BUILD)/$(POWER_STAGE)/power_estimate.txt \
	  $(call PNR_RUN,$(BUILD)/$(POWER_STAGE)/power_estimate) flow/power_estimate.tcl > /dev/null 2>&1 \
	  || { grep -h "FLOW ERROR\|Error" $(BUILD)/$(POWER_STAGE)/power_estimate.log; exit 1; }
	@cat $(BUILD)/$(POWER_STAGE)/power_estimate.txt
