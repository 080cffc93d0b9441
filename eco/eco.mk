# Stepping ECO rounds on the frozen base database

.PHONY: step-eco eco-selftest

STEP := $(BUILD)/step
STEP_PERIOD := 943
ECO := $(STEP)/eco
ECO_ROUNDS := 1 2 3
ECO_SETUP_MARGIN := 5
ECO_REFERENCE := $(BUILD)/synth
ECO_CONFIG := signoff/$(DESIGN)_eco.toml
ECO_SIGNOFF_INPUTS := $(ECO_CONFIG) signoff/$(DESIGN).limits.toml signoff/$(DESIGN)_common.toml design.json \
  constraints/func.sdc constraints/shift.sdc
ECO_SETTINGS := flow/settings.tcl flow/backend_settings.tcl
ECO_PYTHON := eco/layout.py eco/selection.py eco/report.py eco/summary.py
ECO_ANALYSIS := eco/analyze.tcl $(BACKEND_SOURCES)
ECO_APPLY := eco/apply.tcl $(BACKEND_SOURCES)
ECO_EQUIVALENCE := $(ECO_REFERENCE)/reference.v $(ECO_REFERENCE)/reference_findings.txt tools/equivalence_job.tcl \
  tools/strip_scan_outputs.tcl
ECO_ENV = CORE_CLOCK_TARGET=$(STEP_PERIOD) MACRO_VIEWS=$(VIEWS) ECO_THREADS=$(THREADS)
ECO_EQUIV_DIR := $(shell readlink -m $(ECO))
ECO_LAST := $(ECO)/round$(lastword $(ECO_ROUNDS))
ECO_SELECT_KEY = $(ECO_SETUP_MARGIN) $(ECO_ROUNDS)
ECO_LEAKAGE_LIBS = $(foreach vt,LVT RVT SLVT,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_*.lib*))

# Layout folder that a round reads, the target that makes it, and the previous round's decision file
eco_input = $(if $(filter 1,$(1)),$(FINAL),$(ECO)/round$(word $(1),0 1 2 3 4 5 6 7 8)/layout)
eco_input_made = $(if $(filter 1,$(1)),$(FINAL)/final.def,$(ECO)/round$(word $(1),0 1 2 3 4 5 6 7 8)/layout.done)
eco_previous = $(if $(filter 1,$(1)),,$(ECO)/round$(word $(1),0 1 2 3 4 5 6 7 8)/next)

# Sign-off's parasitics and slack of a layout folder. The done file holds their digest, or "carried" when the round
# before stopped and nothing needs measuring. Sign-off exits 1 when slack fails, which is what a round is for, so
# only missing parasitics or a missing report fail the stage.
# Arguments: stage folder, layout folder, target that makes it, previous round's decision file
define eco_signoff
$(1)/signoff.sha: FORCE | $(3)
	$$(call stamp,$(2)/final.def $(4) $(ECO_SIGNOFF_INPUTS) $(VIEWS)/*.lib,$(STEP_PERIOD))

$(1)/signoff.done: $(1)/signoff.sha
	@rm -rf $(1)/runtime_signoff.txt $(1)/signoff
	@if grep -qs "^stop" $(4) /dev/null; then \
	  echo "carried: $$$$(cat $(4))" > $$@; \
	  echo "$(1): the round before stopped, nothing to measure"; \
	else \
	  echo "sign-off parasitics and slack of $(2) at $(STEP_PERIOD) ps"; \
	  start=$$$$(date +%s); \
	  signoff run $(ECO_CONFIG) -j $(THREADS) -D eco_input=$(abspath $(2)) --only slack --out $(1)/signoff \
	    > $(1)/signoff.log 2>&1; \
	  grep -h "slack \|^SIGNOFF" $(1)/signoff.log; \
	  sha256sum $(1)/signoff/parasitics/SS.spef $(1)/signoff/parasitics/FF.spef $(1)/signoff/report.json > $$@.new \
	    || { echo "sign-off left no parasitics or report, see $(1)/signoff.log"; exit 1; }; \
	  mv $$@.new $$@; \
	  echo "sign-off parasitics and slack: $$$$(( $$$$(date +%s) - start )) s" > $(1)/runtime_signoff.txt; \
	fi
endef

# One round: timing with sign-off's parasitics, selection, edits, equivalence and report
# Arguments: round number, round folder, layout folder, target that makes it, previous round's decision file
define eco_round
$(call eco_signoff,$(2),$(3),$(4),$(5))

$(2)/timing.sha: FORCE | $(2)/signoff.done
	$$(call stamp,$(2)/signoff.done $(3)/final.odb $(ECO_ANALYSIS),$(PNR_VERSION) $(STEP_PERIOD) $(ECO_SETUP_MARGIN))

$(2)/timing.done: $(2)/timing.sha
	@rm -rf $(2)/timing $(2)/runtime_timing.txt
	@if grep -q "^carried" $(2)/signoff.done; then \
	  echo carried > $$@; \
	else \
	  echo "round $(1): timing of the input"; \
	  mkdir -p $(2)/timing; \
	  start=$$$$(date +%s); \
	  TIMING_DIR=$(2)/timing INPUT_ODB=$(3)/final.odb PARASITICS_DIR=$(2)/signoff/parasitics \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) $(ECO_ENV) $$(call PNR_RUN,$(2)/timing/analyze) eco/analyze.tcl \
	    > /dev/null 2>&1 || { $$(PNR_LOG_FILTER) $(2)/timing/analyze.log | tail -30; exit 1; }; \
	  grep -h "^analyze: " $(2)/timing/analyze.log; \
	  sha256sum $(2)/timing/*.tsv > $$@; \
	  echo "timing: $$$$(( $$$$(date +%s) - start )) s" > $(2)/runtime_timing.txt; \
	fi

$(2)/select.sha: FORCE | $(2)/timing.done
	$$(call stamp,$(2)/timing.done $(FINAL)/final.def $(3)/final.def $(ECO_PYTHON) $(ECO_SETTINGS),$(ECO_SELECT_KEY))

$(2)/select.done: $(2)/select.sha
	@rm -f $(2)/next $(2)/changes.tsv $(2)/selection.txt
	@if grep -q "^carried" $(2)/timing.done; then \
	  echo "stop: carried" > $(2)/next; \
	  printf 'action\tinstance\tmaster\ttarget\tpin\tlocation\n' > $(2)/changes.tsv; \
	  echo "status: not run, the round before stopped" > $(2)/selection.txt; \
	else \
	  echo "round $(1): selection"; \
	  python3 eco/selection.py --timing $(2)/timing --base-def $(FINAL)/final.def --input-def $(3)/final.def \
	    --settings $(ECO_SETTINGS) --setup-margin $(ECO_SETUP_MARGIN) --changes $(2)/changes.tsv \
	    --log $(2)/selection.txt --next $(2)/next $(if $(filter $(1),$(lastword $(ECO_ROUNDS))),--last-round); \
	fi
	@sha256sum $(2)/changes.tsv $(2)/next > $$@

$(2)/layout.sha: FORCE | $(2)/select.done
	$$(call stamp,$(2)/select.done $(3)/final.odb $(2)/signoff.done $(ECO_APPLY),$(PNR_VERSION) $(STEP_PERIOD))

$(2)/layout.done: $(2)/layout.sha
	@rm -rf $(2)/layout $(2)/runtime_layout.txt
	@if [ $$$$(wc -l < $(2)/changes.tsv) -le 1 ]; then \
	  ln -s $(abspath $(3)) $(2)/layout; \
	  echo "round $(1): no edits, the layout stays as it was"; \
	else \
	  echo "round $(1): $$$$(($$$$(wc -l < $(2)/changes.tsv) - 1)) edits"; \
	  mkdir -p $(2)/layout; \
	  start=$$$$(date +%s); \
	  LAYOUT_DIR=$(2)/layout CHANGES=$(2)/changes.tsv ECO_ROUND=$(1) INPUT_ODB=$(3)/final.odb \
	    PARASITICS_DIR=$(2)/signoff/parasitics $(ECO_ENV) $$(call PNR_RUN,$(2)/layout/apply) eco/apply.tcl \
	    > /dev/null 2>&1 || { $$(PNR_LOG_FILTER) $(2)/layout/apply.log | tail -30; exit 1; }; \
	  grep -h "^apply: " $(2)/layout/apply.log; \
	  echo "edits: $$$$(( $$$$(date +%s) - start )) s" > $(2)/runtime_layout.txt; \
	fi
	@touch $$@

# The equivalence checker wants a real folder, with its inputs one folder below
$(2)/equivalence.sha: FORCE | $(2)/layout.done
	$$(call stamp,$(2)/layout/final.v $(ECO_EQUIVALENCE),$(EQUIV_VERSION))

$(2)/equivalence.done: $(2)/equivalence.sha
	@rm -rf $(ECO_EQUIV_DIR)/round$(1)/equivalence $(2)/runtime_equivalence.txt
	@if [ -L $(2)/layout ]; then \
	  echo unchanged > $$@; \
	else \
	  echo "round $(1): equivalence with the frozen RTL"; \
	  mkdir -p $(ECO_EQUIV_DIR)/round$(1)/equivalence/in; \
	  tclsh tools/strip_scan_outputs.tcl $(2)/layout/final.v $(ECO_EQUIV_DIR)/round$(1)/equivalence/in/netlist.v; \
	  cp $(ECO_REFERENCE)/reference.v $(ECO_REFERENCE)/reference.v.boxes $(ECO_EQUIV_DIR)/round$(1)/equivalence/in/; \
	  cp -r $(ECO_REFERENCE)/stages $(ECO_EQUIV_DIR)/round$(1)/equivalence/in/stages; \
	  tclsh tools/equivalence_job.tcl $(VIEWS) $(ECO_REFERENCE)/reference_findings.txt \
	    $(ECO_EQUIV_DIR)/round$(1)/equivalence/job.yaml; \
	  $$(call EQUIV_JOB_THREADS,$(ECO_EQUIV_DIR)/round$(1)/equivalence/job.yaml,$(THREADS)); \
	  start=$$$$(date +%s); \
	  cd $(ECO_EQUIV_DIR)/round$(1)/equivalence && $$(EQUIV_RUN) > equivalence.log 2>&1 \
	    || { tail -30 equivalence.log; exit 1; }; \
	  $$(EQUIV_PROVED) equivalence.log || { echo "round $(1): equivalence not proved"; exit 1; }; \
	  cd $(CURDIR); \
	  $$(EQUIV_SUMMARY) $(ECO_EQUIV_DIR)/round$(1)/equivalence/equivalence.log; \
	  echo "equivalence: $$$$(( $$$$(date +%s) - start )) s" > $(2)/runtime_equivalence.txt; \
	  echo proved > $$@; \
	fi

$(2)/report.txt: $(2)/equivalence.done $(ECO_PYTHON)
	@if grep -q "^carried" $(2)/signoff.done; then \
	  echo "Stepping ECO round $(1): not run, the round before stopped" | tee $$@; \
	else \
	  for stage in signoff timing layout equivalence; do \
	    if [ -e $(2)/runtime_$$$$stage.txt ]; then cat $(2)/runtime_$$$$stage.txt; fi; \
	  done > $(2)/runtime.txt; \
	  python3 eco/report.py --round $(1) --period $(STEP_PERIOD) --base-def $(FINAL)/final.def \
	    --input-def $(3)/final.def --output-def $(2)/layout/final.def --settings $(ECO_SETTINGS) \
	    --signoff $(2)/signoff/report.json --before $(2)/timing/summary.tsv \
	    $$$$(test -L $(2)/layout || echo --after $(2)/layout/timing.tsv) --selection $(2)/selection.txt \
	    --equivalence $$$$(cat $(2)/equivalence.done) --runtime $(2)/runtime.txt --liberty $(ECO_LEAKAGE_LIBS) \
	    --report $$@.new \
	    && mv $$@.new $$@; \
	fi
endef

$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round),$(ECO)/round$(round),$(call eco_input,$(round)),\
  $(call eco_input_made,$(round)),$(call eco_previous,$(round)))))

# Sign-off's slack of the last round's layout, unless a round stopped and so was measured already
$(eval $(call eco_signoff,$(ECO)/closing,$(ECO_LAST)/layout,$(ECO_LAST)/layout.done,$(ECO_LAST)/next))

$(ECO)/summary.txt: $(foreach round,$(ECO_ROUNDS),$(ECO)/round$(round)/report.txt) $(ECO)/closing/signoff.done
	@python3 eco/summary.py --rounds $(foreach round,$(ECO_ROUNDS),$(ECO)/round$(round)) $(ECO)/closing \
	  --settings $(ECO_SETTINGS) --setup-margin $(ECO_SETUP_MARGIN) --base-def $(FINAL)/final.def \
	  --final-def $(ECO_LAST)/layout/final.def --liberty $(ECO_LEAKAGE_LIBS) --summary $@.new && mv $@.new $@

$(ECO)/final.odb: $(ECO)/summary.txt
	@cp $(ECO_LAST)/layout/final.odb $@
	@echo "stepping ECO of $(DESIGN) at $(STEP_PERIOD) ps: $@"

step-eco: $(ECO)/final.odb

# The selection must refuse an edit over the budget or the SLVT cap
eco-selftest:
	python3 eco/selftest.py
