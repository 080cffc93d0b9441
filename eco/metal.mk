# Metal-only revision m1 on the stepping's routed layout

.PHONY: m1 m1-synth m1-selftest

M1 := $(BUILD)/m1
M1_DEFINES := CROCODILE_DMX_M1
M1_INPUT_DIR := $(STEP)/final
M1_SYNTH := $(M1)/synth
M1_EQUIV_DIR := $(shell readlink -m $(M1))/equivalence
M1_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
M1_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)
M1_CHAINS := $(BUILD)/cts/scan_chains.txt
M1_ENV = CORE_CLOCK_TARGET=$(STEP_PERIOD) MACRO_VIEWS=$(VIEWS)

# Layers that the change may touch; the edit script routes on M4 and below, and the masks above are reused
M1_LAYERS := M1 V1 M2 V2 M3 V3 M4

# Synthesis of the m1 RTL, with its equivalence reference
m1-synth:
	@$(MAKE) --no-print-directory BUILD=$(M1) REVISION_DEFINES=$(M1_DEFINES) synth

# Edit list and scan chains from the stepping's netlist, placement, spare map and chains; a spare flop that the
# change uses is linked into a chain here
$(M1)/edits.sha: FORCE | $(M1_INPUT_DIR)/final.def
	$(call stamp,$(M1_INPUT_DIR)/final.v $(M1_INPUT_DIR)/final.def $(M1_INPUT_DIR)/spare_map.csv $(SPARE_LIST) \
	  $(M1_CHAINS) $(M1_TECH_LEF) eco/metal_edits.py rtl/config_regs.sv,$(M1_DEFINES) $(M1_LAYERS))

$(M1)/edits.tsv $(M1)/scan_chains.txt $(M1)/linked_spares.txt &: $(M1)/edits.sha
	@echo "m1: edit list from $(M1_INPUT_DIR)"
	@python3 eco/metal_edits.py --netlist $(M1_INPUT_DIR)/final.v --def $(M1_INPUT_DIR)/final.def --lef $(CELL_LEFS) \
	  --liberty $(M1_LIBERTY) --rtl rtl/config_regs.sv --define $(M1_DEFINES) \
	  --spare-map $(M1_INPUT_DIR)/spare_map.csv --spare-list $(SPARE_LIST) --spare-list-out $(M1)/spare_cells.txt \
	  --chains $(M1_CHAINS) --chains-out $(M1)/scan_chains.txt --linked-out $(M1)/linked_spares.txt \
	  --tech-lef $(M1_TECH_LEF) --layers $(M1_LAYERS) \
	  --edits $(M1)/edits.tsv.new --log $(M1)/edits.log
	@mv $(M1)/edits.tsv.new $(M1)/edits.tsv

# Edits on the routed database; the nets that they touch are cut back or routed again on M4 and below
$(M1)/layout.sha: FORCE | $(M1)/edits.tsv $(BUILD)/views/done
	$(call stamp,$(M1)/edits.tsv $(M1_INPUT_DIR)/final.odb eco/metal_apply.tcl $(BACKEND_SOURCES),$(PNR_VERSION) $(STEP_PERIOD))

$(M1)/layout/final.odb: $(M1)/layout.sha
	@echo "m1: edits on $(M1_INPUT_DIR)/final.odb"
	@rm -rf $(M1)/layout && mkdir -p $(M1)/layout
	@start=$$(date +%s); \
	LAYOUT_DIR=$(M1)/layout EDITS=$(M1)/edits.tsv INPUT_ODB=$(M1_INPUT_DIR)/final.odb ECO_THREADS=$(THREADS) $(M1_ENV) \
	  $(call PNR_RUN,$(M1)/layout/apply) eco/metal_apply.tcl > /dev/null 2>&1 \
	  || { $(PNR_LOG_FILTER) $(M1)/layout/apply.log | tail -30; exit 1; }; \
	echo "edits: $$(( $$(date +%s) - start )) s" > $(M1)/layout/runtime.txt
	@grep -h "^metal: " $(M1)/layout/apply.log

# Hand-off views, written as the stepping's; the spare check reads the placement's list with the revision ties swapped
$(M1)/final/inputs.sha: FORCE | $(M1)/layout/final.odb
	$(call stamp,$(M1)/layout/final.odb $(M1)/spare_cells.txt flow/finish.tcl flow/stream_gds.py flow/timing_view.tcl $(BACKEND_SOURCES),$(PNR_VERSION) $(STEP_PERIOD))

$(M1)/final/final.def: $(M1)/final/inputs.sha
	@echo "hand-off views of m1"
	@mkdir -p $(M1)/final
	@STAGE_DIR=$(M1)/final INPUT_ODB=$(M1)/layout/final.odb SPARE_LIST=$(M1)/spare_cells.txt $(M1_ENV) \
	  $(call PNR_RUN,$(M1)/final/finish) flow/finish.tcl > /dev/null 2>&1 || { tail -30 $(M1)/final/finish.log; exit 1; }
	@grep -h "^finish: " $(M1)/final/finish.log

$(M1)/final/$(DESIGN)_%.lib: $(M1)/final/final.def
	@STAGE_DIR=$(M1)/final CORNER=$* $(M1_ENV) \
	  $(call PNR_RUN,$(M1)/final/view_$*) flow/timing_view.tcl > /dev/null 2>&1 || { tail -30 $(M1)/final/view_$*.log; exit 1; }

$(foreach view,$(MODE_VIEWS),$(M1)/final/$(DESIGN).$(view).sdc): $(M1)/final/$(DESIGN).%.sdc: $(M1)/final/final.def \
  $(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc) flow/timing_view.tcl
	$(call mode_constraints,$(M1)/final,$(STEP_PERIOD))

# Equivalence of the edited netlist with the m1 synthesis; the checker wants a real folder, inputs one folder below
$(M1)/equivalence.sha: FORCE | $(M1)/final/final.def m1-synth
	$(call stamp,$(M1)/final/final.v $(M1_SYNTH)/reference.v $(M1_SYNTH)/reference_findings.txt \
	  tools/equivalence_job.tcl tools/strip_scan_outputs.tcl,$(EQUIV_VERSION))

$(M1)/equivalence.done: $(M1)/equivalence.sha
	@echo "m1: equivalence with the m1 synthesis"
	@rm -rf $(M1_EQUIV_DIR) && mkdir -p $(M1_EQUIV_DIR)/in
	@tclsh tools/strip_scan_outputs.tcl $(M1)/final/final.v $(M1_EQUIV_DIR)/in/netlist.v
	@cp $(M1_SYNTH)/reference.v $(M1_SYNTH)/reference.v.boxes $(M1_EQUIV_DIR)/in/
	@cp -r $(M1_SYNTH)/stages $(M1_EQUIV_DIR)/in/stages
	@tclsh tools/equivalence_job.tcl $(VIEWS) $(M1_SYNTH)/reference_findings.txt $(M1_EQUIV_DIR)/job.yaml
	@$(call EQUIV_JOB_THREADS,$(M1_EQUIV_DIR)/job.yaml,$(THREADS))
	@start=$$(date +%s); \
	cd $(M1_EQUIV_DIR) && $(EQUIV_RUN) > equivalence.log 2>&1 || { tail -30 equivalence.log; exit 1; }; \
	$(EQUIV_PROVED) equivalence.log || { echo "m1: equivalence not proved"; exit 1; }; \
	echo "equivalence: $$(( $$(date +%s) - start )) s" > runtime.txt
	@$(EQUIV_SUMMARY) $(M1_EQUIV_DIR)/equivalence.log
	@echo proved > $@

# Report: spares, nets, wire length and layers against the input layout; it fails on a moved cell
$(M1)/report.txt: $(M1)/equivalence.done $(M1)/edits.tsv eco/metal_report.py
	@python3 eco/metal_report.py --before $(M1_INPUT_DIR)/final.def --after $(M1)/final/final.def \
	  --edits $(M1)/edits.tsv --tech-lef $(M1_TECH_LEF) --layers $(M1_LAYERS) \
	  --equivalence $$(cat $(M1)/equivalence.done) --timing $(M1)/layout/timing.tsv --report $@.new
	@mv $@.new $@

m1: $(M1)/report.txt $(M1)/scan_chains.txt $(foreach corner,$(VIEW_CORNERS),$(M1)/final/$(DESIGN)_$(corner).lib) \
  $(foreach view,$(MODE_VIEWS),$(M1)/final/$(DESIGN).$(view).sdc)

# The edit derivation must prove a patched netlist, refuse a cone that it cannot handle, and link a used spare flop
# into its chain
m1-selftest:
	python3 eco/metal_selftest.py
