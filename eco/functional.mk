# Revision wd: functional patch of the low-power derivative's routed layout, with make VARIANT=wd

.PHONY: wd wd-patch wd-patch-bad wd-start wd-equivalence wd-equivalence-lp wd-frozen wd-check

WD_START := build/crocodile_dmx/lp
WD_PATCH := $(BUILD)/patch
WD_ECO := $(BUILD)/eco
WD_TECH_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)
WD_EQUIV_DIR = $(shell readlink -m $(BUILD))/equivalence
WD_START_EQUIV_DIR = $(shell readlink -m $(BUILD))/equivalence_lp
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

# The patched netlist is compared with the synthesis point by point once more, exactly, before any layout work
WD_VERIFY = python3 eco/functional_patch.py --verify --synth $(BUILD)/synth/synth.v --def $(WD_START)/final/final.def \
  --lef $(CELL_LEFS) $(MACRO_LEFS) --liberty $(WD_TECH_LIBERTY) --macro-liberty $(VIEWS)/*.lib \
  --chains $(WD_PATCH)/scan_chains.txt --spare-list $(WD_PATCH)/spare_cells.txt
$(WD_PATCH)/verified: $(WD_PATCH)/patch.tsv
	@echo "wd: the patched netlist against the synthesis"
	@$(WD_VERIFY) --routed $(WD_PATCH)/patched.v --chains-out $(WD_PATCH)/verify_chains.txt \
	  --spare-list-out $(WD_PATCH)/verify_spares.txt --patch $(WD_PATCH)/verify.tsv \
	  --netlist-out $(WD_PATCH)/verify.v --log $(WD_PATCH)/verify.log | grep "verified\|FAILED\|changed compare"
	@grep -q "^verified: " $(WD_PATCH)/verify.log
	@touch $@

# The comparison must fail on a patched netlist with one register input moved to another net
wd-patch-bad: $(WD_PATCH)/patch.tsv
	@python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  text = re.sub(r'(credit_timeout\[0\]._SDFFE_PP0P_ +\([^;]*?\.D\()[^)]*', r'\g<1>_000093_', text, 1); \
	  open(sys.argv[2], 'w').write(text)" $(WD_PATCH)/patched.v $(WD_PATCH)/bad.v
	@! cmp -s $(WD_PATCH)/patched.v $(WD_PATCH)/bad.v || { echo "wd: the bad netlist was not made"; exit 1; }
	@if $(WD_VERIFY) --routed $(WD_PATCH)/bad.v --chains-out $(WD_PATCH)/bad_chains.txt \
	  --spare-list-out $(WD_PATCH)/bad_spares.txt --patch $(WD_PATCH)/bad.tsv --netlist-out $(WD_PATCH)/bad_out.v \
	  --log $(WD_PATCH)/bad.log > /dev/null; then echo "wd: the comparison passed a bad netlist"; exit 1; \
	else grep "FAILED" $(WD_PATCH)/bad.log; echo "wd: the comparison failed the bad netlist, as expected"; fi

wd-patch: $(WD_PATCH)/verified

# The patch on the routed database: placed beside its pins with the start locked, repaired on the changed paths,
# routed again where pins changed, filled
$(WD_ECO)/inputs.sha: FORCE | $(WD_PATCH)/verified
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

# The patch's record: the derivation, the stage's counts and timing, and the two equivalences
$(WD_ECO)/report.txt: $(WD_EQUIV_DIR)/pass $(WD_START_EQUIV_DIR)/pass $(WD_PATCH)/verified
	@{ echo "Patch of revision wd on $(WD_START)"; \
	  grep -v "^clock: " $(WD_PATCH)/patch.log; grep -h "^verified: " $(WD_PATCH)/verify.log; \
	  cat $(WD_ECO)/patch_summary.txt $(WD_ECO)/timing_start.txt $(WD_ECO)/timing_patch_after.txt \
	    $(WD_ECO)/clock_start.txt $(WD_ECO)/clock_patch_after.txt; \
	  echo "equivalence with the wd RTL: $$($(EQUIV_SUMMARY) $(WD_EQUIV_DIR)/equivalence.log | cut -c1-120)"; \
	  echo "equivalence with lp, watchdog held off: $$($(EQUIV_SUMMARY) $(WD_START_EQUIV_DIR)/equivalence.log | cut -c1-120)"; \
	} > $@

wd: $(WD_ECO)/report.txt wd-frozen wd-check $(foreach corner,$(VIEW_CORNERS),$(FINAL)/$(DESIGN)_$(corner).lib) \
  $(foreach view,$(MODE_VIEWS),$(FINAL)/$(DESIGN).$(view).sdc)

endif

ifeq ($(VARIANT),wd)
# Equivalence of the patched netlist with lp's, CREDIT_TIMEOUT held at 0 and the ID byte set back. The wait count
# and the cause bit are held at 0 too, since with the limit at 0 they stay 0 from the first edge after reset. PSLVERR
# is left out, since an access to 0x024 answers it differently by design; every other output, PRDATA included, is
# compared.
$(WD_START_EQUIV_DIR)/inputs.sha: FORCE | $(FINAL)/final.def
	$(call stamp,$(FINAL)/final.v $(WD_START)/final/final.v tools/start_equivalence.py tools/equivalence_job.tcl \
	  tools/strip_scan_outputs.tcl,$(EQUIV_VERSION))

$(WD_START_EQUIV_DIR)/pass: $(WD_START_EQUIV_DIR)/inputs.sha
	@echo "wd: equivalence of the patched netlist with lp's, the watchdog held off"
	@rm -rf $(WD_START_EQUIV_DIR)/in $(WD_START_EQUIV_DIR)/pass
	@python3 tools/start_equivalence.py --start $(WD_START)/final/final.v --patched $(FINAL)/final.v --views $(VIEWS) \
	  --findings $(WD_START)/synth/reference_findings.txt --work $(WD_START_EQUIV_DIR) \
	  --hold-zero 'u_config_regs.credit_timeout[' --hold-zero 'u_config_regs.credit_wait[' \
	  --hold-zero 'u_config_regs.credit_timeout_cause' --tie-low 'u_config_regs.u_revision_ties.g_bit[0].u_high' \
	  --leave-out apb_pslverr
	@start=$$(date +%s); \
	cd $(WD_START_EQUIV_DIR) && $(EQUIV_RUN) > equivalence.log 2>&1 || { tail -30 equivalence.log; exit 1; }; \
	$(EQUIV_PROVED) equivalence.log || { echo "wd: equivalence with lp not proved"; exit 1; }; \
	echo "equivalence: $$(( $$(date +%s) - start )) s" > runtime.txt
	@$(EQUIV_SUMMARY) $(WD_START_EQUIV_DIR)/equivalence.log
	@touch $@

wd-equivalence-lp: $(WD_START_EQUIV_DIR)/pass
endif
