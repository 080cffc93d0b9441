# Revision wd: functional patch of the low-power derivative's routed layout, with make VARIANT=wd

.PHONY: wd wd-patch wd-start wd-equivalence wd-frozen wd-check

WD_START := build/crocodile_dmx/lp
WD_PATCH := $(BUILD)/patch
WD_ECO := $(BUILD)/eco
WD_TECH_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)
WD_EQUIV_DIR = $(shell readlink -m $(BUILD))/equivalence
WD_FROZEN := signoff/crocodile_dmx_wd_frozen.toml

ifeq ($(VARIANT),wd)

# The low-power derivative's final layout, built by its own flow
wd-start:
	@$(MAKE) --no-print-directory VARIANT=lp $(WD_START)/final/final.def

# Patch from the wd synthesis against the routed netlist: cells added, pins moved, cells removed, chains relinked
$(WD_PATCH)/inputs.sha: FORCE | wd-start $(BUILD)/synth/synth.v
	$(call stamp,$(WD_START)/final/final.v $(WD_START)/final/final.def $(WD_START)/cts/scan_chains.txt \
	  $(WD_START)/place/spare_cells.txt \
	  $(BUILD)/synth/synth.v eco/functional_patch.py eco/metal_edits.py,)

$(WD_PATCH)/patch.tsv: $(WD_PATCH)/inputs.sha
	@echo "wd: patch from the synthesis of the wd RTL"
	@start=$$(date +%s); \
	python3 eco/functional_patch.py --routed $(WD_START)/final/final.v --synth $(BUILD)/synth/synth.v \
	  --def $(WD_START)/final/final.def --lef $(CELL_LEFS) $(MACRO_LEFS) --liberty $(WD_TECH_LIBERTY) \
	  --macro-liberty $(VIEWS)/*.lib --chains $(WD_START)/cts/scan_chains.txt --chains-out $(WD_PATCH)/scan_chains.txt \
	  --spare-list $(WD_START)/place/spare_cells.txt --spare-list-out $(WD_PATCH)/spare_cells.txt \
	  --patch $(WD_PATCH)/patch.tsv.new --netlist-out $(WD_PATCH)/patched.v --log $(WD_PATCH)/patch.log \
	  | grep -v "^patch: clock: "; \
	test -s $(WD_PATCH)/patch.tsv.new || exit 1; \
	echo "patch: $$(( $$(date +%s) - start )) s" > $(WD_PATCH)/runtime.txt
	@mv $(WD_PATCH)/patch.tsv.new $@

wd-patch: $(WD_PATCH)/patch.tsv

# The patch on the routed database: placed beside its pins with the start locked, repaired on the changed paths,
# routed again where pins changed, filled
$(WD_ECO)/inputs.sha: FORCE | $(WD_PATCH)/patch.tsv
	$(call stamp,$(WD_START)/eco/final.odb $(WD_PATCH)/patch.tsv eco/functional_apply.tcl $(BACKEND_SOURCES),$(PNR_VERSION))

$(WD_ECO)/final.odb: $(WD_ECO)/inputs.sha
	@echo "wd: patch on $(WD_START)/eco/final.odb"
	@mkdir -p $(WD_ECO)
	@start=$$(date +%s); \
	STAGE_DIR=$(WD_ECO) INPUT_ODB=$(WD_START)/eco/final.odb PATCH=$(WD_PATCH)/patch.tsv MACRO_VIEWS=$(VIEWS) \
	  $(call PNR_RUN,$(WD_ECO)/apply) eco/functional_apply.tcl > /dev/null 2>&1 \
	  || { $(PNR_LOG_FILTER) $(WD_ECO)/apply.log | grep -v "^\[" | tail -30; exit 1; }; \
	echo "apply: $$(( $$(date +%s) - start )) s" > $(WD_ECO)/runtime.txt
	@cp $(WD_PATCH)/scan_chains.txt $(WD_ECO)/scan_chains.txt
	@grep -h "^patch: " $(WD_ECO)/apply.log
	@cat $(WD_ECO)/timing_patch_after.txt

# The hand-off views check the start's spares, with the revision ties that the patch moved swapped
SPARE_LIST := $(WD_PATCH)/spare_cells.txt

# Equivalence of the patched netlist with the wd RTL, clock gates proved as enables
$(WD_EQUIV_DIR)/inputs.sha: FORCE | $(FINAL)/final.def
	$(call stamp,$(FINAL)/final.v $(BUILD)/synth/reference.v tools/equivalence_job.tcl tools/strip_scan_outputs.tcl,$(EQUIV_VERSION) $(EQUIV_OPTIONS))

$(WD_EQUIV_DIR)/pass: $(WD_EQUIV_DIR)/inputs.sha
	@echo "wd: equivalence of the patched netlist with the wd RTL"
	@rm -rf $(WD_EQUIV_DIR)/in $(WD_EQUIV_DIR)/pass && mkdir -p $(WD_EQUIV_DIR)/in
	@tclsh tools/strip_scan_outputs.tcl $(FINAL)/final.v $(WD_EQUIV_DIR)/in/netlist.v
	@cp $(BUILD)/synth/reference.v $(BUILD)/synth/reference.v.boxes $(WD_EQUIV_DIR)/in/
	@cp -r $(BUILD)/synth/stages $(WD_EQUIV_DIR)/in/stages
	@tclsh tools/equivalence_job.tcl $(VIEWS) $(BUILD)/synth/reference_findings.txt $(WD_EQUIV_DIR)/job.yaml $(EQUIV_OPTIONS)
	@start=$$(date +%s); \
	cd $(WD_EQUIV_DIR) && $(EQUIV_RUN) > equivalence.log 2>&1 || { tail -30 equivalence.log; exit 1; }; \
	$(EQUIV_PROVED) equivalence.log || { echo "wd: equivalence not proved"; exit 1; }; \
	echo "equivalence: $$(( $$(date +%s) - start )) s" > runtime.txt
	@$(EQUIV_SUMMARY) $(WD_EQUIV_DIR)/equivalence.log
	@touch $@

wd-equivalence: $(WD_EQUIV_DIR)/pass

# The frozen check's exceptions, written from the stage's list of changed cells; the committed file must match
$(WD_ECO)/frozen.toml: $(WD_ECO)/final.odb eco/frozen_except.py
	@python3 eco/frozen_except.py --cells $(WD_ECO)/patch_cells.tsv --out $@

wd-frozen: $(WD_ECO)/frozen.toml
	@cmp -s $(WD_ECO)/frozen.toml $(WD_FROZEN) || { diff $(WD_FROZEN) $(WD_ECO)/frozen.toml | head -20; \
	  echo "wd: $(WD_FROZEN) differs from the stage's list; copy $(WD_ECO)/frozen.toml over it"; exit 1; }
	@echo "wd: $(WD_FROZEN) lists the stage's changed cells"

# Floorplan and scan plan check on the patched layout, its utilization judged against the start's
wd-check: $(FINAL)/final.def
	python3 scripts/check_plan.py --def $(FINAL)/final.def --settings flow/settings.tcl \
	  --routed-start $(WD_START)/final/final.def --report $(BUILD)/check_report.txt

wd: wd-equivalence wd-frozen wd-check $(foreach corner,$(VIEW_CORNERS),$(FINAL)/$(DESIGN)_$(corner).lib) \
  $(foreach view,$(MODE_VIEWS),$(FINAL)/$(DESIGN).$(view).sdc)

endif
