# Hand-off views of the seven revisions

.PHONY: step views fast-views compact-views lp-views wd-views handoff handoff-base handoff-released check-released-layouts check-released-layouts-bad check-abstract check-abstract-bad

# Core clock of the revision that the flow builds: the base, or a variant's period from its own include
FLOW_PERIOD ?= 980
HANDOFF := $(BUILD)/handoff

# Stepping views from the ECO database, written as the base's are
$(STEP)/final/inputs.sha: FORCE | $(STEP)/eco/final.odb
	$(call stamp,$(STEP)/eco/final.odb $(SPARE_LIST) flow/finish.tcl flow/stream_gds.py flow/timing_view.tcl $(BACKEND_SOURCES),$(PNR_VERSION) $(STEP_PERIOD))

$(STEP)/final/final.def: $(STEP)/final/inputs.sha
	@echo "hand-off views of the stepping"
	@mkdir -p $(STEP)/final
	@STAGE_DIR=$(STEP)/final INPUT_ODB=$(STEP)/eco/final.odb SPARE_LIST=$(SPARE_LIST) CORE_CLOCK_TARGET=$(STEP_PERIOD) \
	  MACRO_VIEWS=$(VIEWS) $(call PNR_RUN,$(STEP)/final/finish) flow/finish.tcl > /dev/null 2>&1 \
	  || { tail -30 $(STEP)/final/finish.log; exit 1; }
	@grep -h "^finish: " $(STEP)/final/finish.log

$(STEP)/final/$(DESIGN)_%.lib: $(STEP)/final/final.def
	@STAGE_DIR=$(STEP)/final CORNER=$* CORE_CLOCK_TARGET=$(STEP_PERIOD) MACRO_VIEWS=$(VIEWS) \
	  $(call PNR_RUN,$(STEP)/final/view_$*) flow/timing_view.tcl > /dev/null 2>&1 || { tail -30 $(STEP)/final/view_$*.log; exit 1; }

# Constraints of a mode at one corner and the revision's period, written by the router from the layout with that
# corner alone, as sign-off times each corner: the stem is mode.corner
define mode_constraints
	@STAGE_DIR=$(1) MODE=$(word 1,$(subst ., ,$*)) CORNER=$(word 2,$(subst ., ,$*)) CORE_CLOCK_TARGET=$(2) \
	  MACRO_VIEWS=$(VIEWS) \
	  $(call PNR_RUN,$(1)/sdc_$*) flow/timing_view.tcl > /dev/null 2>&1 || { tail -30 $(1)/sdc_$*.log; exit 1; }
	@grep -h "^view: " $(1)/sdc_$*.log
endef

MODE_SOURCES := $(foreach mode,$(VIEW_MODES),constraints/$(mode).sdc) flow/timing_view.tcl
mode_files = $(foreach view,$(MODE_VIEWS),$(1)/$(DESIGN).$(view).sdc)

$(call mode_files,$(FINAL)): $(FINAL)/$(DESIGN).%.sdc: $(FINAL)/final.def $(MODE_SOURCES)
	$(call mode_constraints,$(FINAL),$(FLOW_PERIOD))

$(call mode_files,$(STEP)/final): $(STEP)/final/$(DESIGN).%.sdc: $(STEP)/final/final.def $(MODE_SOURCES)
	$(call mode_constraints,$(STEP)/final,$(STEP_PERIOD))

# Every view of the revision that the flow builds: the base, or a variant in its own folder
views: base-views $(call mode_files,$(FINAL))

step: $(STEP)/final/final.def $(foreach corner,$(VIEW_CORNERS),$(STEP)/final/$(DESIGN)_$(corner).lib) \
  $(call mode_files,$(STEP)/final)

# Commit of the checkout, marked when the tree differs from it
$(HANDOFF)/commit.txt: FORCE
	@mkdir -p $(@D)
	@commit=$$(git rev-parse HEAD) || { echo "handoff: no git commit to record"; exit 1; }; \
	if [ -n "$$(git status --porcelain)" ]; then commit=$$commit-dirty; fi; \
	echo $$commit > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Files of a revision's folder as source:name:view:corner:mode, from the folder of its views and its chain file; the
# base and the stepping keep the chains that the clock tree stage stitched, m1 those of its change
handoff_files = $(1)/final.gds:$(DESIGN).gds:layout:: $(1)/final.def:$(DESIGN).def:layout:: \
  $(1)/final.v:$(DESIGN).v:netlist:: $(1)/$(DESIGN).lef:$(DESIGN).lef:abstract:: \
  $(foreach corner,$(VIEW_CORNERS),$(1)/$(DESIGN).$(corner).spef:$(DESIGN).$(corner).spef:parasitics:$(corner):) \
  $(foreach corner,$(VIEW_CORNERS),$(1)/$(DESIGN)_$(corner).lib:$(DESIGN)_$(corner).lib:timing:$(corner):func) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
    $(1)/$(DESIGN).$(mode).$(corner).sdc:$(DESIGN).$(mode).$(corner).sdc:constraints:$(corner):$(mode))) \
  $(2):scan_chains.txt:scan::shift $(1)/spare_map.csv:spare_map.csv:spares::

# Copy a revision's views into its folder and list them with their checksums; a fourth argument adds entries of
# the same form
define handoff_folder
	@echo "hand-off folder $(HANDOFF)/$(1)"
	@rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	@commit=$$(cat $(HANDOFF)/commit.txt); \
	echo "file,revision,commit,view,corner,mode,sha256" > $(HANDOFF)/$(1)/manifest.new; \
	for entry in $(call handoff_files,$(2),$(3)) $(4); do \
	  IFS=:; set -- $$entry; unset IFS; \
	  cp $$1 $(HANDOFF)/$(1)/$$2 || exit 1; \
	  sum=$$(sha256sum $(HANDOFF)/$(1)/$$2 | cut -d ' ' -f 1); \
	  echo "$$2,$(1),$$commit,$$3,$$4,$$5,$$sum" >> $(HANDOFF)/$(1)/manifest.new; \
	done; \
	mv $(HANDOFF)/$(1)/manifest.new $@; \
	echo "handoff: $(1) revision, $$(( $$(wc -l < $@) - 1 )) files, commit $$commit"
endef

BASE_VIEWS := $(FINAL)/final.def $(foreach corner,$(VIEW_CORNERS),$(FINAL)/$(DESIGN)_$(corner).lib) \
  $(call mode_files,$(FINAL))
STEP_VIEWS := $(STEP)/final/final.def $(foreach corner,$(VIEW_CORNERS),$(STEP)/final/$(DESIGN)_$(corner).lib) \
  $(call mode_files,$(STEP)/final)

$(HANDOFF)/base/MANIFEST.csv: $(HANDOFF)/commit.txt $(BASE_VIEWS)
	$(call handoff_folder,base,$(FINAL),$(BUILD)/cts/scan_chains.txt)

$(HANDOFF)/step/MANIFEST.csv: $(HANDOFF)/commit.txt $(STEP_VIEWS)
	$(call handoff_folder,step,$(STEP)/final,$(BUILD)/cts/scan_chains.txt)

# Revision m1 also keeps its change report beside the views
M1_VIEWS := $(M1)/final/final.def $(foreach corner,$(VIEW_CORNERS),$(M1)/final/$(DESIGN)_$(corner).lib) \
  $(call mode_files,$(M1)/final)

$(HANDOFF)/m1/MANIFEST.csv: $(HANDOFF)/commit.txt $(M1_VIEWS) $(M1)/report.txt $(M1)/scan_chains.txt
	$(call handoff_folder,m1,$(M1)/final,$(M1)/scan_chains.txt)
	@cp $(M1)/report.txt $(HANDOFF)/m1/metal_change_report.txt

# The fast grade is a variant of the flow with a folder of its own, built by a make of its own
FAST := build/$(DESIGN)/fast
FAST_MAKE = $(MAKE) --no-print-directory VARIANT=fast

fast-views:
	@$(FAST_MAKE) views

$(HANDOFF)/fast/MANIFEST.csv: $(HANDOFF)/commit.txt fast-views
	$(call handoff_folder,fast,$(FAST)/final,$(FAST)/cts/scan_chains.txt)

# So is the compact derivative
COMPACT := build/$(DESIGN)/compact
COMPACT_MAKE = $(MAKE) --no-print-directory VARIANT=compact

compact-views:
	@$(COMPACT_MAKE) views

$(HANDOFF)/compact/MANIFEST.csv: $(HANDOFF)/commit.txt compact-views
	$(call handoff_folder,compact,$(COMPACT)/final,$(COMPACT)/cts/scan_chains.txt)

# So is the low-power derivative
LP := build/$(DESIGN)/lp
LP_MAKE = $(MAKE) --no-print-directory VARIANT=lp

lp-views:
	@$(LP_MAKE) views

$(HANDOFF)/lp/MANIFEST.csv: $(HANDOFF)/commit.txt lp-views
	$(call handoff_folder,lp,$(LP)/final,$(LP)/cts/scan_chains.txt)

# Revision wd is the low-power derivative's routed database after the watchdog's functional ECO; its make builds lp's
# layout first. The ECO stage writes the chains that it kept, and the folder also holds the ECO's report and the
# patch that it applied.
WD := build/$(DESIGN)/wd
WD_MAKE = $(MAKE) --no-print-directory VARIANT=wd
WD_RECORD := $(WD)/eco/report.txt:eco_report.txt:eco:: $(WD)/patch/patch.tsv:patch.tsv:eco::

wd-views:
	@$(WD_MAKE) wd

$(HANDOFF)/wd/MANIFEST.csv: $(HANDOFF)/commit.txt wd-views
	$(call handoff_folder,wd,$(WD)/final,$(WD)/eco/scan_chains.txt,$(WD_RECORD))

# The base and the two revisions made from its database, then the six revisions of release 1.4
BASE_FOLDERS := $(HANDOFF)/base/MANIFEST.csv $(HANDOFF)/step/MANIFEST.csv $(HANDOFF)/m1/MANIFEST.csv
RELEASED_FOLDERS := $(BASE_FOLDERS) $(HANDOFF)/fast/MANIFEST.csv $(HANDOFF)/compact/MANIFEST.csv \
  $(HANDOFF)/lp/MANIFEST.csv
handoff-base: $(BASE_FOLDERS)
handoff-released: $(RELEASED_FOLDERS)
handoff: $(RELEASED_FOLDERS) $(HANDOFF)/wd/MANIFEST.csv

# The hand-off DEFs of the seven revisions of release 1.6 stay as its release run R30 wrote them: the SHA-256 sums in
# runs/release_1.6_layouts.sha256 are those of the DEFs in R30's hand-off folders, under this checkout's paths. The
# six of release 1.4 equal run R24's (runs/release_1.4_layouts.sha256), the five of release 1.3 run R18's
# (runs/release_1.3_layouts.sha256), and the four of release 1.2 run R14's (runs/release_1.2_layouts.sha256).
RELEASED_LAYOUTS := runs/release_1.6_layouts.sha256
check-released-layouts: $(RELEASED_FOLDERS) $(HANDOFF)/wd/MANIFEST.csv
	sha256sum --strict --check $(RELEASED_LAYOUTS)

# The check must fail where the base's DEF is another file, and name that file's sum as wrong; the other six DEFs
# need not exist, as in CI
check-released-layouts-bad:
	@mkdir -p $(BUILD)
	@sed 's|$(HANDOFF)/base/$(DESIGN).def|tests/cases/bad_plan.def|' $(RELEASED_LAYOUTS) > $(BUILD)/released_layouts_bad.sha256
	@if cmp -s $(RELEASED_LAYOUTS) $(BUILD)/released_layouts_bad.sha256; then echo "no DEF was replaced"; exit 1; fi
	@status=0; sha256sum --strict --check $(BUILD)/released_layouts_bad.sha256 > $(BUILD)/released_layouts_bad.txt 2>&1 \
	  || status=$$?; \
	cat $(BUILD)/released_layouts_bad.txt; \
	if [ $$status -eq 0 ] || ! grep -qx "tests/cases/bad_plan.def: FAILED" $(BUILD)/released_layouts_bad.txt; then \
	  echo "the layout check did not fail the other DEF"; exit 1; \
	else echo "the layout check failed another DEF, as expected"; fi

# The abstract of each revision against its own floorplan settings and its netlist's ports
CHECK_ABSTRACT = python3 scripts/check_abstract.py --settings flow/settings.tcl

check-abstract: handoff
	@status=0; \
	for revision in base step m1 fast compact lp wd; do \
	  variant=$$(case $$revision in compact|lp|wd) echo $$revision;; esac); \
	  FLOW_VARIANT=$$variant $(CHECK_ABSTRACT) $(HANDOFF)/$$revision/$(DESIGN).lef \
	    --netlist $(HANDOFF)/$$revision/$(DESIGN).v || status=1; \
	done; \
	exit $$status

# The check must fail, not stop, on the bad abstract, and name each of its three faults
check-abstract-bad:
	@mkdir -p $(BUILD)
	@status=0; \
	$(CHECK_ABSTRACT) tests/cases/abstract_bad.lef --netlist tests/cases/abstract_bad.v > $(BUILD)/check_abstract_bad.txt \
	  || status=$$?; \
	cat $(BUILD)/check_abstract_bad.txt; \
	if [ $$status -ne 1 ]; then echo "check_abstract: exit $$status on the bad abstract, expected a failure (1)"; exit 1; fi; \
	for item in layers pins ports; do \
	  grep -q "^check_abstract: $$item *FAIL" $(BUILD)/check_abstract_bad.txt \
	    || { echo "check_abstract passed the $$item of the bad abstract"; exit 1; }; \
	done; \
	echo "check_abstract failed the bad abstract, as expected"
