# release 1.3 trial on a patched copy of rtl/: lint of the top, the directed bench of the error
# interrupt, and the proof of its spare-cell mapping; the copy is made by the Makefile's spare-trial-rtl

SPARE_TRIAL_DIR := build/spare_trial
SPARE_TRIAL_BENCH := tb/models/ICGx1_ASAP7_75t_R.sv $(SPARE_TRIAL_DIR)/rtl/clock_gate.sv $(SPARE_TRIAL_DIR)/rtl/cfg_regs.sv \
  scripts/spare_trial/error_irq_tb.sv
SPARE_TRIAL_EQUIV = EQ_DIR=$(SPARE_TRIAL_DIR)/equiv/$(1) EQ_SPARES=$(2) tools/spare_trial_equiv.sh

.PHONY: spare-trial-lint spare-trial-check spare-trial-equiv spare-trial-selftest

spare-trial-lint: spare-trial-rtl
	@gatesyn lint --top spmv_cluster tb/models/*.sv $(SPARE_TRIAL_DIR)/rtl/*.sv > $(SPARE_TRIAL_DIR)/lint.log 2>&1 \
	  || { tail -n 20 $(SPARE_TRIAL_DIR)/lint.log; echo "spare-trial-lint: FAIL"; exit 1; }
	@echo "spare-trial-lint: the patched top elaborates"

spare-trial-check: spare-trial-rtl
	@printf '%s\n' $(SPARE_TRIAL_BENCH) > $(SPARE_TRIAL_DIR)/error_irq.f
	@tools/run_bench.sh $(SPARE_TRIAL_DIR)/error_irq.log $(SPARE_TRIAL_DIR)/error_irq.f error_irq_tb

spare-trial-equiv:
	@$(call SPARE_TRIAL_EQUIV,mapping,scripts/spare_trial/error_irq_spares.v)

# the bench on a copy whose ERROR follows the error level, and the proof on a mapping whose
# clear of ERROR ignores the written data, must both fail
spare-trial-selftest: spare-trial-rtl
	@mkdir -p $(SPARE_TRIAL_DIR)/selftest
	@printf '%s\n' $(SPARE_TRIAL_BENCH) > $(SPARE_TRIAL_DIR)/error_irq.f
	@python3 scripts/edit_copy.py $(SPARE_TRIAL_DIR)/rtl/cfg_regs.sv $(SPARE_TRIAL_DIR)/selftest/cfg_regs.sv \
	  --find "irq_status[1] <= error_event ||" --replace "irq_status[1] <= status_column_error || status_response_error ||" \
	  --file-list $(SPARE_TRIAL_DIR)/error_irq.f --file-list-out $(SPARE_TRIAL_DIR)/selftest/level.f > /dev/null
	@python3 scripts/edit_copy.py scripts/spare_trial/error_irq_spares.v $(SPARE_TRIAL_DIR)/selftest/error_irq_spares.v \
	  --find ".B1(rst), .B2(write_bits_1)" --replace ".B1(rst), .B2(write_strobe_0)" > /dev/null
	@failed=0; \
	 if tools/run_bench.sh $(SPARE_TRIAL_DIR)/selftest/level.log $(SPARE_TRIAL_DIR)/selftest/level.f error_irq_tb; then \
	   echo "spare-trial-selftest: the bench passed an ERROR bit that follows the level"; failed=1; fi; \
	 if $(call SPARE_TRIAL_EQUIV,selftest,$(SPARE_TRIAL_DIR)/selftest/error_irq_spares.v); then \
	   echo "spare-trial-selftest: the proof passed a wrong clear"; failed=1; fi; \
	 test $$failed -eq 0 && echo "spare-trial-selftest: both checks failed as they must"
