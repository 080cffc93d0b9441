# Crocodile-DMX build

DESIGN := crocodile_dmx
BUILD := build/$(DESIGN)

# A variant of the flow builds a revision from its own RTL in a folder of its own, with the settings of
# flow/variants/NAME.tcl over flow/settings.tcl: make VARIANT=fast place
VARIANT ?=
VARIANT_SETTINGS :=
ifneq ($(VARIANT),)
BUILD := build/$(DESIGN)/$(VARIANT)
include flow/variants/$(VARIANT).mk
endif
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
-include protocol/model.mk
include scripts/checks.mk
include tests/proofs/proofs.mk

RTL_LIST ?= rtl/files.f
RTL_FILES = $(shell sed -e 's/[#].*//' -e '/^[[:space:]]*$$/d' $(RTL_LIST) 2>/dev/null)
VIEWS := $(BUILD)/views
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml

# Revision switch of the RTL: empty for the base and the stepping, CROCODILE_DMX_M1 for the metal-only revision. The
# equivalence reference takes the same switches, unless a variant names the revision whose function it keeps.
REVISION_DEFINES ?=
REFERENCE_DEFINES ?= $(REVISION_DEFINES)
REFERENCE_STAMP = $(if $(filter-out $(REVISION_DEFINES),$(REFERENCE_DEFINES))$(filter-out $(REFERENCE_DEFINES),$(REVISION_DEFINES)),reference $(REFERENCE_DEFINES))

.PHONY: all flow synth floorplan pdn place check check-plan-bad equivalence early picture ci signoff clean FORCE
.DELETE_ON_ERROR:
all: flow

flow: check equivalence

# A stage's stamp changes only when the hash of its inputs changes, so that a new date alone redoes nothing
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# SRAM views without internal power
$(BUILD)/views/inputs.sha: FORCE
	$(call stamp,flow/macro_views.tcl flow/settings.tcl $(VARIANT_SETTINGS),$(FLOW_HOME))

$(BUILD)/views/done: $(BUILD)/views/inputs.sha
	tclsh flow/macro_views.tcl $(VIEWS)
	@touch $@

# Synthesis
$(BUILD)/synth/inputs.sha: FORCE | $(BUILD)/views/done
	$(call stamp,$(RTL_LIST) $(RTL_FILES) tools/synth.tcl tools/reference.tcl flow/settings.tcl $(VARIANT_SETTINGS) constraints/func.sdc $(VIEWS)/*.lib,$(SYNTH_VERSION) $(REVISION_DEFINES)$(REFERENCE_STAMP))

$(BUILD)/synth/synth.v: $(BUILD)/synth/inputs.sha
	@echo "synthesis of $(DESIGN)"
	@start=$$(date +%s); \
	$(call SYNTH_RUN,$(BUILD)/synth/synth) $(RTL_LIST) $(VIEWS) $(BUILD)/synth $(REVISION_DEFINES) > $(BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/synth/synth.log; exit 1; }; \
	$(REFERENCE_RUN) $(RTL_LIST) $(VIEWS) $(BUILD)/synth $(REFERENCE_DEFINES) > $(BUILD)/synth/reference.log 2>&1 \
	  || { tail -20 $(BUILD)/synth/reference.log; exit 1; }; \
	echo "synth: $$(( $$(date +%s) - start )) s" > $(BUILD)/synth/runtime.txt
	@$(SYNTH_SUMMARY) $(BUILD)/synth/synth.log

synth: $(BUILD)/synth/synth.v

# Floorplan, with the scan swap
$(BUILD)/floorplan/inputs.sha: FORCE | $(BUILD)/synth/synth.v
	$(call stamp,$(BUILD)/synth/synth.v flow/floorplan.tcl flow/common.tcl flow/settings.tcl $(VARIANT_SETTINGS) constraints/func.sdc,$(PNR_VERSION))

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/inputs.sha
	$(call run_stage,floorplan,SYNTH_DIR=$(BUILD)/synth)

floorplan: $(BUILD)/floorplan/floorplan.odb

# Power grid
$(BUILD)/pdn/inputs.sha: FORCE | $(BUILD)/floorplan/floorplan.odb
	$(call stamp,$(BUILD)/floorplan/floorplan.odb flow/pdn.tcl flow/common.tcl flow/settings.tcl $(VARIANT_SETTINGS),$(PNR_VERSION))

$(BUILD)/pdn/pdn.odb: $(BUILD)/pdn/inputs.sha
	$(call run_stage,pdn,FLOORPLAN_DIR=$(BUILD)/floorplan)

pdn: $(BUILD)/pdn/pdn.odb

# Placement, with the scan chains
$(BUILD)/place/inputs.sha: FORCE | $(BUILD)/pdn/pdn.odb
	$(call stamp,$(BUILD)/pdn/pdn.odb flow/place.tcl flow/common.tcl flow/settings.tcl $(VARIANT_SETTINGS) constraints/func.sdc,$(PNR_VERSION))

$(BUILD)/place/place.def: $(BUILD)/place/inputs.sha
	$(call run_stage,place,PDN_DIR=$(BUILD)/pdn)

place: $(BUILD)/place/place.def

define run_stage
	@echo "$(1) of $(DESIGN)"
	@mkdir -p $(BUILD)/$(1)
	@start=$$(date +%s); \
	STAGE_DIR=$(BUILD)/$(1) MACRO_VIEWS=$(VIEWS) $(2) $(call PNR_RUN,$(BUILD)/$(1)/$(1)) flow/$(1).tcl > /dev/null 2>&1 \
	  || { $(PNR_LOG_FILTER) $(BUILD)/$(1)/$(1).log | tail -30; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" > $(BUILD)/$(1)/runtime.txt; \
	grep -h "^core \|^synthesized\|^scan: \|^spare: \|^timing at\|^power grid\|^Design area" $(BUILD)/$(1)/$(1).log || true
endef

# Floorplan and scan plan check on the placed design
$(BUILD)/check/inputs.sha: FORCE | $(BUILD)/place/place.def
	$(call stamp,$(BUILD)/place/place.def scripts/check_plan.py flow/settings.tcl $(VARIANT_SETTINGS),)

$(BUILD)/check/report.txt: $(BUILD)/check/inputs.sha
	python3 scripts/check_plan.py --def $(BUILD)/place/place.def --settings flow/settings.tcl --report $@

check: $(BUILD)/check/report.txt

# The check must fail on the bad plan kept as a test case, and its spare check on the sparse spares
check-plan-bad:
	@if python3 scripts/check_plan.py --def tests/cases/bad_plan.def --settings flow/settings.tcl; then \
	  echo "check_plan passed a bad plan"; exit 1; \
	else \
	  echo "check_plan failed the bad plan, as expected"; \
	fi
	@mkdir -p $(BUILD)
	@python3 scripts/check_plan.py --def tests/cases/spares_sparse.def --settings flow/settings.tcl \
	  > $(BUILD)/check_plan_spares_bad.txt || true
	@if grep -q "^check spares *FAIL" $(BUILD)/check_plan_spares_bad.txt \
	  && grep -q "^check scan_chains *FAIL.*spare flops in a chain" $(BUILD)/check_plan_spares_bad.txt; then \
	  echo "check_plan failed the sparse spares, as expected"; \
	else \
	  cat $(BUILD)/check_plan_spares_bad.txt; echo "check_plan passed the sparse spares"; exit 1; \
	fi

# Equivalence of the placed netlist with the RTL, scan held off; the checker wants a real folder
EQUIV_DIR = $(shell readlink -f $(BUILD))/equivalence
$(BUILD)/equivalence/inputs.sha: FORCE | $(BUILD)/place/place.def
	$(call stamp,$(BUILD)/place/place.v $(BUILD)/synth/reference.v tools/equivalence_job.tcl tools/strip_scan_outputs.tcl,$(EQUIV_VERSION)$(if $(EQUIV_OPTIONS), $(EQUIV_OPTIONS)))

$(BUILD)/equivalence/pass: $(BUILD)/equivalence/inputs.sha
	@echo "equivalence of the placed netlist"
	@rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/pass && mkdir -p $(EQUIV_DIR)/in
	@tclsh tools/strip_scan_outputs.tcl $(BUILD)/place/place.v $(EQUIV_DIR)/in/netlist.v
	@cp $(BUILD)/synth/reference.v $(BUILD)/synth/reference.v.boxes $(EQUIV_DIR)/in/
	@cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	@tclsh tools/equivalence_job.tcl $(VIEWS) $(BUILD)/synth/reference_findings.txt $(EQUIV_DIR)/job.yaml $(EQUIV_OPTIONS)
	@start=$$(date +%s); \
	cd $(EQUIV_DIR) && $(EQUIV_RUN) > equivalence.log 2>&1 || { tail -30 equivalence.log; exit 1; }; \
	echo "equivalence: $$(( $$(date +%s) - start )) s" > runtime.txt
	@$(EQUIV_SUMMARY) $(EQUIV_DIR)/equivalence.log
	@touch $@

equivalence: $(BUILD)/equivalence/pass

# Early sign-off on the placed layout
early: $(BUILD)/place/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/place.def --out build/signoff/early$(if $(VARIANT),_$(VARIANT))

# Picture of the placed layout
picture: build/flow/place.png
build/flow/place.png: $(BUILD)/place/place.def flow/picture.tcl
	@mkdir -p $(@D)
	LAYOUT_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > build/flow/picture.log 2>&1

# Continuous integration: testbench and mutants, flow through placement, plan check, equivalence, early sign-off
ci:
	bash scripts/ci.sh

# Both revisions from RTL to GDS, their whole sign-off and the project's own checks; outside CI
signoff:
	bash scripts/signoff.sh

clean:
	rm -rf $(BUILD)
-include flow/backend.mk
include eco/eco.mk
include eco/metal.mk
include eco/functional.mk
include flow/handoff.mk
