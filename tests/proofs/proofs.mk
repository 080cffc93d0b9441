# Proofs for mutants that no bench run can catch, and for ERR_COUNT

PROOF_DIR ?= $(if $(BUILD),$(BUILD),build/crocodile_dmx)/proofs
PROOF_SRC := tests/proofs

# Run one proof task: work folder, .sby file, task
define proof_run
	(cd $(PROOF_SRC) && PROOF_WORK=$(abspath $(1)) sby -f -d $(abspath $(1))/run $(2) $(3) > $(abspath $(1))/sby.log 2>&1)
endef

# A bad input must end in a failed proof (exit 2), not in an error or an undecided proof
define proof_must_fail
	@status=0; $(call proof_run,$(1),$(2),$(3)) || status=$$?; \
	if [ $$status -eq 2 ]; then echo "$(4): failed as expected"; grep -h "failed assertion\|Assert failed" $(abspath $(1))/sby.log | head -3; \
	else echo "$(4): exit $$status, expected a failed proof (2)"; tail -5 $(abspath $(1))/sby.log; exit 1; fi
endef

# Write the two copies of a unit for lp_gates, with its low-power switches and without: work folder, unit
define lp_gates_copies
	@mkdir -p $(1)
	@python3 $(PROOF_SRC)/mutate.py lp-gated rtl/$(2).sv $(1)/$(2)_gated.sv
	@python3 $(PROOF_SRC)/mutate.py lp-plain rtl/$(2).sv $(1)/$(2)_plain.sv
endef

# Run one lp_gates task: task, unit
define lp_gates_run
	$(call lp_gates_copies,$(PROOF_DIR)/lp_gates_$(1),$(2))
	@echo "proof lp_gates $(1): running"
	@$(call proof_run,$(PROOF_DIR)/lp_gates_$(1),lp_gates.sby,$(1)) || { tail -5 $(PROOF_DIR)/lp_gates_$(1)/sby.log; exit 1; }
	@grep -h "summary: successful\|Elapsed clock\|DONE" $(PROOF_DIR)/lp_gates_$(1)/sby.log
endef

.PHONY: proofs proofs-bad

# RX_FRAMES with bit 31 stuck at 0 agrees with the register as written until 2^31 commits; bank 0 with the
# clear term of its copy-select clock gate stuck at 0 agrees with the bank as written on every output; ERR_COUNT
# reads as its reference in the base, in m1 and in wd; each unit with a low-power switch agrees with the unit without it
proofs:
	@mkdir -p $(PROOF_DIR)/rx_frames $(PROOF_DIR)/copy_select $(PROOF_DIR)/copy_select_reach
	@python3 $(PROOF_SRC)/mutate.py rx-frames-bit rtl/config_regs.sv $(PROOF_DIR)/rx_frames/config_regs_mutant.sv
	@echo "proof rx_frames_mutant: running"
	@$(call proof_run,$(PROOF_DIR)/rx_frames,rx_frames_mutant.sby,) || { tail -5 $(PROOF_DIR)/rx_frames/sby.log; exit 1; }
	@grep -h "summary: successful\|DONE" $(PROOF_DIR)/rx_frames/sby.log
	@cp rtl/rx_bank.sv $(PROOF_DIR)/copy_select/rx_bank.sv
	@python3 $(PROOF_SRC)/mutate.py copy-select-clear rtl/rx_bank.sv $(PROOF_DIR)/copy_select/rx_bank_mutant.sv
	@echo "proof copy_select_clear: running"
	@$(call proof_run,$(PROOF_DIR)/copy_select,copy_select_clear.sby,prove) || { tail -5 $(PROOF_DIR)/copy_select/sby.log; exit 1; }
	@grep -h "summary: successful\|DONE" $(PROOF_DIR)/copy_select/sby.log
	@cp $(PROOF_DIR)/copy_select/rx_bank.sv $(PROOF_DIR)/copy_select/rx_bank_mutant.sv $(PROOF_DIR)/copy_select_reach/
	@echo "proof copy_select_clear: covering the checked cases"
	@$(call proof_run,$(PROOF_DIR)/copy_select_reach,copy_select_clear.sby,reach) || { tail -5 $(PROOF_DIR)/copy_select_reach/sby.log; exit 1; }
	@grep -h "reached cover\|DONE" $(PROOF_DIR)/copy_select_reach/sby.log
	@for task in base m1 wd base_reach m1_reach wd_reach; do mkdir -p $(PROOF_DIR)/err_count_$$task; \
	  cp rtl/config_regs.sv $(PROOF_DIR)/err_count_$$task/config_regs.sv; done
	@echo "proof err_count base: running"
	@$(call proof_run,$(PROOF_DIR)/err_count_base,err_count.sby,base) || { tail -5 $(PROOF_DIR)/err_count_base/sby.log; exit 1; }
	@grep -h "summary: successful\|Elapsed clock\|DONE" $(PROOF_DIR)/err_count_base/sby.log
	@echo "proof err_count m1: running"
	@$(call proof_run,$(PROOF_DIR)/err_count_m1,err_count.sby,m1) || { tail -5 $(PROOF_DIR)/err_count_m1/sby.log; exit 1; }
	@grep -h "summary: successful\|Elapsed clock\|DONE" $(PROOF_DIR)/err_count_m1/sby.log
	@echo "proof err_count wd: running"
	@$(call proof_run,$(PROOF_DIR)/err_count_wd,err_count.sby,wd) || { tail -5 $(PROOF_DIR)/err_count_wd/sby.log; exit 1; }
	@grep -h "summary: successful\|Elapsed clock\|DONE" $(PROOF_DIR)/err_count_wd/sby.log
	@echo "proof err_count base: covering the saturation"
	@$(call proof_run,$(PROOF_DIR)/err_count_base_reach,err_count.sby,base_reach) || { tail -5 $(PROOF_DIR)/err_count_base_reach/sby.log; exit 1; }
	@grep -h "reached cover\|Elapsed clock\|DONE" $(PROOF_DIR)/err_count_base_reach/sby.log
	@echo "proof err_count m1: covering the saturation and a count kept through initialization"
	@$(call proof_run,$(PROOF_DIR)/err_count_m1_reach,err_count.sby,m1_reach) || { tail -5 $(PROOF_DIR)/err_count_m1_reach/sby.log; exit 1; }
	@grep -h "reached cover\|Elapsed clock\|DONE" $(PROOF_DIR)/err_count_m1_reach/sby.log
	@echo "proof err_count wd: covering the saturation by a watchdog error, both errors in one cycle and a framing error after a firing"
	@$(call proof_run,$(PROOF_DIR)/err_count_wd_reach,err_count.sby,wd_reach) || { tail -5 $(PROOF_DIR)/err_count_wd_reach/sby.log; exit 1; }
	@grep -h "reached cover\|Elapsed clock\|DONE" $(PROOF_DIR)/err_count_wd_reach/sby.log
	$(call lp_gates_run,link_out,tx_frame_builder)
	$(call lp_gates_run,sampler,tx_sampler)
	$(call lp_gates_run,link_in,rx_parser)
	$(call lp_gates_run,fifo_pop,change_fifo)
	$(call lp_gates_run,fabric_out,rx_streamer)

# The same proofs on mutants that do change an output: RX_FRAMES bit 0 stuck at 0, the commit term of the copy-select
# clock gate stuck at 0, seven changes of ERR_COUNT, and one bit inverted in the load comparator of the change FIFO
# output and of the link word. The link word mutant runs twice: the bounded check without the invariants fails on an
# output, and the proof fails in its base case.
proofs-bad:
	@mkdir -p $(PROOF_DIR)/bad/rx_frames $(PROOF_DIR)/bad/copy_select
	@mkdir -p $(PROOF_DIR)/bad/err_count_wrap $(PROOF_DIR)/bad/err_count_bit $(PROOF_DIR)/bad/err_count_init_clears \
	  $(PROOF_DIR)/bad/err_count_init_kept $(PROOF_DIR)/bad/err_count_wd_misses $(PROOF_DIR)/bad/err_count_wd_wrap \
	  $(PROOF_DIR)/bad/err_count_wd_unmasked
	@python3 $(PROOF_SRC)/mutate.py rx-frames-bit rtl/config_regs.sv $(PROOF_DIR)/bad/rx_frames/config_regs_mutant.sv --bit 0
	$(call proof_must_fail,$(PROOF_DIR)/bad/rx_frames,rx_frames_mutant.sby,,proof rx_frames_mutant with bit 0 stuck)
	@cp rtl/rx_bank.sv $(PROOF_DIR)/bad/copy_select/rx_bank.sv
	@python3 $(PROOF_SRC)/mutate.py copy-select-commit rtl/rx_bank.sv $(PROOF_DIR)/bad/copy_select/rx_bank_mutant.sv
	$(call proof_must_fail,$(PROOF_DIR)/bad/copy_select,copy_select_clear.sby,bad,proof copy_select_clear with the commit term stuck)
	@python3 $(PROOF_SRC)/mutate.py err-count-wrap rtl/config_regs.sv $(PROOF_DIR)/bad/err_count_wrap/config_regs.sv
	$(call proof_must_fail,$(PROOF_DIR)/bad/err_count_wrap,err_count.sby,base_bad,proof err_count base with the count wrapping)
	@python3 $(PROOF_SRC)/mutate.py err-count-init-kept rtl/config_regs.sv $(PROOF_DIR)/bad/err_count_init_kept/config_regs.sv
	$(call proof_must_fail,$(PROOF_DIR)/bad/err_count_init_kept,err_count.sby,base_bad,proof err_count base with the count kept through INIT)
	@python3 $(PROOF_SRC)/mutate.py err-count-bit rtl/config_regs.sv $(PROOF_DIR)/bad/err_count_bit/config_regs.sv
	$(call proof_must_fail,$(PROOF_DIR)/bad/err_count_bit,err_count.sby,m1_bad,proof err_count m1 with bit 7 stuck)
	@python3 $(PROOF_SRC)/mutate.py err-count-init-clears rtl/config_regs.sv $(PROOF_DIR)/bad/err_count_init_clears/config_regs.sv
	$(call proof_must_fail,$(PROOF_DIR)/bad/err_count_init_clears,err_count.sby,m1_bad,proof err_count m1 with the count cleared by INIT)
	@python3 $(PROOF_SRC)/mutate.py err-count-wd-misses rtl/config_regs.sv $(PROOF_DIR)/bad/err_count_wd_misses/config_regs.sv
	$(call proof_must_fail,$(PROOF_DIR)/bad/err_count_wd_misses,err_count.sby,wd_bad,proof err_count wd with a watchdog error not counted)
	@python3 $(PROOF_SRC)/mutate.py err-count-wd-wrap rtl/config_regs.sv $(PROOF_DIR)/bad/err_count_wd_wrap/config_regs.sv
	$(call proof_must_fail,$(PROOF_DIR)/bad/err_count_wd_wrap,err_count.sby,wd_bad,proof err_count wd with the count wrapping)
	@python3 $(PROOF_SRC)/mutate.py err-count-wd-unmasked rtl/config_regs.sv $(PROOF_DIR)/bad/err_count_wd_unmasked/config_regs.sv
	$(call proof_must_fail,$(PROOF_DIR)/bad/err_count_wd_unmasked,err_count.sby,wd_bad,proof err_count wd with a framing error after a firing counted)
	$(call lp_gates_copies,$(PROOF_DIR)/bad/lp_gates_fifo_pop,change_fifo)
	@python3 $(PROOF_SRC)/mutate.py fifo-pop-bit $(PROOF_DIR)/bad/lp_gates_fifo_pop/change_fifo_gated.sv \
	  $(PROOF_DIR)/bad/lp_gates_fifo_pop/change_fifo_gated.sv
	$(call proof_must_fail,$(PROOF_DIR)/bad/lp_gates_fifo_pop,lp_gates.sby,fifo_pop,proof lp_gates fifo_pop with pop_data bit 16 inverted)
	$(call lp_gates_copies,$(PROOF_DIR)/bad/lp_gates_link_out,tx_frame_builder)
	@python3 $(PROOF_SRC)/mutate.py link-out-bit $(PROOF_DIR)/bad/lp_gates_link_out/tx_frame_builder_gated.sv \
	  $(PROOF_DIR)/bad/lp_gates_link_out/tx_frame_builder_gated.sv
	$(call proof_must_fail,$(PROOF_DIR)/bad/lp_gates_link_out,lp_gates.sby,link_out_bad,proof lp_gates link_out_bad with link_data bit 0 inverted)
	$(call lp_gates_copies,$(PROOF_DIR)/bad/lp_gates_link_out_prove,tx_frame_builder)
	@python3 $(PROOF_SRC)/mutate.py link-out-bit $(PROOF_DIR)/bad/lp_gates_link_out_prove/tx_frame_builder_gated.sv \
	  $(PROOF_DIR)/bad/lp_gates_link_out_prove/tx_frame_builder_gated.sv
	$(call proof_must_fail,$(PROOF_DIR)/bad/lp_gates_link_out_prove,lp_gates.sby,link_out,proof lp_gates link_out with link_data bit 0 inverted)
