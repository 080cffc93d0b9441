# Scan shift and four-state reset checks

CHECKS_DIR := build/scan
SCAN_NETLIST ?= $(BUILD)/final/final.v
SCAN_CHAINS ?= $(BUILD)/cts/scan_chains.txt
SCAN_LINKED ?=
SCAN_WORK = $(CHECKS_DIR)/shift_$(basename $(notdir $(SCAN_NETLIST)))
SCAN_SHIFT = python3 scripts/scan_shift.py --simulator '$(SIM_NETLIST_RUN)'
RESET_XCHECK = python3 scripts/reset_xcheck.py --simulator '$(SIM_RUN)'

# A bad input must fail the check itself (exit 1), not stop it (exit 2)
define expect_failure
	@status=0; $(1) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "$(2): failed as expected"; \
	else echo "$(2): exit $$status, expected a failure (1)"; exit 1; fi
endef

.PHONY: scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad

# Flush every chain of the netlist
scan-shift:
	@start=$$(date +%s); \
	$(SCAN_SHIFT) $(SCAN_NETLIST) --chains $(SCAN_CHAINS) $(if $(SCAN_LINKED),--linked-spares $(SCAN_LINKED)) \
	  --work $(SCAN_WORK) && \
	echo "scan-shift: $$(( $$(date +%s) - start )) s"

# Two scan inputs exchanged in a netlist copy, a chain file with one chain a flop short, and a spare flop given as
# linked that no chain holds
scan-shift-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	python3 scripts/scan_bad_case.py swap $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS_DIR)/bad/swapped.v
	$(call expect_failure,$(SCAN_SHIFT) $(CHECKS_DIR)/bad/swapped.v --chains $(SCAN_CHAINS) \
	  --work $(CHECKS_DIR)/bad/shift_swapped,scan shift on the swapped netlist)
	python3 scripts/scan_bad_case.py shorten $(SCAN_CHAINS) $(CHECKS_DIR)/bad/scan_chains_short.txt
	$(call expect_failure,$(SCAN_SHIFT) $(SCAN_NETLIST) --chains $(CHECKS_DIR)/bad/scan_chains_short.txt \
	  --work $(CHECKS_DIR)/bad/shift_short,scan shift with the short chain file)
	grep -o -m 1 'spare_[0-9]*_flop_[0-9]*' $(SCAN_NETLIST) > $(CHECKS_DIR)/bad/linked_unchained.txt
	$(call expect_failure,$(SCAN_SHIFT) $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --linked-spares $(CHECKS_DIR)/bad/linked_unchained.txt \
	  --work $(CHECKS_DIR)/bad/shift_unchained,scan shift with a linked spare flop in no chain)

# Control outputs of the RTL from an all-unknown start
reset-xcheck:
	$(RESET_XCHECK) --work $(CHECKS_DIR)/reset_xcheck$(if $(VARIANT),_$(VARIANT),$(if $(REVISION_DEFINES),_m1)) \
	  $(foreach define,$(REVISION_DEFINES),--define $(define))

# The APB bridge with the reset of its request line removed
reset-xcheck-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	sed "0,/^      bridge_request <= 1'b0;$$/{//d}" rtl/apb_bridge.sv > $(CHECKS_DIR)/bad/apb_bridge.sv
	@if cmp -s rtl/apb_bridge.sv $(CHECKS_DIR)/bad/apb_bridge.sv; then echo "no reset term was removed"; exit 1; fi
	$(call expect_failure,$(RESET_XCHECK) --work $(CHECKS_DIR)/bad/reset_xcheck \
	  --replace rtl/apb_bridge.sv=$(CHECKS_DIR)/bad/apb_bridge.sv,reset xcheck on the bridge without its reset)

# Power breakdown of a sign-off run, by class, unit and clock gate
POWER_REPORT = python3 scripts/power_report.py
SIGNOFF_OUT ?= build/signoff/$(DESIGN)$(if $(VARIANT),_$(VARIANT))
NETLIST ?= $(BUILD)/final/final.v
POWER_BAD := tests/cases/power_bad

# The run must exit 1 and print every message given
define power_expect_failure
	@status=0; output=$$($(1) 2>&1) || status=$$?; echo "$$output"; \
	if [ $$status -ne 1 ]; then echo "power-report-bad: exit $$status, expected a failure (1)"; exit 1; fi; \
	for message in $(2); do \
	  if ! echo "$$output" | grep -q -F "$$message"; then echo "power-report-bad: no line says '$$message'"; exit 1; fi; \
	done; \
	echo "power-report-bad: $(3) failed as expected"
endef

.PHONY: power-report power-report-bad

power-report:
	@start=$$(date +%s); \
	$(POWER_REPORT) $(SIGNOFF_OUT) $(NETLIST) --report $(SIGNOFF_OUT)/power_report.txt && \
	echo "power-report: $$(( $$(date +%s) - start )) s"

# A report.json without power figures, an unparsable instances.tsv line, a latch, a flop without CLK activity and one
# clocked through an AND gate, then a missing netlist
power-report-bad:
	$(call power_expect_failure,$(POWER_REPORT) $(POWER_BAD) $(POWER_BAD)/final.v,\
	  "report.json has no power figures" "instances.tsv line 6 cannot be parsed" \
	  "instance u_unit.latch (DHLx1_ASAP7_75t_R) has no class" "flop u_unit.flag\$$_DFF_P_ has no activity on CLK" \
	  "cannot trace the CLK of u_unit.held\$$_DFF_P_",the bad case)
	$(call power_expect_failure,$(POWER_REPORT) $(POWER_BAD) $(POWER_BAD)/missing.v,\
	  "cannot read $(POWER_BAD)/missing.v",the missing netlist)
