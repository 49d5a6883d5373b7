VERIFY_DIR := build/verify

# netlists and layouts under check; the routed ones can be given on the command line
TILE_CHECK_NETLIST ?= $(TILE_DIR)/placed.v
TILE_CHECK_DEF ?= $(TILE_DIR)/placed.def
TOP_CHECK_NETLIST ?= $(TOP_DIR)/placed.v
TOP_CHECK_DEF ?= $(TOP_DIR)/placed.def
TOP_CHECK_TILE_VIEWS ?= $(if $(TILE_VIEW_DIR),$(TILE_VIEW_DIR),$(TILE_DIR))

.PHONY: tools-present verify verify-selftest unit tile-equiv top-equiv reset-xcheck gather-latency vt-share gated-flops \
        utilization scan-chains tile-scan-sim power-ratio

# the tools that the flow and the checks call, each on the path
tools-present:
	@missing=0; \
	 for tool in gatesyn laypnr poppy eqcheck; do \
	   command -v $$tool > /dev/null || { echo "missing tool: $$tool"; missing=1; }; \
	 done; \
	 test $$missing -eq 0

verify: unit mutant-proofs mutant-kills tile-equiv top-equiv reset-xcheck gather-latency vt-share gated-flops utilization scan-chains \
        top-scan-sim tile-scan-sim spare-reach port-defects-gates
	@echo "verify: all checks passed"

# unit benches

# the interface's bounds of the delay to cfg_irq: core_clk cycles by error kind, then cfg_clk cycles
IRQ_DELAY_BOUNDS := +read_core=2 +write_core=3 +column_core=2 +column_last_core=3 +cfg_cycles=2

# one run a line: the bench (tests/unit/NAME.f, top NAME_tb), then its plusargs
define UNIT_RUNS
fp_unit
tile_unit +case=tests/cases/tile_unit/mixed
tile_unit +case=tests/cases/tile_unit/mixed +replay=60 +ready=30
tile_unit +case=tests/cases/tile_unit/rate_short +rate
tile_unit +case=tests/cases/tile_unit/rate_long +rate
tile_unit +case=tests/cases/tile_unit/mixed +lag_lane=1 +lag=12
tile_unit +case=tests/cases/tile_unit/mixed +lag_lane=6 +lag=20
tile_unit +case=tests/cases/tile_unit/mixed +credit_lag=12
tile_unit +case=tests/cases/tile_unit/long_close +ready=100 +replay=0 +lag_lane=1 +lag=30
gather
gather_latency
control
control +test=done_read
control +test=done_start
control +test=start_reset
control +test=error_clear
cfg_regs +test=strobes
cfg_regs +test=orders
cfg_regs +test=overlaps
cfg_regs +test=reads
cfg_regs +test=random
collector +test=sizes
collector +test=big
collector +test=random
collector +test=stall
collector +test=throughput
collector +test=reset
collector +test=late
collector +test=lead
collector +test=w_first
collector +test=w_first_random
collector_span +test=span
collector_span +test=windows
collector_span +test=wrap
collector_span +test=short
collector_span +test=oldest
collector_span +test=pairs
collector_span +test=lag
collector_span +test=backpressure
collector_span +test=kept
collector_span +test=edge
collector_span +test=tags
collector_span +test=full
collector_span +test=late
collector_span +test=exempt
irq_delay $(IRQ_DELAY_BOUNDS)
irq_delay $(IRQ_DELAY_BOUNDS) +gaps
endef

UNIT_DIR := $(VERIFY_DIR)/unit

$(VERIFY_DIR)/%/:
	@mkdir -p $@

$(UNIT_DIR)/runs.txt: FORCE | $(UNIT_DIR)/
	$(file > $@,$(UNIT_RUNS))
	@sed 's/^/feeder /' tests/unit/feeder_runs.txt >> $@

unit: $(UNIT_DIR)/runs.txt
	@rm -f $(UNIT_DIR)/*.log $(UNIT_DIR)/*.stderr
	@for list in tests/unit/*.f; do \
	  bench=$$(basename $$list .f); \
	  grep -q "^$$bench\( \|$$\)" $(UNIT_DIR)/runs.txt || { echo "unit: $$list has no run"; exit 1; }; \
	done
	@grep -v '^[[:space:]]*$$' $(UNIT_DIR)/runs.txt | nl -w3 -s' ' | \
	 xargs -P $(NUM_THREADS) -L 1 sh -c 'bench=$$1; shift; tools/run_bench.sh $(UNIT_DIR)/$${bench}_$$0.log tests/unit/$$bench.f $${bench}_tb "$$@"' \
	 > $(UNIT_DIR)/summary.txt; \
	 status=$$?; sort $(UNIT_DIR)/summary.txt; \
	 echo "unit: $$(grep -c '^PASS' $(UNIT_DIR)/summary.txt) passed, $$(grep -c '^FAIL' $(UNIT_DIR)/summary.txt) failed"; \
	 python3 scripts/listed_misses.py $(UNIT_DIR)/summary.txt tests/unit/misses.txt

# the cluster's defect cases at its ports, one run each; runs that fail on the present RTL are
# listed in tests/ports/misses.txt
PORT_RUNS := lead w_first done core_reset error_clear error_cfg_reset
PORT_DIR := $(VERIFY_DIR)/ports
PORT_BENCH_FILES := tb/bench_report.sv tb/noc_memory.sv tb/noc_read_slave.sv tb/axi_lite_master.sv tests/ports/port_defects_tb.sv
PORT_SRAM_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv

.PHONY: port-defects port-defects-gates

# $(call port_runs,DIR,FILE_LIST,OPTIONS): every run side by side, then the summary against the misses
define port_runs
	@rm -f $(1)/*.log $(1)/*.stderr
	@printf '%s\n' $(PORT_RUNS) | xargs -P $(NUM_THREADS) -I NAME \
	  tools/run_bench.sh $(1)/NAME.log $(2) port_defects_tb $(3) +test=NAME > $(1)/summary.txt; \
	 sort $(1)/summary.txt; \
	 echo "ports: $$(grep -c '^PASS' $(1)/summary.txt) passed, $$(grep -c '^FAIL' $(1)/summary.txt) failed"; \
	 sed 's/ $(3) / /' $(1)/summary.txt > $(1)/runs.txt; \
	 python3 scripts/listed_misses.py $(1)/runs.txt tests/ports/misses.txt
endef

$(PORT_DIR)/rtl.f: design.json FORCE | $(PORT_DIR)/
	@{ printf '%s\n' tb/models/ICGx1_ASAP7_75t_R.sv $(PORT_SRAM_MODELS); \
	   python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'; \
	   printf '%s\n' $(PORT_BENCH_FILES); } > $@

PORT_SIM_OPTIONS := --threads 1 --build-threads 1

port-defects: $(PORT_DIR)/rtl.f
	$(call port_runs,$(PORT_DIR),$(PORT_DIR)/rtl.f,$(PORT_SIM_OPTIONS))

# the same runs on the final netlists, every tile from the tile's netlist, with the kit's cell
# models and the SRAM models; the netlists are read as they stand, so that this never starts a
# layout run
PORT_GATES_DIR := $(VERIFY_DIR)/ports_gates
PORT_GATES_TOP_NETLIST ?= $(TOP_DIR)/final/spmv_cluster.v
PORT_GATES_TILE_NETLIST ?= $(TILE_DIR)/final/spmv_tile.v

$(PORT_GATES_DIR)/files.f: FORCE | $(PORT_GATES_DIR)/
	@for netlist in $(PORT_GATES_TILE_NETLIST) $(PORT_GATES_TOP_NETLIST); do \
	   test -f $$netlist || { echo "port-defects-gates: FAIL (missing netlist $$netlist)"; exit 1; }; \
	 done
	@python3 scripts/cell_models.py $(PORT_GATES_DIR)/cells.v > /dev/null
	@printf '%s\n' $(PORT_GATES_DIR)/cells.v $(PORT_SRAM_MODELS) $(PORT_GATES_TILE_NETLIST) $(PORT_GATES_TOP_NETLIST) \
	  $(PORT_BENCH_FILES) > $@

port-defects-gates: $(PORT_GATES_DIR)/files.f
	$(call port_runs,$(PORT_GATES_DIR),$(PORT_GATES_DIR)/files.f,-nospecify $(PORT_SIM_OPTIONS))

# the checks of these runs that pass on the present RTL, each on a copy of cfg_regs that must
# fail them: ABORT never read back fails the core reset around a job's end, and a START taken
# only while DONE is clear fails the START after the DONE edge
PORT_SELFTEST_DIR := $(VERIFY_DIR)/ports_selftest

.PHONY: port-defects-selftest

port-defects-selftest: $(PORT_DIR)/rtl.f
	@rm -rf $(PORT_SELFTEST_DIR)
	@mkdir -p $(PORT_SELFTEST_DIR)
	@python3 scripts/edit_copy.py rtl/cfg_regs.sv $(PORT_SELFTEST_DIR)/no_abort/cfg_regs.sv \
	  --find "{27'd0, status_abort," --replace "{27'd0, 1'b0," \
	  --file-list $(PORT_DIR)/rtl.f --file-list-out $(PORT_SELFTEST_DIR)/no_abort.f > /dev/null
	@python3 scripts/edit_copy.py rtl/cfg_regs.sv $(PORT_SELFTEST_DIR)/no_abort/cfg_regs.sv \
	  --find "{27'd0, status_abort," --replace "{27'd0, 1'b0," \
	  --file-list tests/unit/control.f --file-list-out $(PORT_SELFTEST_DIR)/no_abort_unit.f > /dev/null
	@python3 scripts/edit_copy.py rtl/cfg_regs.sv $(PORT_SELFTEST_DIR)/done_blocks/cfg_regs.sv \
	  --find "write_word == CONTROL && write_strobe[0] && write_data[0]" \
	  --replace "write_word == CONTROL && write_strobe[0] && write_data[0] && !status_done" \
	  --file-list $(PORT_DIR)/rtl.f --file-list-out $(PORT_SELFTEST_DIR)/done_blocks.f > /dev/null
	@python3 scripts/edit_copy.py rtl/cfg_regs.sv $(PORT_SELFTEST_DIR)/done_blocks/cfg_regs.sv \
	  --find "write_word == CONTROL && write_strobe[0] && write_data[0]" \
	  --replace "write_word == CONTROL && write_strobe[0] && write_data[0] && !status_done" \
	  --file-list tests/unit/control.f --file-list-out $(PORT_SELFTEST_DIR)/done_blocks_unit.f > /dev/null
	@failed=0; \
	 check() { \
	   name=$$1; message=$$2; shift 2; \
	   if "$$@" > $(PORT_SELFTEST_DIR)/$$name.txt 2>&1; then echo "selftest $$name: the check passed a bad input"; failed=1; \
	   elif found=$$(grep -h -m 1 -e "$$message" $(PORT_SELFTEST_DIR)/$$name.log); then \
	     echo "selftest $$name: failed as it must: $$found"; \
	   else echo "selftest $$name: failed for another reason, without '$$message'"; cat $(PORT_SELFTEST_DIR)/$$name.txt; failed=1; fi; \
	 }; \
	 check port-end-reset "from cfg_irq's rise: .*expected one of DONE and ABORT" \
	  tools/run_bench.sh $(PORT_SELFTEST_DIR)/port-end-reset.log $(PORT_SELFTEST_DIR)/no_abort.f port_defects_tb \
	  $(PORT_SIM_OPTIONS) +test=core_reset; \
	 check unit-end-reset "from the job's end: .*expected one of DONE and ABORT" \
	  tools/run_bench.sh $(PORT_SELFTEST_DIR)/unit-end-reset.log $(PORT_SELFTEST_DIR)/no_abort_unit.f control_tb +test=start_reset; \
	 check port-start-after-done "cfg cycles after the DONE edge was ignored" \
	  tools/run_bench.sh $(PORT_SELFTEST_DIR)/port-start-after-done.log $(PORT_SELFTEST_DIR)/done_blocks.f port_defects_tb \
	  $(PORT_SIM_OPTIONS) +test=done; \
	 check unit-start-after-done "cfg cycles after the DONE edge was lost" \
	  tools/run_bench.sh $(PORT_SELFTEST_DIR)/unit-start-after-done.log $(PORT_SELFTEST_DIR)/done_blocks_unit.f control_tb +test=done_start; \
	 test $$failed -eq 0 && echo "port-defects-selftest: every bad input failed"

# gather latency from the tile's request register to its FMA operand register, limit 7 cycles
gather-latency:
	@tools/run_bench.sh $(VERIFY_DIR)/gather_latency/run.log tests/unit/gather_latency.f gather_latency_tb; \
	 status=$$?; grep -h "^FIGURE\|latency" $(VERIFY_DIR)/gather_latency/run.log | tail -n 2; exit $$status

# the irq_delay bench with each bound one cycle short, which must fail on that bound's error
# kinds and on nothing else
IRQ_DELAY_SELFTEST_DIR := $(VERIFY_DIR)/irq_delay_selftest

.PHONY: irq-delay-selftest

irq-delay-selftest:
	@rm -rf $(IRQ_DELAY_SELFTEST_DIR)
	@mkdir -p $(IRQ_DELAY_SELFTEST_DIR)
	@failed=0; \
	 for bound in read_core write_core column_core column_last_core cfg_cycles; do \
	   case $$bound in \
	     read_core) expected="read response error";; \
	     write_core) expected="write response error";; \
	     column_core) expected="column error";; \
	     column_last_core) expected="column error in the last beat";; \
	     cfg_cycles) expected="column error|column error in the last beat|read response error|write response error";; \
	   esac; \
	   plusargs=$$(echo $(IRQ_DELAY_BOUNDS) | tr ' ' '\n' | awk -F= -v name=+$$bound '$$1 == name {$$0 = $$1 "=" $$2 - 1} {print}' | tr '\n' ' '); \
	   log=$(IRQ_DELAY_SELFTEST_DIR)/$$bound.log; \
	   if tools/run_bench.sh $$log tests/unit/irq_delay.f irq_delay_tb $$plusargs > /dev/null; then \
	     echo "selftest irq-delay $$bound: passed with the bound one cycle short"; failed=1; continue; \
	   fi; \
	   over=$$(sed -n 's/^BENCH ERROR .*job [0-9]*, \(.*\): cfg_irq [0-9]* core_clk cycles after its start event, over the bound.*/\1/p' $$log | LC_ALL=C sort -u | paste -sd'|'); \
	   others=$$(grep "^BENCH ERROR" $$log | grep -vc "over the bound"); \
	   if [ "$$over" = "$$expected" ] && [ "$$others" -eq 0 ]; then \
	     echo "selftest irq-delay $$bound: failed as it must: $$(grep -c 'over the bound' $$log) jobs over the bound ($$over)"; \
	   else echo "selftest irq-delay $$bound: failed for another reason (over the bound: '$$over', other errors: $$others)"; failed=1; fi; \
	 done; \
	 test $$failed -eq 0 && echo "irq-delay-selftest: every bound one cycle short failed on its own kinds"

# top from an all-unknown start: no control output unknown after both resets of 16 core cycles.
# Assertions are off because their disable conditions are unknown before the reset arrives.
RESET_FILES := $(VERIFY_DIR)/reset_xcheck/files.f

$(RESET_FILES): design.json FORCE | $(VERIFY_DIR)/reset_xcheck/
	@{ printf '%s\n' tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv; \
	   python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'; \
	   echo tests/reset/reset_xcheck_tb.sv; } > $@

reset-xcheck: $(RESET_FILES)
	@tools/run_bench.sh $(VERIFY_DIR)/reset_xcheck/run.log $(RESET_FILES) reset_xcheck_tb --no-assert; \
	 status=$$?; grep -h "unknown" $(VERIFY_DIR)/reset_xcheck/run.log; exit $$status

# equivalence of the placed netlists with the RTL, scan held off

tile-equiv: $(TILE_CHECK_NETLIST) $(TILE_DIR)/synth.v
	@EQ_TOP=spmv_tile EQ_DIR=$(VERIFY_DIR)/tile_eqcheck EQ_NETLIST=$(TILE_CHECK_NETLIST) EQ_FLOW_SYNTH=$(TILE_DIR)/synth.v \
	 EQ_FILES="$(TILE_RTL)" EQ_BLACKBOXES= EQ_MACRO_LIBS= EQ_SDC=constraints/spmv_tile.sdc EQ_CLOCKS=core_clk \
	 EQ_BUDGET=900 SYNTH_EFFORT=$(SYNTH_EFFORT) tools/eqcheck.sh

# the top's own logic, with the tile as a black box compared at its pins
top-equiv: $(TOP_CHECK_NETLIST) $(TOP_DIR)/synth.v
	@EQ_TOP=spmv_cluster EQ_DIR=$(VERIFY_DIR)/top_eqcheck EQ_NETLIST=$(TOP_CHECK_NETLIST) EQ_FLOW_SYNTH=$(TOP_DIR)/synth.v \
	 EQ_FILES="$(TOP_RTL)" EQ_BLACKBOXES=spmv_tile EQ_MACRO_LIBS=$(TOP_CHECK_TILE_VIEWS)/spmv_tile_slow.lib \
	 EQ_SDC=constraints/spmv_cluster.sdc EQ_CLOCKS="core_clk cfg_clk" EQ_BUDGET=1800 SYNTH_EFFORT=$(SYNTH_EFFORT) \
	 tools/eqcheck.sh

# surviving mutants of the sign-off draws, each mutant's RTL unit proved equal to the unit as
# written; tests/mutants/NAME.txt gives the unit and the edit. The survivors in
# MUTANT_OPEN are not proved, and their jobs must still end without a proof.
MUTANT_DIR := $(VERIFY_DIR)/mutants
MUTANT_PROOFS := top_110 tile_14_valid tile_24_valid cfg_regs_13 cfg_regs_14 cfg_regs_108
MUTANT_OPEN := top_10 top_10_pointer top_17 top_103 tile_1 tile_9 tile_14 tile_24 tile_106 tile_106_tile tile_110 tile16_10

# survivors caught by a unit run, each shown failing on a copy of its bench's files with the
# mutant's edit and its own message
MUTANT_KILLS := cfg_regs_3 cfg_regs_7 cfg_regs_19 cfg_regs_22 cfg_regs_26 cfg_regs_94 cfg_regs_96 tile16_102 tile17_9 top16_1 top16_4 top16_12

.PHONY: mutant-proofs mutant-proofs-open mutant-kills

mutant-proofs:
	@failed=0; \
	 for job in $(MUTANT_PROOFS); do \
	   tools/mutant_equiv.sh tests/mutants/$$job.txt $(MUTANT_DIR)/$$job || failed=1; \
	 done; \
	 test $$failed -eq 0 && echo "mutant-proofs: $(words $(MUTANT_PROOFS)) mutants proved equivalent"

mutant-kills:
	@failed=0; \
	 for job in $(MUTANT_KILLS); do \
	   python3 scripts/mutant_kill.py tests/mutants/$$job.txt $(MUTANT_DIR)/kills/$$job || failed=1; \
	 done; \
	 test $$failed -eq 0 && echo "mutant-kills: $(words $(MUTANT_KILLS)) mutants caught by their unit runs"

# the open jobs take up to 15 minutes each
mutant-proofs-open: | $(MUTANT_DIR)/
	@failed=0; \
	 for job in $(MUTANT_OPEN); do \
	   if tools/mutant_equiv.sh tests/mutants/$$job.txt $(MUTANT_DIR)/$$job > $(MUTANT_DIR)/$$job.txt 2>&1; then \
	     echo "mutant $$job: now proved, move it to MUTANT_PROOFS"; failed=1; \
	   else head -n 1 $(MUTANT_DIR)/$$job.txt; fi; \
	 done; \
	 test $$failed -eq 0

# scan shift through both tile chains, in the placed or routed netlist with the kit's cell models

SCAN_DIR := $(VERIFY_DIR)/tile_scan

tile-scan-sim: $(TILE_CHECK_NETLIST)
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/chains.plusargs
	@python3 scripts/cell_models.py $(SCAN_DIR)/cells.v
	@printf '%s\n' $(SCAN_DIR)/cells.v $(TILE_CHECK_NETLIST) tests/scan/tile_scan_tb.sv > $(SCAN_DIR)/files.f
	@python3 scripts/scan_chains.py $(TILE_CHECK_NETLIST) --chains 2 --plusargs $(SCAN_DIR)/chains.plusargs; structure=$$?; \
	 test -f $(SCAN_DIR)/chains.plusargs || exit 1; \
	 tools/run_bench.sh $(SCAN_DIR)/run.log $(SCAN_DIR)/files.f tile_scan_tb -nospecify $$(cat $(SCAN_DIR)/chains.plusargs); \
	 shifted=$$?; grep -h "^chain" $(SCAN_DIR)/run.log; test $$structure -eq 0 -a $$shifted -eq 0

# chains and clock-gate test enables of both levels; the top's chains 16 to 19 are its own
scan-chains: $(TILE_CHECK_NETLIST) $(TOP_CHECK_NETLIST)
	@python3 scripts/scan_chains.py $(TILE_CHECK_NETLIST) --chains 2; tile=$$?; \
	 python3 scripts/scan_chains.py $(TOP_CHECK_NETLIST) --chains 4 --first 16; top=$$?; \
	 test $$tile -eq 0 -a $$top -eq 0

# targets that the sign-off command does not measure

vt-share: $(TILE_CHECK_NETLIST) $(TOP_CHECK_NETLIST)
	@python3 scripts/vt_share.py $(TILE_CHECK_NETLIST); tile=$$?; \
	 python3 scripts/vt_share.py $(TOP_CHECK_NETLIST); top=$$?; \
	 test $$tile -eq 0 -a $$top -eq 0

gated-flops: $(TILE_CHECK_NETLIST) $(TOP_CHECK_NETLIST)
	@python3 scripts/gated_flops.py $(TILE_CHECK_NETLIST) --level spmv_tile; tile=$$?; \
	 python3 scripts/gated_flops.py $(TOP_CHECK_NETLIST) --level spmv_cluster; top=$$?; \
	 test $$tile -eq 0 -a $$top -eq 0

# starting utilization at the freeze, the outline and the highest figure its core may hold: the
# tile's frozen, the top's derived again from its netlist (make top-outline)
outline_value = $(shell awk '$$1 == "set" && $$2 == "$(1)" {print $$3}' flow/top_outline.tcl)
TILE_UTILIZATION := --target 58 --die 103.896 65.340 --core 102.816 64.260 --limit 75
TOP_UTILIZATION := --target 53 --die $(call outline_value,die_width) $(call outline_value,die_height) \
  --core $(call outline_value,core_width) $(call outline_value,core_height) --limit 70

utilization: $(TILE_CHECK_DEF) $(TOP_CHECK_DEF)
	@python3 scripts/utilization.py $(TILE_CHECK_DEF) --synth $(TILE_DIR)/synth.v --level spmv_tile $(TILE_UTILIZATION); tile=$$?; \
	 python3 scripts/utilization.py $(TOP_CHECK_DEF) --synth $(TOP_DIR)/synth.v --level spmv_cluster $(TOP_UTILIZATION) \
	  --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  --lef $(TOP_CHECK_TILE_VIEWS)/spmv_tile.lef; top=$$?; \
	 test $$tile -eq 0 -a $$top -eq 0

# the levels' own sign-off runs at full load, two tiles and idle, whose sum is compared with
# the flat figures
POWER_FULL ?= build/signoff/spmv_cluster
POWER_PARTIAL ?= build/signoff/power-partial
POWER_IDLE ?= build/signoff/power-idle

TILE_POWER_FULL ?= build/signoff/spmv_tile
TILE_POWER_PARTIAL ?= build/signoff/tile-power-partial
TILE_POWER_IDLE ?= build/signoff/tile-power-idle

# the cluster's standard-cell power from the flat reports, a load measured first where its report
# is missing; a report from an earlier layout is taken as it stands
power-ratio:
	@for load in $(FLAT_POWER_LOADS); do \
	   test -f $(FLAT_POWER_DIR)/$$load/power.rpt || \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory flat-power-load-$$load; \
	 done; \
	 $(power_ratio_command)

# reach of the spare groups on the final layouts: every standard cell of a clock domain within
# the limit of a group on its own clock, no spare in a halo, blockage or channel, and the mix
# whole and unsized. The tile's limit is its 4 by 4 grid's 20.9 um and 2 um of legalization.
SPARE_REACH_DIR := $(VERIFY_DIR)/spare_reach
TILE_REACH_UM := 23
TOP_REACH_UM := 50
TILE_REACH_ENV := LEVEL=spmv_tile IN_DB=$(TILE_FINAL)/spmv_tile.odb REACH_UM=$(TILE_REACH_UM) MACRO_LEFS= MACRO_SLOW_LIBS= \
  SDC_TEST_CONTROLS=held
TOP_REACH_ENV := LEVEL=spmv_cluster IN_DB=$(TOP_FINAL)/spmv_cluster.odb REACH_UM=$(TOP_REACH_UM) $(TILE_VIEWS) \
  SDC_TEST_CONTROLS=held

.PHONY: spare-reach spare-reach-selftest

spare-reach: $(TILE_FINAL)/spmv_tile.odb $(TOP_FINAL)/spmv_cluster.odb
	@mkdir -p $(SPARE_REACH_DIR)
	@$(TILE_REACH_ENV) $(LAYOUT) scripts/spare_reach.tcl > $(SPARE_REACH_DIR)/spmv_tile.log 2>&1; tile=$$?; \
	 grep -h "^reach:" $(SPARE_REACH_DIR)/spmv_tile.log; \
	 $(TOP_REACH_ENV) $(LAYOUT) scripts/spare_reach.tcl > $(SPARE_REACH_DIR)/spmv_cluster.log 2>&1; top=$$?; \
	 grep -h "^reach:" $(SPARE_REACH_DIR)/spmv_cluster.log; \
	 grep -q "^reach: PASS" $(SPARE_REACH_DIR)/spmv_tile.log && grep -q "^reach: PASS" $(SPARE_REACH_DIR)/spmv_cluster.log && \
	 test $$tile -eq 0 -a $$top -eq 0

# each level without the group that alone reaches the most cells, as the passing run names it
spare-reach-selftest: spare-reach
	@failed=0; \
	 for level in spmv_tile spmv_cluster; do \
	   group=$$(sed -n 's/^reach: \(spare_[a-z]*_[0-9]*\) alone reaches.*/\1/p' $(SPARE_REACH_DIR)/$$level.log); \
	   test -n "$$group" || { echo "selftest spare-reach $$level: no group reaches cells alone"; failed=1; continue; }; \
	   if [ $$level = spmv_tile ]; then env='$(TILE_REACH_ENV)'; else env='$(TOP_REACH_ENV)'; fi; \
	   if env $$env REMOVE_GROUP=$$group $(LAYOUT) scripts/spare_reach.tcl > $(SPARE_REACH_DIR)/$$level.selftest.log 2>&1; then \
	     echo "selftest spare-reach $$level: passed without $$group"; failed=1; \
	   elif grep -q "^reach: FAIL .* beyond" $(SPARE_REACH_DIR)/$$level.selftest.log; then \
	     echo "selftest spare-reach $$level: failed as it must without $$group: $$(grep -h 'beyond' $(SPARE_REACH_DIR)/$$level.selftest.log)"; \
	   else echo "selftest spare-reach $$level: failed for another reason"; tail -n 5 $(SPARE_REACH_DIR)/$$level.selftest.log; failed=1; fi; \
	 done; \
	 test $$failed -eq 0 && echo "spare-reach-selftest: both levels failed without a group"

# every check above on a bad input, each of which must fail

SELFTEST_DIR := $(VERIFY_DIR)/selftest
# $(call expect_fail,NAME,MESSAGE,COMMAND[,LOG]): the command must fail, and its output or the
# bench log LOG must hold a line that matches MESSAGE, the check's own failure on this input.
# MESSAGE is a grep pattern without quotes or commas.
expect_fail = if ( $(3) ) > $(SELFTEST_DIR)/$(1).log 2>&1; then echo "selftest $(1): the check passed a bad input"; failed=1; \
  elif found=$$(cat $(SELFTEST_DIR)/$(1).log $(4) 2> /dev/null | grep -m 1 -e '$(2)'); then \
    echo "selftest $(1): failed as it must: $$found"; \
  else echo "selftest $(1): failed for another reason, without '$(2)'"; tail -n 3 $(SELFTEST_DIR)/$(1).log; failed=1; fi;

verify-selftest: $(TILE_CHECK_NETLIST) $(TILE_CHECK_DEF) $(TILE_DIR)/synth.v $(RESET_FILES)
	@rm -rf $(SELFTEST_DIR)
	@mkdir -p $(SELFTEST_DIR)/fp_vectors $(SELFTEST_DIR)/power/full $(SELFTEST_DIR)/power/partial $(SELFTEST_DIR)/power/idle
	@cp tests/cases/fp_vectors/*.hex $(SELFTEST_DIR)/fp_vectors/
	@sed -i '1s/........$$/12345678/' $(SELFTEST_DIR)/fp_vectors/fma.hex
	@python3 scripts/edit_copy.py rtl/cfg_regs.sv $(SELFTEST_DIR)/reset/cfg_regs.sv \
	  --find "    if (!rst_n) begin\n      cfg_axi_bvalid <= 1'b0;\n" --replace "    if (!rst_n) begin\n" \
	  --file-list $(RESET_FILES) --file-list-out $(SELFTEST_DIR)/reset.f > /dev/null
	@python3 scripts/edit_copy.py rtl/tile_gather.sv $(SELFTEST_DIR)/credit/tile_gather.sv \
	  --find "  assign record_pop = record_valid && !operand_full && (!needs_x || credits != 4'd0);" \
	  --replace "  assign record_pop = record_valid && !operand_full && (!1'b1 || credits != 4'd0);" \
	  --file-list tests/unit/tile_unit.f --file-list-out $(SELFTEST_DIR)/credit.f > /dev/null
	@python3 scripts/edit_copy.py rtl/gather_arbiter.sv $(SELFTEST_DIR)/pointer/gather_arbiter.sv \
	  --find "  assign read_enable = |request;" --replace "  assign read_enable = (BANK == 3'd5) || (|request);" \
	  --file-list tests/unit/gather.f --file-list-out $(SELFTEST_DIR)/pointer.f > /dev/null
	@python3 scripts/edit_copy.py rtl/spmv_tile.sv $(SELFTEST_DIR)/latency/spmv_tile.sv \
	  --find "    .gat_rsp_valid(gat_rsp_valid),\n    .gat_rsp_data(gat_rsp_data)," \
	  --replace "    .gat_rsp_valid(response_valid_late[1]),\n    .gat_rsp_data(response_data_late[1])," \
	  --file-list tests/unit/gather_latency.f --file-list-out $(SELFTEST_DIR)/latency.f > /dev/null
	@python3 scripts/edit_copy.py $(SELFTEST_DIR)/latency/spmv_tile.sv $(SELFTEST_DIR)/latency/spmv_tile.sv --find "  tile_gather #(" \
	  --replace "  logic [1:0] response_valid_late;\n  logic [31:0] response_data_late [2];\n\n  always_ff @(posedge core_clk) begin\n    response_valid_late <= {response_valid_late[0], gat_rsp_valid};\n    response_data_late[0] <= gat_rsp_data;\n    response_data_late[1] <= response_data_late[0];\n  end\n\n  tile_gather #(" > /dev/null
	@sed '0,/AND2x2_ASAP7_75t_R /s//OR2x2_ASAP7_75t_R /' $(TILE_CHECK_NETLIST) > $(SELFTEST_DIR)/tile_and_to_or.v
	@awk '/^ SDFH/ {count++} count == 1000 && /\.SE\(/ && !done {sub(/\.SE\([^)]*\)/, ".SE(str_valid)"); done = 1} {print}' \
	  $(TILE_CHECK_NETLIST) > $(SELFTEST_DIR)/tile_scan_enable_cut.v
	@awk '/^ SDFH/ {count++} count == 1000 && /\.SI\(/ && !done {sub(/\.SI\([^)]*\)/, ".SI(str_valid)"); done = 1} {print}' \
	  $(TILE_CHECK_NETLIST) > $(SELFTEST_DIR)/tile_chain_cut.v
	@sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(TILE_CHECK_NETLIST) > $(SELFTEST_DIR)/tile_all_slvt.v
	@sed 's/ICGx1_ASAP7_75t_R/BUFx2_ASAP7_75t_R/; s/\.GCLK(/.Y(/' $(TILE_CHECK_NETLIST) > $(SELFTEST_DIR)/tile_gates_as_buffers.v
	@awk '/^ ICG/ && /\.ENA\(/ {sub(/\.ENA\([^)]*\)/, ".ENA(selftest_high)")} \
	      /^endmodule/ && !done {print " TIEHIx1_ASAP7_75t_R selftest_tiehi (.H(selftest_high));"; done = 1} {print}' \
	  $(TILE_CHECK_NETLIST) > $(SELFTEST_DIR)/tile_gates_tied_high.v
	@sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 110000 65340 ) ;/' $(TILE_CHECK_DEF) > $(SELFTEST_DIR)/tile_wide_die.def
	@for load in full partial idle; do \
	   echo '{"figures": {"power_mw": 10.0, "macro_power_mw": 1.0, "pad_power_mw": 0.0}}' > $(SELFTEST_DIR)/power/$$load/report.json; \
	 done
	@printf 'split\nstandard_cells_mw 8\nclock_tree_mw 2\nsram_mw 1\npad_mw 0\ntotal_mw 11\nend split\nlevels\ntop_mw 2\n$(foreach tile,0 1 2 3 4 5 6 7,u_tile_$(tile)_mw 1\n)end levels\n' \
	  > $(SELFTEST_DIR)/power/full/power.rpt
	@printf 'split\nstandard_cells_mw 4\nclock_tree_mw 1\nsram_mw 1\npad_mw 0\ntotal_mw 6\nend split\nlevels\ntop_mw 1\n$(foreach tile,0 1 2 3 4 5 6 7,u_tile_$(tile)_mw 0.5\n)end levels\n' \
	  > $(SELFTEST_DIR)/power/partial/power.rpt
	@printf 'split\nstandard_cells_mw 1\nclock_tree_mw 0.5\nsram_mw 1\npad_mw 0\ntotal_mw 2.5\nend split\nlevels\ntop_mw 0.7\n$(foreach tile,0 1 2 3 4 5 6 7,u_tile_$(tile)_mw 0.1\n)end levels\n' \
	  > $(SELFTEST_DIR)/power/idle/power.rpt
	@failed=0; \
	 $(call expect_fail,wrong-message,cannot be read,python3 scripts/vt_share.py $(SELFTEST_DIR)/tile_all_slvt.v) \
	 if [ $$failed -eq 1 ]; then echo "selftest expect_fail: an entry given another input's message failed as it must"; failed=0; \
	 else echo "selftest expect_fail: an entry given another input's message passed"; failed=1; fi; \
	 $(call expect_fail,unit,FMA MISMATCH 0:.*expected 12345678,tools/run_bench.sh $(SELFTEST_DIR)/unit_run.log tests/unit/fp_unit.f fp_unit_tb +vectors=$(SELFTEST_DIR)/fp_vectors,$(SELFTEST_DIR)/unit_run.log) \
	 $(call expect_fail,reset-xcheck,cfg_axi_bvalid unknown in [1-9],tools/run_bench.sh $(SELFTEST_DIR)/reset_run.log $(SELFTEST_DIR)/reset.f reset_xcheck_tb --no-assert,$(SELFTEST_DIR)/reset_run.log) \
	 $(call expect_fail,unit-credit-order,^RECORD HELD,tools/run_bench.sh $(SELFTEST_DIR)/credit_run.log $(SELFTEST_DIR)/credit.f tile_unit_tb +case=tests/cases/tile_unit/mixed +credit_lag=12,$(SELFTEST_DIR)/credit_run.log) \
	 $(call expect_fail,unit-idle-pointer,bank 5 idle after tile 3 won,tools/run_bench.sh $(SELFTEST_DIR)/pointer_run.log $(SELFTEST_DIR)/pointer.f gather_tb,$(SELFTEST_DIR)/pointer_run.log) \
	 $(call expect_fail,gather-latency,gather latency [89] cycles. limit 7,tools/run_bench.sh $(SELFTEST_DIR)/latency_run.log $(SELFTEST_DIR)/latency.f gather_latency_tb,$(SELFTEST_DIR)/latency_run.log) \
	 $(call expect_fail,vt-share,SLVT share [0-9.]*% is over 25%,python3 scripts/vt_share.py $(SELFTEST_DIR)/tile_all_slvt.v) \
	 $(call expect_fail,vt-share-missing,missing.v: cannot be read,python3 scripts/vt_share.py $(SELFTEST_DIR)/missing.v) \
	 $(call expect_fail,gated-flops,tile_gates_as_buffers.v: 0 of [0-9]* flops behind a clock gate .* FAIL,python3 scripts/gated_flops.py $(SELFTEST_DIR)/tile_gates_as_buffers.v) \
	 $(call expect_fail,gated-flops-tied-high,tile_gates_tied_high.v: 0 of [0-9]* flops behind a clock gate .* FAIL,python3 scripts/gated_flops.py $(SELFTEST_DIR)/tile_gates_tied_high.v) \
	 $(call expect_fail,utilization,FAIL .die 110.000 x 65.340 um is not the outline,python3 scripts/utilization.py $(SELFTEST_DIR)/tile_wide_die.def --synth $(TILE_DIR)/synth.v --level spmv_tile $(TILE_UTILIZATION)) \
	 $(call expect_fail,utilization-missing,FAIL .no DEF file .*missing.def,python3 scripts/utilization.py $(SELFTEST_DIR)/missing.def --synth $(TILE_DIR)/synth.v --level spmv_tile $(TILE_UTILIZATION)) \
	 $(call expect_fail,power-ratio,FAIL .partial/full 50.0% over the limit of 38%,python3 scripts/power_ratio.py $(foreach load,full partial idle,--$(load) $(SELFTEST_DIR)/power/$(load) --levels-$(load) $(SELFTEST_DIR)/power/$(load) --tile-$(load) $(SELFTEST_DIR)/power/$(load))) \
	 $(call expect_fail,power-ratio-missing,FAIL .no power report .*power/missing,python3 scripts/power_ratio.py $(foreach load,full partial idle,--$(load) $(SELFTEST_DIR)/power/$(subst partial,missing,$(load)) --levels-$(load) $(SELFTEST_DIR)/power/$(load) --tile-$(load) $(SELFTEST_DIR)/power/$(load))) \
	 $(call expect_fail,scan-chains,FAIL .chain 0 reaches 0 scan inputs,python3 scripts/scan_chains.py $(SELFTEST_DIR)/tile_chain_cut.v --chains 2) \
	 $(call expect_fail,tile-scan-sim,^chain 0: [0-9]* flops. [0-9]* bits compared. [1-9][0-9]* mismatches,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory tile-scan-sim TILE_CHECK_NETLIST=$(SELFTEST_DIR)/tile_scan_enable_cut.v SCAN_DIR=$(SELFTEST_DIR)/scan) \
	 $(call expect_fail,mutant-proofs,mutant selftest_tile_2: NOT-EQUIVALENT,tools/mutant_equiv.sh tests/mutants/selftest_tile_2.txt $(SELFTEST_DIR)/mutant) \
	 $(call expect_fail,mutant-kills,FAIL .survives cfg_regs +test=orders,python3 scripts/mutant_kill.py tests/mutants/cfg_regs_108.txt $(SELFTEST_DIR)/kill --bench "cfg_regs +test=orders" --fails "cfg_") \
	 $(call expect_fail,tile-equiv,^NOT-EQUIVALENT,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory tile-equiv TILE_CHECK_NETLIST=$(SELFTEST_DIR)/tile_and_to_or.v VERIFY_DIR=$(SELFTEST_DIR)) \
	 $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory irq-delay-selftest || failed=1; \
	 $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory port-defects-selftest || failed=1; \
	 $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory base-check-selftest || failed=1; \
	 $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory layer-check-selftest || failed=1; \
	 test $$failed -eq 0 && echo "verify-selftest: every check failed on its bad input"

# flat timing of the top with every tile copy linked from the tile's netlist and parasitics,
# one session for each mode and corner, compared with each level's own run

FLAT_DIR := build/flat
FLAT_THREADS ?= 4
FLAT_TOP_REFERENCE ?= build/signoff/spmv_cluster/timing
FLAT_TILE_REFERENCE ?= build/signoff/spmv_tile/timing
FLAT_SDC ?= constraints/spmv_cluster.sdc

# Each level's parasitics are sign-off's own extraction where its run left them, so that the
# flat figures compare with the levels' own runs. The router's extraction, read otherwise,
# gave the tile about 11% more wire capacitance and 6.7 ps less setup slack.
FLAT_TOP_SIGNOFF_SPEF := $(FLAT_TOP_REFERENCE:/timing=/parasitics)/CODE.spef
FLAT_TILE_SIGNOFF_SPEF := $(FLAT_TILE_REFERENCE:/timing=/parasitics)/CODE.spef
FLAT_TOP_SPEF ?= $(if $(wildcard $(subst CODE,SS,$(FLAT_TOP_SIGNOFF_SPEF))),$(FLAT_TOP_SIGNOFF_SPEF),$(TOP_DIR)/final/spmv_cluster_CORNER.spef)
FLAT_TILE_SPEF ?= $(if $(wildcard $(subst CODE,SS,$(FLAT_TILE_SIGNOFF_SPEF))),$(FLAT_TILE_SIGNOFF_SPEF),$(TILE_DIR)/final/spmv_tile_CORNER.spef)
flat_spef = $(subst CODE,$(if $(filter slow,$(2)),SS,$(if $(filter fast,$(2)),FF,TT)),$(subst CORNER,$(2),$(1)))
FLAT_RUNS ?= func:slow func:fast shift:slow shift:fast
FLAT_TOP_NETLIST ?= $(TOP_DIR)/final/spmv_cluster.v
FLAT_TILE_NETLIST ?= $(TILE_DIR)/final/spmv_tile.v
FLAT_TOP_FLOW_LOG ?= $(TOP_DIR)/final.log
FLAT_TILE_FLOW_LOG ?= $(TILE_DIR)/final.log
# the table of a metal change, whose cells' worst paths are reported apart
FLAT_CHANGE_CELLS ?=
STA ?= sta

# $(call flat_session,MODE,CORNER,OUT_DIR)
flat_session = SIGNOFF_MODE=$(1) CORNER=$(2) OUT_DIR=$(3) FLAT_SDC=$(FLAT_SDC) \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) TILE_NETLIST=$(FLAT_TILE_NETLIST) \
  TOP_SPEF=$(call flat_spef,$(FLAT_TOP_SPEF),$(2)) TILE_SPEF=$(call flat_spef,$(FLAT_TILE_SPEF),$(2)) \
  TOP_REFERENCE=$(FLAT_TOP_REFERENCE) TILE_REFERENCE=$(FLAT_TILE_REFERENCE) \
  TOP_FLOW_LOG=$(FLAT_TOP_FLOW_LOG) TILE_FLOW_LOG=$(FLAT_TILE_FLOW_LOG) CHANGE_CELLS=$(FLAT_CHANGE_CELLS) \
  $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(3)/sta.log 2>&1

.PHONY: flat-timing flat-timing-selftest

# each session leaves its status in status.txt, so that every mode and corner is reported
# before the target fails; make -j 2 runs two sessions side by side
FLAT_SESSIONS := $(subst :,_,$(FLAT_RUNS))

flat-timing: $(addprefix flat-session-,$(FLAT_SESSIONS))
	@cat $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/summary.txt) > $(FLAT_DIR)/summary.txt
	@grep -h ": table " $(FLAT_DIR)/summary.txt
	@failed=0; \
	 for session in $(FLAT_SESSIONS); do \
	   grep -q "^0$$" $(FLAT_DIR)/$$session/status.txt || { echo "flat-timing: $$session failed"; failed=1; }; \
	 done; \
	 test $$failed -eq 0 && echo "flat-timing: every mode and corner passed"

flat-session-%:
	@rm -rf $(FLAT_DIR)/$*
	@mkdir -p $(FLAT_DIR)/$*
	@$(call flat_session,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$(FLAT_DIR)/$*); echo $$? > $(FLAT_DIR)/$*/status.txt; \
	 grep -h "^flat:" $(FLAT_DIR)/$*/sta.log | grep -v ": table " \
	  || tail -n 5 $(FLAT_DIR)/$*/sta.log; \
	 touch $(FLAT_DIR)/$*/summary.txt

# flat timing on bad inputs, each of which must fail for its own reason: a missing tile SPEF,
# a tile SPEF with half of its nets left out, a tile SPEF without one net that a register
# drives, a top SPEF without the net of an input port that is read, a core clock period cut
# to 1,000 ps, a tile in which a buffer that drives a pin is renamed as a spare and its
# net left out, beside a spare group with open outputs at each level that must pass, a
# change table that names an instance not in the netlist, and no path from cfg_clk to
# core_clk. Each case is a session with one
# thread of about 10 GB; make -j 2 runs two side by side.
FLAT_SELFTEST_DIR := $(FLAT_DIR)/selftest
FLAT_SELFTEST_CASES ?= missing half_spef one_net port_net period_cut no_crossing spare_wired change_table
FLAT_SELFTEST_CHANGE_CELLS ?= tests/cases/eco_table/cells.csv

# for each case: the commands that write its inputs, the session's settings, and the text
# of the failure that it must give
flat_case_session_missing = FLAT_TILE_SPEF=$(FLAT_SELFTEST_DIR)/missing/absent.spef
flat_case_failure_missing = missing tile_spef

flat_case_inputs_half_spef = \
  awk '/^\*D_NET/ {nets++} {lines[NR] = $$0} END {for (n = 1; n <= NR; n++) {if (lines[n] ~ /^\*D_NET/) kept++; if (kept <= nets / 2) print lines[n]}}' \
  $(TILE_DIR)/final/spmv_tile_slow.spef > $(FLAT_SELFTEST_DIR)/half_spef/tile_slow.spef
flat_case_session_half_spef = FLAT_TILE_SPEF=$(FLAT_SELFTEST_DIR)/half_spef/tile_CORNER.spef
flat_case_failure_half_spef = without parasitics

flat_case_inputs_one_net = \
  awk '/^\*D_NET/ {block = $$0; inside = 1; next} \
  inside {block = block "\n" $$0; if ($$0 ~ /^\*P /) port = 1; if ($$0 ~ /^\*END/) {if (!dropped && !port) dropped = 1; else print block; inside = 0; port = 0}; next} {print}' \
  $(TILE_DIR)/final/spmv_tile_slow.spef > $(FLAT_SELFTEST_DIR)/one_net/tile_slow.spef && \
  test $$(grep -c "^\*D_NET" $(FLAT_SELFTEST_DIR)/one_net/tile_slow.spef) -eq $$(($$(grep -c "^\*D_NET" $(TILE_DIR)/final/spmv_tile_slow.spef) - 1))
flat_case_session_one_net = FLAT_TILE_SPEF=$(FLAT_SELFTEST_DIR)/one_net/tile_CORNER.spef
flat_case_failure_one_net = of a kind not listed

flat_case_inputs_port_net = \
  awk '/^\*D_NET/ {block = $$0; inside = 1; next} \
  inside {block = block "\n" $$0; if ($$0 ~ /^\*P rd_axi_rvalid /) hit = 1; if ($$0 ~ /^\*END/) {if (!hit) print block; inside = 0; hit = 0}; next} {print}' \
  $(TOP_DIR)/final/spmv_cluster_slow.spef > $(FLAT_SELFTEST_DIR)/port_net/top_slow.spef && \
  test $$(grep -c "^\*D_NET" $(FLAT_SELFTEST_DIR)/port_net/top_slow.spef) -eq $$(($$(grep -c "^\*D_NET" $(TOP_DIR)/final/spmv_cluster_slow.spef) - 1))
flat_case_session_port_net = FLAT_TOP_SPEF=$(FLAT_SELFTEST_DIR)/port_net/top_CORNER.spef
flat_case_failure_port_net = though wired to other pins

flat_case_inputs_period_cut = \
  sed 's/^set core_period 1176$$/set core_period 1000/' $(FLAT_SDC) > $(FLAT_SELFTEST_DIR)/period_cut/constraints.sdc && \
  grep -q "^set core_period 1000$$" $(FLAT_SELFTEST_DIR)/period_cut/constraints.sdc
flat_case_session_period_cut = FLAT_SDC=$(FLAT_SELFTEST_DIR)/period_cut/constraints.sdc
flat_case_failure_period_cut = setup slack

# the copies' netlists are written ahead of their SPEF, which must not be older
flat_case_inputs_no_crossing = \
  { cat $(FLAT_SDC); echo 'set_false_path -from [get_clocks cfg_clk] -to [get_clocks core_clk]'; } \
   > $(FLAT_SELFTEST_DIR)/no_crossing/constraints.sdc
flat_case_session_no_crossing = FLAT_SDC=$(FLAT_SELFTEST_DIR)/no_crossing/constraints.sdc
flat_case_failure_no_crossing = no setup path from cfg_clk to core_clk

flat_case_inputs_spare_wired = \
  python3 scripts/spare_copy.py $(FLAT_TILE_NETLIST) $(call flat_spef,$(FLAT_TILE_SPEF),slow) --module spmv_tile \
   --netlist-out $(FLAT_SELFTEST_DIR)/spare_wired/tile.v --spef-out $(FLAT_SELFTEST_DIR)/spare_wired/tile_slow.spef \
   --rename-driver spare_selftest_wired --open-group spare_selftest_open && \
  python3 scripts/spare_copy.py $(FLAT_TOP_NETLIST) $(call flat_spef,$(FLAT_TOP_SPEF),slow) --module spmv_cluster \
   --netlist-out $(FLAT_SELFTEST_DIR)/spare_wired/top.v --spef-out $(FLAT_SELFTEST_DIR)/spare_wired/top_slow.spef \
   --open-group spare_selftest_open
flat_case_session_spare_wired = \
  FLAT_TILE_NETLIST=$(FLAT_SELFTEST_DIR)/spare_wired/tile.v FLAT_TILE_SPEF=$(FLAT_SELFTEST_DIR)/spare_wired/tile_CORNER.spef \
  FLAT_TOP_NETLIST=$(FLAT_SELFTEST_DIR)/spare_wired/top.v FLAT_TOP_SPEF=$(FLAT_SELFTEST_DIR)/spare_wired/top_CORNER.spef
# only the eight copies of the wired spare may fail; the open outputs of both levels pass
flat_case_failure_spare_wired = 8 drivers without parasitics, though wired to other pins (spare cell open output), first u_tile_0/spare_selftest_wired/
flat_case_only_spare_wired = FAIL, 1 faults

flat_case_inputs_change_table = \
  sed '2s/,\([^,]*\)$$/,\1_absent/' $(FLAT_SELFTEST_CHANGE_CELLS) > $(FLAT_SELFTEST_DIR)/change_table/cells.csv && \
  ! cmp -s $(FLAT_SELFTEST_CHANGE_CELLS) $(FLAT_SELFTEST_DIR)/change_table/cells.csv
flat_case_session_change_table = FLAT_CHANGE_CELLS=$(FLAT_SELFTEST_DIR)/change_table/cells.csv
flat_case_failure_change_table = no instance

flat-selftest-case-%:
	@rm -rf $(FLAT_SELFTEST_DIR)/$*
	@mkdir -p $(FLAT_SELFTEST_DIR)/$*
	@$(if $(flat_case_inputs_$*),$(flat_case_inputs_$*),true)
	@$(MAKE) --no-print-directory flat-session-func_slow FLAT_DIR=$(FLAT_SELFTEST_DIR)/$* FLAT_THREADS=1 \
	  $(flat_case_session_$*) > /dev/null

flat-timing-selftest: $(addprefix flat-selftest-case-,$(FLAT_SELFTEST_CASES))
	@failed=0; \
	 check() { \
	   log=$(FLAT_SELFTEST_DIR)/$$1/func_slow/sta.log; \
	   if grep -q "^0$$" $(FLAT_SELFTEST_DIR)/$$1/func_slow/status.txt; then echo "selftest flat-timing $$1: passed a bad input"; failed=1; \
	   elif grep -q "FAIL.*$$2" $$log && { [ -z "$$3" ] || grep -q "$$3" $$log; }; then \
	     echo "selftest flat-timing $$1: failed as it must: $$(grep -h "FAIL.*$$2" $$log | head -n 1)"; \
	   else echo "selftest flat-timing $$1: failed for another reason"; tail -n 3 $$log; failed=1; fi; \
	 }; \
	 $(foreach case,$(FLAT_SELFTEST_CASES),check $(case) "$(flat_case_failure_$(case))" "$(flat_case_only_$(case))";) \
	 test $$failed -eq 0 && echo "flat-timing-selftest: every bad input failed"

# flat power of the whole cluster at full load, two tiles and idle: the top's final netlist with
# every tile copy from the tile's final netlist, both levels' typical parasitics, and the activity
# of a gate-level run of the cluster bench for each load

.PHONY: flat-power flat-power-selftest

FLAT_POWER_DIR ?= build/power/flat
FLAT_POWER_THREADS ?= 6
FLAT_POWER_TIMEOUT ?= 1800
FLAT_POWER_LOADS := full partial idle
FLAT_POWER_PINS_PCT ?= 1
FLAT_POWER_DRIVERS_PCT ?= 0.1
FLAT_POWER_TILE_SPEF ?= $(TILE_DIR)/final/spmv_tile_typical.spef
FLAT_POWER_TOP_NETLIST ?= $(TOP_DIR)/final/spmv_cluster.v
FLAT_POWER_TILE_NETLIST ?= $(TILE_DIR)/final/spmv_tile.v
FLAT_POWER_TOP_SPEF ?= $(TOP_DIR)/final/spmv_cluster_typical.spef
# the design whose bench gives the activity, and the folder of its SRAM models
FLAT_POWER_DESIGN ?= design.json
FLAT_POWER_BENCH_DIR ?= tb
FLAT_POWER_SCOPE := spmv_cluster_tb.dut
FLAT_POWER_FILES := $(FLAT_POWER_DIR)/files.f
flat_power_test_full := workload
flat_power_test_partial := partial
flat_power_test_idle := idle

# the bench's own window: the steady state of a job, without its x load, first fill and last
# drain, or the cycles without a job
flat_power_window_full := from the first to the last y beat of the job
flat_power_window_partial := from the first to the last y beat of the job
flat_power_window_idle := the 2,000 core cycles without a job after the register checks

# $(call flat_power_session,LOAD,ACTIVITY,OUT_DIR)
flat_power_session = LOAD=$(1) ACTIVITY=$(2) OUT_DIR=$(3) ACTIVITY_SCOPE=$(FLAT_POWER_SCOPE) FLAT_SDC=$(FLAT_SDC) \
  TOP_NETLIST=$(FLAT_POWER_TOP_NETLIST) TILE_NETLIST=$(FLAT_POWER_TILE_NETLIST) \
  TOP_SPEF=$(FLAT_POWER_TOP_SPEF) TILE_SPEF=$(FLAT_POWER_TILE_SPEF) \
  UNANNOTATED_PINS_PCT=$(FLAT_POWER_PINS_PCT) UNANNOTATED_DRIVERS_PCT=$(FLAT_POWER_DRIVERS_PCT) \
  $(LAYPNR) -no_init -no_splash -threads $(FLAT_POWER_THREADS) -exit scripts/flat_power.tcl > $(3)/power.log 2>&1

# the final netlists are read as they stand, so that this never starts a layout run
$(FLAT_POWER_FILES): $(FLAT_POWER_DESIGN) FORCE
	@mkdir -p $(FLAT_POWER_DIR)
	@for netlist in $(FLAT_POWER_TILE_NETLIST) $(FLAT_POWER_TOP_NETLIST); do \
	   test -f $$netlist || { echo "flat power: FAIL (missing netlist $$netlist)"; exit 1; }; \
	 done
	@python3 scripts/cell_models.py $(FLAT_POWER_DIR)/cells.v > /dev/null
	@{ printf '%s\n' $(FLAT_POWER_DIR)/cells.v $(FLAT_POWER_BENCH_DIR)/models/fakeram_256x64.sv \
	     $(FLAT_POWER_BENCH_DIR)/models/fakeram_256x128.sv $(FLAT_POWER_TILE_NETLIST) $(FLAT_POWER_TOP_NETLIST); \
	   python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(FLAT_POWER_DESIGN); } > $@

# The simulator writes activity from a given time to the end of its run, and the window is
# known only once the bench has printed it. Each load is therefore run twice with the same
# seed: the whole run, which must pass and prints the window, then the same run stopped at
# the window's end, which writes the activity and must print what the whole run printed.
flat-power-load-%: $(FLAT_POWER_FILES)
	@rm -rf $(FLAT_POWER_DIR)/$*
	@mkdir -p $(FLAT_POWER_DIR)/$*
	@load_dir=$(FLAT_POWER_DIR)/$*; test=$(flat_power_test_$*); seed=$${BENCH_SEED:-1}; \
	 sim_options="-nospecify --threads $(FLAT_POWER_THREADS) --build-threads $(FLAT_POWER_THREADS) +test=$$test"; \
	 run() { \
	   test -n "$$test" || { echo "no bench run for the load $*"; return 1; }; \
	   start=$$(date +%s); \
	   BENCH_TIMEOUT=$(FLAT_POWER_TIMEOUT) BENCH_SEED=$$seed tools/run_bench.sh $$load_dir/bench.log $(FLAT_POWER_FILES) \
	    spmv_cluster_tb $$sim_options || { echo "the bench run of $* failed"; return 1; }; \
	   from=$$(sed -n 's/^FIGURE activity_from_ns //p' $$load_dir/bench.log); \
	   to=$$(sed -n 's/^FIGURE activity_to_ns //p' $$load_dir/bench.log); \
	   test $$(echo $$from | wc -w) -eq 1 -a $$(echo $$to | wc -w) -eq 1 || { echo "no single activity window in the bench run of $*"; return 1; }; \
	   test $$to -gt $$from || { echo "empty activity window $$from to $$to ns"; return 1; }; \
	   timeout $(FLAT_POWER_TIMEOUT) poppy sim -f $(FLAT_POWER_FILES) --top spmv_cluster_tb --seed $$seed $$sim_options \
	    --activity $$load_dir/activity.saif --activity-scope $(FLAT_POWER_SCOPE) --activity-from $$((from * 1000)) \
	    -timeout $$((to * 1000 + 1)) --status $$load_dir/activity.status --status-ended \
	    > $$load_dir/activity.log 2> $$load_dir/activity.log.stderr; \
	   grep -q "^timeout " $$load_dir/activity.status || { echo "the activity run of $* did not stop at $$to ns"; return 1; }; \
	   head -n $$(wc -l < $$load_dir/activity.log) $$load_dir/bench.log | cmp -s - $$load_dir/activity.log \
	    || { echo "the activity run of $* printed other lines than its bench run"; return 1; }; \
	   duration=$$(sed -n 's/^(DURATION \([0-9]*\))$$/\1/p' $$load_dir/activity.saif); \
	   test -n "$$duration" && test $$(( (to - from) * 1000 - duration )) -lt 1176 -a $$(( duration - (to - from) * 1000 )) -le 0 \
	    || { echo "activity of $* over $$duration ps, not the window of $$(( (to - from) * 1000 )) ps"; return 1; }; \
	   commit=$$(git rev-parse HEAD); git diff --quiet HEAD || commit="$$commit with local changes"; \
	   { echo "load: $*"; \
	     echo "bench run: spmv_cluster_tb +test=$$test, seed $$seed, gate level ($(FLAT_POWER_TOP_NETLIST) with every tile from $(FLAT_POWER_TILE_NETLIST), SRAMs from $(FLAT_POWER_BENCH_DIR)/models), BENCH PASS"; \
	     echo "window: $$from ns to $$to ns, $(flat_power_window_$*), as the run printed it (FIGURE activity_from_ns and activity_to_ns)"; \
	     echo "activity: activity.saif, scope $(FLAT_POWER_SCOPE), $$duration ps"; \
	     echo "simulation: $$(( $$(date +%s) - start )) s for both runs"; \
	     echo "commit: $$commit"; } > $$load_dir/run.txt; \
	   $(call flat_power_session,$*,$$load_dir/activity.saif,$$load_dir); \
	 }; \
	 run > $$load_dir/run.log 2>&1; echo $$? > $$load_dir/status.txt; \
	 sed 's/^/flat power: $*: /' $$load_dir/run.log; \
	 grep -h "^flat power:" $$load_dir/power.log 2> /dev/null || true

# the sum of levels from the sign-off runs is printed beside the flat figures
power_ratio_command = python3 scripts/power_ratio.py \
  --full $(FLAT_POWER_DIR)/full/power.rpt --partial $(FLAT_POWER_DIR)/partial/power.rpt --idle $(FLAT_POWER_DIR)/idle/power.rpt \
  --levels-full $(POWER_FULL) --levels-partial $(POWER_PARTIAL) --levels-idle $(POWER_IDLE) \
  --tile-full $(TILE_POWER_FULL) --tile-partial $(TILE_POWER_PARTIAL) --tile-idle $(TILE_POWER_IDLE)

# one load after another, each with all the threads; make -j 3 runs them side by side
flat-power: $(addprefix flat-power-load-,$(FLAT_POWER_LOADS))
	@failed=0; \
	 for load in $(FLAT_POWER_LOADS); do \
	   grep -q "^0$$" $(FLAT_POWER_DIR)/$$load/status.txt || { echo "flat-power: $$load failed"; failed=1; }; \
	 done; \
	 $(power_ratio_command) > $(FLAT_POWER_DIR)/ratio.txt; ratio=$$?; \
	 { for load in $(FLAT_POWER_LOADS); do cat $(FLAT_POWER_DIR)/$$load/run.txt $(FLAT_POWER_DIR)/$$load/summary.txt 2> /dev/null; echo; done; \
	   cat $(FLAT_POWER_DIR)/ratio.txt; } > $(FLAT_POWER_DIR)/summary.txt; \
	 cat $(FLAT_POWER_DIR)/ratio.txt; \
	 test $$failed -eq 0 -a $$ratio -eq 0 && echo "flat-power: every load measured and every ratio within its limit"

# flat power on bad inputs, each of which must fail for its own reason: the idle load's activity
# given as full load, an activity file with every second net of the tiles left out, a missing
# tile SPEF, a missing report and a report without its split; the three sessions run side by
# side with a third of the threads each
FLAT_POWER_SELFTEST_DIR := $(FLAT_POWER_DIR)/selftest

flat-power-selftest:
	@for load in $(FLAT_POWER_LOADS); do \
	   test -f $(FLAT_POWER_DIR)/$$load/power.rpt -a -f $(FLAT_POWER_DIR)/$$load/activity.saif \
	    || { echo "flat-power-selftest: no power report or activity of $$load, make flat-power first"; exit 1; }; \
	 done
	@rm -rf $(FLAT_POWER_SELFTEST_DIR)
	@mkdir -p $(FLAT_POWER_SELFTEST_DIR)/swapped $(FLAT_POWER_SELFTEST_DIR)/half_activity $(FLAT_POWER_SELFTEST_DIR)/missing_spef
	@awk '/^\(INSTANCE u_tile_[0-9]+$$/ {tile = 1} /^\(INSTANCE/ && !/u_tile_[0-9]+$$/ {tile = 0} \
	      tile && /^\([^ ]+ \(T0/ && (lines++ % 2) {next} {print}' \
	  $(FLAT_POWER_DIR)/full/activity.saif > $(FLAT_POWER_SELFTEST_DIR)/half_activity.saif
	@! cmp -s $(FLAT_POWER_DIR)/full/activity.saif $(FLAT_POWER_SELFTEST_DIR)/half_activity.saif
	@sed '/^split$$/,/^end split$$/d' $(FLAT_POWER_DIR)/full/power.rpt > $(FLAT_POWER_SELFTEST_DIR)/no_split.rpt
	@mkdir -p $(FLAT_POWER_SELFTEST_DIR)/spare_wired
	@python3 scripts/spare_copy.py $(FLAT_POWER_TILE_NETLIST) $(FLAT_POWER_TILE_SPEF) --module spmv_tile \
	  --netlist-out $(FLAT_POWER_SELFTEST_DIR)/spare_wired/tile.v --spef-out $(FLAT_POWER_SELFTEST_DIR)/spare_wired/tile.spef \
	  --rename-driver spare_selftest_wired > $(FLAT_POWER_SELFTEST_DIR)/spare_wired/copy.log
	@failed=0; \
	 check() { \
	   if [ $$2 -eq 0 ]; then echo "selftest flat-power $$1: passed a bad input"; failed=1; \
	   elif grep -q "FAIL.*$$3" $$4; then echo "selftest flat-power $$1: failed as it must: $$(grep -h "FAIL.*$$3" $$4 | head -n 1)"; \
	   else echo "selftest flat-power $$1: failed for another reason"; tail -n 3 $$4; failed=1; fi; \
	 }; \
	 threads=$$(( $(FLAT_POWER_THREADS) / 3 > 0 ? $(FLAT_POWER_THREADS) / 3 : 1 )); \
	 ( $(subst -threads $(FLAT_POWER_THREADS),-threads $$threads,$(call flat_power_session,full,$(FLAT_POWER_DIR)/idle/activity.saif,$(FLAT_POWER_SELFTEST_DIR)/swapped)) ) & \
	 ( $(subst -threads $(FLAT_POWER_THREADS),-threads $$threads,$(call flat_power_session,full,$(FLAT_POWER_SELFTEST_DIR)/half_activity.saif,$(FLAT_POWER_SELFTEST_DIR)/half_activity)); \
	   echo $$? > $(FLAT_POWER_SELFTEST_DIR)/half_activity/status.txt ) & \
	 ( $(subst $(FLAT_POWER_TILE_SPEF),$(FLAT_POWER_SELFTEST_DIR)/absent.spef,$(subst -threads $(FLAT_POWER_THREADS),-threads $$threads,$(call flat_power_session,full,$(FLAT_POWER_DIR)/full/activity.saif,$(FLAT_POWER_SELFTEST_DIR)/missing_spef))); \
	   echo $$? > $(FLAT_POWER_SELFTEST_DIR)/missing_spef/status.txt ) & \
	 wait; \
	 ( $(subst $(FLAT_POWER_TILE_NETLIST),$(FLAT_POWER_SELFTEST_DIR)/spare_wired/tile.v,$(subst $(FLAT_POWER_TILE_SPEF),$(FLAT_POWER_SELFTEST_DIR)/spare_wired/tile.spef,$(call flat_power_session,full,$(FLAT_POWER_DIR)/full/activity.saif,$(FLAT_POWER_SELFTEST_DIR)/spare_wired))); \
	   echo $$? > $(FLAT_POWER_SELFTEST_DIR)/spare_wired/status.txt ); \
	 check spare_wired $$(cat $(FLAT_POWER_SELFTEST_DIR)/spare_wired/status.txt) "spare cell output .* wired to other pins" $(FLAT_POWER_SELFTEST_DIR)/spare_wired/power.log; \
	 $(subst $(FLAT_POWER_DIR)/full/power.rpt,$(FLAT_POWER_SELFTEST_DIR)/swapped/power.rpt,$(power_ratio_command)) \
	  > $(FLAT_POWER_SELFTEST_DIR)/swapped/ratio.txt 2>&1; check swapped $$? "idle/full" $(FLAT_POWER_SELFTEST_DIR)/swapped/ratio.txt; \
	 check half_activity $$(cat $(FLAT_POWER_SELFTEST_DIR)/half_activity/status.txt) "without activity" $(FLAT_POWER_SELFTEST_DIR)/half_activity/power.log; \
	 check missing_spef $$(cat $(FLAT_POWER_SELFTEST_DIR)/missing_spef/status.txt) "missing tile_spef" $(FLAT_POWER_SELFTEST_DIR)/missing_spef/power.log; \
	 $(subst $(FLAT_POWER_DIR)/partial/power.rpt,$(FLAT_POWER_SELFTEST_DIR)/absent.rpt,$(power_ratio_command)) \
	  > $(FLAT_POWER_SELFTEST_DIR)/missing_report.txt 2>&1; check missing_report $$? "no power report" $(FLAT_POWER_SELFTEST_DIR)/missing_report.txt; \
	 $(subst $(FLAT_POWER_DIR)/full/power.rpt,$(FLAT_POWER_SELFTEST_DIR)/no_split.rpt,$(power_ratio_command)) \
	  > $(FLAT_POWER_SELFTEST_DIR)/no_split.txt 2>&1; check no_split $$? "no split section" $(FLAT_POWER_SELFTEST_DIR)/no_split.txt; \
	 test $$failed -eq 0 && echo "flat-power-selftest: every bad input failed"

# power of the spare clock gates, of the tree cells that reach only them and of their share of
# shared clock nets, by instance, in the flat power session of the idle load
SPARE_POWER_DIR := build/power/spare_clock
SPARE_POWER_ACTIVITY ?= $(FLAT_POWER_DIR)/idle/activity.saif
SPARE_POWER_TOP_SPEF ?= $(TOP_DIR)/final/spmv_cluster_typical.spef

.PHONY: spare-clock-power spare-clock-power-selftest

spare-clock-power:
	@test -f $(SPARE_POWER_ACTIVITY) || { echo "spare clock power: FAIL (no activity $(SPARE_POWER_ACTIVITY), make flat-power-load-idle first)"; exit 1; }
	@mkdir -p $(SPARE_POWER_DIR)
	@$(subst scripts/flat_power.tcl,scripts/spare_clock_power.tcl,$(call flat_power_session,idle,$(SPARE_POWER_ACTIVITY),$(SPARE_POWER_DIR))); \
	 status=$$?; grep -h "^flat power: idle: \(standard\|PASS\|FAIL\)\|^spare clock power:" $(SPARE_POWER_DIR)/power.log; \
	 test $$status -eq 0 && python3 scripts/spare_wire_share.py $(SPARE_POWER_DIR)/spare_clock_power.tsv \
	  --top-spef $(SPARE_POWER_TOP_SPEF) --tile-spef $(FLAT_POWER_TILE_SPEF) --out $(SPARE_POWER_DIR)/spare_wire_share.tsv

# the tile's parasitics given for the top's, in which the top's shared nets are missing
spare-clock-power-selftest:
	@test -f $(SPARE_POWER_DIR)/spare_clock_power.tsv || { echo "spare-clock-power-selftest: make spare-clock-power first"; exit 1; }
	@if python3 scripts/spare_wire_share.py $(SPARE_POWER_DIR)/spare_clock_power.tsv --top-spef $(FLAT_POWER_TILE_SPEF) \
	     --tile-spef $(FLAT_POWER_TILE_SPEF) --out $(SPARE_POWER_DIR)/selftest.tsv > $(SPARE_POWER_DIR)/selftest.log 2>&1; then \
	   echo "spare-clock-power-selftest: the top's nets were found in the tile's parasitics"; exit 1; \
	 elif grep -q "FAIL (.* nets not in" $(SPARE_POWER_DIR)/selftest.log; then \
	   echo "spare-clock-power-selftest: failed as it must: $$(cat $(SPARE_POWER_DIR)/selftest.log)"; \
	 else echo "spare-clock-power-selftest: failed for another reason"; cat $(SPARE_POWER_DIR)/selftest.log; exit 1; fi

# scan shift through all twenty chains of the top, with the eight tiles from their own netlist
# and behavioural SRAMs; the tile chains' lengths come from the tile netlist, and the top's
# buffers and inverters between its ports and each tile's pins add to their inversions

.PHONY: top-scan-sim top-scan-sim-selftest

TOP_SCAN_DIR := $(VERIFY_DIR)/top_scan
TOP_SCAN_THREADS ?= 4
TOP_SCAN_TIMEOUT ?= 1800

define TOP_SCAN_PATHS
import re
import sys

sys.path.insert(0, "scripts")
from netlist import NetlistError, default_lefs, read_instances, read_output_pins

top_netlist, tile_plusargs, output = sys.argv[1:4]
tile = {}
for word in open(tile_plusargs).read().split():
    name, value = word.lstrip("+").split("=")
    tile[name] = int(value)

try:
    outputs = read_output_pins(default_lefs())
    instances = read_instances(top_netlist)
except NetlistError as error:
    sys.exit(f"top scan paths: FAIL ({error})")

loads = {}
driver = {}
tile_inputs = {}
tile_outputs = {}
for master, name, pins in instances:
    if master == "spmv_tile":
        for port, found in (("scan_in", tile_inputs), ("scan_out", tile_outputs)):
            nets = [net.strip() for net in pins.get(port, "").strip("{}").split(",")]
            for bit, net in enumerate(reversed(nets)):
                found.setdefault(net, []).append((name, bit))
        continue
    for pin, net in pins.items():
        if pin in outputs.get(master, ()):
            driver[net] = (master, pins)
        else:
            loads.setdefault(net, []).append((master, pins))

def stage(master):
    if re.match(r"^(BUF|HB\d|CKBUF)", master):
        return 0
    if re.match(r"^(INV|CKINV)", master):
        return 1
    return None

def forward(net):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        found += [(name, bit, inversions) for name, bit in tile_inputs.get(net, [])]
        for master, pins in loads.get(net, []):
            if stage(master) is not None:
                pending += [(pins[pin], inversions + stage(master)) for pin in outputs[master] if pin in pins]
    return found

def backward(net):
    inversions = 0
    seen = set()
    while net not in tile_outputs:
        if net in seen or net not in driver or stage(driver[net][0]) is None:
            return []
        master, pins = driver[net]
        seen.add(net)
        inversions += stage(master)
        net = [pins[pin] for pin in pins if pin not in outputs[master]][0]
    return [(name, bit, inversions) for name, bit in tile_outputs[net]]

failed = False
words = []
for chain in range(16):
    expected = (f"u_tile_{chain // 2}", chain % 2)
    entry = forward(f"scan_in[{chain}]")
    leave = backward(f"scan_out[{chain}]")
    if len(entry) != 1 or len(leave) != 1 or entry[0][:2] != expected or leave[0][:2] != expected:
        print(f"top scan paths: FAIL (chain {chain} enters {entry} and leaves {leave}, not {expected[0]} chain {expected[1]})")
        failed = True
        continue
    length = tile[f"length{expected[1]}"]
    invert = (tile[f"invert{expected[1]}"] + entry[0][2] + leave[0][2]) % 2
    print(f"top scan paths: chain {chain} through {expected[0]} chain {expected[1]}: {length} flops, "
          f"{entry[0][2]} and {leave[0][2]} inversions at the top")
    words.append(f"+length{chain}={length} +invert{chain}={invert}")

if failed:
    sys.exit(1)
with open(output, "w") as plusargs:
    plusargs.write(" ".join(words) + "\n")
endef

top-scan-sim: $(TOP_CHECK_NETLIST) $(TILE_CHECK_NETLIST) | $(TOP_SCAN_DIR)/
	@rm -f $(TOP_SCAN_DIR)/*.plusargs $(TOP_SCAN_DIR)/run.log
	$(file > $(TOP_SCAN_DIR)/top_scan_paths.py,$(TOP_SCAN_PATHS))
	@python3 scripts/cell_models.py $(TOP_SCAN_DIR)/cells.v
	@printf '%s\n' $(TOP_SCAN_DIR)/cells.v tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv \
	  $(TILE_CHECK_NETLIST) $(TOP_CHECK_NETLIST) tests/scan/top_scan_tb.sv > $(TOP_SCAN_DIR)/files.f
	@python3 scripts/scan_chains.py $(TILE_CHECK_NETLIST) --chains 2 --plusargs $(TOP_SCAN_DIR)/tile.plusargs; tile=$$?; \
	 python3 scripts/scan_chains.py $(TOP_CHECK_NETLIST) --chains 4 --first 16 --plusargs $(TOP_SCAN_DIR)/top.plusargs; top=$$?; \
	 test -f $(TOP_SCAN_DIR)/tile.plusargs -a -f $(TOP_SCAN_DIR)/top.plusargs || exit 1; \
	 python3 $(TOP_SCAN_DIR)/top_scan_paths.py $(TOP_CHECK_NETLIST) $(TOP_SCAN_DIR)/tile.plusargs \
	  $(TOP_SCAN_DIR)/paths.plusargs || exit 1; \
	 BENCH_TIMEOUT=$(TOP_SCAN_TIMEOUT) tools/run_bench.sh $(TOP_SCAN_DIR)/run.log $(TOP_SCAN_DIR)/files.f top_scan_tb \
	  -nospecify --threads $(TOP_SCAN_THREADS) --build-threads $(TOP_SCAN_THREADS) \
	  $$(cat $(TOP_SCAN_DIR)/paths.plusargs $(TOP_SCAN_DIR)/top.plusargs); \
	 shifted=$$?; grep -h "^chain" $(TOP_SCAN_DIR)/run.log; test $$tile -eq 0 -a $$top -eq 0 -a $$shifted -eq 0

# the shift on two bad netlists, which must fail in simulation: one scan enable of the top's own
# flops tied low, and one of the tile's cut as in verify-selftest
TOP_SCAN_SELFTEST_DIR := $(TOP_SCAN_DIR)/selftest

top-scan-sim-selftest: $(TOP_CHECK_NETLIST) $(TILE_CHECK_NETLIST)
	@rm -rf $(TOP_SCAN_SELFTEST_DIR)
	@mkdir -p $(TOP_SCAN_SELFTEST_DIR)
	@awk '/^ SDFH/ {count++} count == 1000 && /\.SE\(/ && !done {sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)"); done = 1} {print}' \
	  $(TOP_CHECK_NETLIST) > $(TOP_SCAN_SELFTEST_DIR)/top_scan_enable_cut.v
	@awk '/^ SDFH/ {count++} count == 1000 && /\.SE\(/ && !done {sub(/\.SE\([^)]*\)/, ".SE(str_valid)"); done = 1} {print}' \
	  $(TILE_CHECK_NETLIST) > $(TOP_SCAN_SELFTEST_DIR)/tile_scan_enable_cut.v
	@! cmp -s $(TOP_CHECK_NETLIST) $(TOP_SCAN_SELFTEST_DIR)/top_scan_enable_cut.v
	@! cmp -s $(TILE_CHECK_NETLIST) $(TOP_SCAN_SELFTEST_DIR)/tile_scan_enable_cut.v
	@failed=0; \
	 for cut in top tile; do \
	   if [ $$cut = top ]; then netlists="TOP_CHECK_NETLIST=$(TOP_SCAN_SELFTEST_DIR)/top_scan_enable_cut.v TILE_CHECK_NETLIST=$(TILE_CHECK_NETLIST)"; \
	   else netlists="TOP_CHECK_NETLIST=$(TOP_CHECK_NETLIST) TILE_CHECK_NETLIST=$(TOP_SCAN_SELFTEST_DIR)/tile_scan_enable_cut.v"; fi; \
	   if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory top-scan-sim $$netlists \
	        TOP_SCAN_DIR=$(TOP_SCAN_SELFTEST_DIR)/$$cut > $(TOP_SCAN_SELFTEST_DIR)/$$cut.log 2>&1; then \
	     echo "selftest top-scan-sim $$cut: the check passed a bad input"; failed=1; \
	   elif grep -q "^chain .* [1-9][0-9]* mismatches" $(TOP_SCAN_SELFTEST_DIR)/$$cut/run.log; then \
	     echo "selftest top-scan-sim $$cut: failed in simulation as it must: $$(grep -h '^chain .* [1-9][0-9]* mismatches' $(TOP_SCAN_SELFTEST_DIR)/$$cut/run.log | tr '\n' ' ')"; \
	   else echo "selftest top-scan-sim $$cut: failed for another reason"; tail -n 3 $(TOP_SCAN_SELFTEST_DIR)/$$cut.log; failed=1; fi; \
	 done; \
	 test $$failed -eq 0 && echo "top-scan-sim-selftest: every bad input failed"

# base layers of both final layouts against the committed digests of the released base

.PHONY: base-digest base-check base-check-selftest

BASE_DIR ?= signoff/base
BASE_LEVELS := spmv_tile spmv_cluster
base_def = build/$(1)/final/$(1).def

# written from the closing run's build of a release, as make base-digest BASE_RELEASE=1.2
base-digest:
	@test -n "$(BASE_RELEASE)" || { echo "base-digest: FAIL (no release given, run it as make base-digest BASE_RELEASE=1.2)"; exit 1; }
	@commit=$$(git rev-parse --short HEAD); git diff --quiet HEAD || commit="$$commit with local changes"; \
	 for level in $(BASE_LEVELS); do \
	   python3 scripts/base_digest.py write $(call base_def,$$level) $(BASE_DIR)/$$level.digest --release $(BASE_RELEASE) \
	    --source "of commit $$commit" || exit 1; \
	 done

base-check:
	@failed=0; \
	 for level in $(BASE_LEVELS); do \
	   python3 scripts/base_digest.py check $(call base_def,$$level) $(BASE_DIR)/$$level.digest || failed=1; \
	 done; \
	 test $$failed -eq 0

# the check on the tile's final DEF against a digest written from it here: the DEF as it is
# must pass, and one logic cell moved by one site, a component line it cannot read, a missing DEF
# and a missing digest folder must fail, each for its own reason
BASE_SELFTEST_DIR := $(VERIFY_DIR)/base_selftest

base-check-selftest:
	@rm -rf $(BASE_SELFTEST_DIR)
	@mkdir -p $(BASE_SELFTEST_DIR)/digest $(BASE_SELFTEST_DIR)/empty
	@python3 scripts/base_digest.py write $(call base_def,spmv_tile) $(BASE_SELFTEST_DIR)/digest/spmv_tile.digest --release selftest
	@awk '/^UNITS DISTANCE MICRONS/ {units = $$4} \
	      /^ROW / && !step {for (field = 1; field <= NF; field++) if ($$field == "STEP") step = $$(field + 1)} \
	      /^COMPONENTS/ {inside = 1} /^END COMPONENTS/ {inside = 0} \
	      inside && / PLACED \( / && !/ FILLER/ && ++count == 5000 {$$(NF - 4) += step; printf "%.3f\n", $$(NF - 3) / units > "$(BASE_SELFTEST_DIR)/moved_y"} \
	      {print}' $(call base_def,spmv_tile) > $(BASE_SELFTEST_DIR)/moved.def
	@! cmp -s $(call base_def,spmv_tile) $(BASE_SELFTEST_DIR)/moved.def && test -s $(BASE_SELFTEST_DIR)/moved_y
	@sed '0,/ + PLACED (/s// + PLACED ( ( /' $(call base_def,spmv_tile) > $(BASE_SELFTEST_DIR)/unparsed.def
	@failed=0; \
	 check() { \
	   name=$$1; reason=$$2; shift 2; \
	   if "$$@" > $(BASE_SELFTEST_DIR)/$$name.log 2>&1; then echo "selftest base-check $$name: passed a bad input"; failed=1; \
	   elif grep -q "$$reason" $(BASE_SELFTEST_DIR)/$$name.log; then \
	     echo "selftest base-check $$name: failed as it must: $$(grep -h "$$reason" $(BASE_SELFTEST_DIR)/$$name.log | head -n 1)"; \
	   else echo "selftest base-check $$name: failed for another reason"; tail -n 3 $(BASE_SELFTEST_DIR)/$$name.log; failed=1; fi; \
	 }; \
	 python3 scripts/base_digest.py check $(call base_def,spmv_tile) $(BASE_SELFTEST_DIR)/digest/spmv_tile.digest \
	  > $(BASE_SELFTEST_DIR)/unchanged.log 2>&1 || { echo "selftest base-check: failed the DEF that its digest was written from"; \
	  cat $(BASE_SELFTEST_DIR)/unchanged.log; failed=1; }; \
	 check moved_cell "row [0-9]* (y $$(cat $(BASE_SELFTEST_DIR)/moved_y) um)" \
	  python3 scripts/base_digest.py check $(BASE_SELFTEST_DIR)/moved.def $(BASE_SELFTEST_DIR)/digest/spmv_tile.digest; \
	 check unparsed "FAIL.*unparsed component" \
	  python3 scripts/base_digest.py check $(BASE_SELFTEST_DIR)/unparsed.def $(BASE_SELFTEST_DIR)/digest/spmv_tile.digest; \
	 check missing_def "FAIL.*no DEF file" \
	  python3 scripts/base_digest.py check $(BASE_SELFTEST_DIR)/absent.def $(BASE_SELFTEST_DIR)/digest/spmv_tile.digest; \
	 check missing_digest "FAIL.*no digest" \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory base-check BASE_DIR=$(BASE_SELFTEST_DIR)/empty; \
	 test $$failed -eq 0 && echo "base-check-selftest: every bad input failed"

# throughput of the cluster on the mixes of tests/cases/throughput: each mix runs after a job
# that loads the x block, and fails below THROUGHPUT_FLOOR nonzeros per thousand cycles
THROUGHPUT_DIR := $(VERIFY_DIR)/throughput
THROUGHPUT_MIXES ?= mix_a mix_b mix_workload mix_c mix_d mix_e mix_f mix_g
THROUGHPUT_FLOOR ?= 7600
THROUGHPUT_OPTIONS ?=

.PHONY: throughput throughput-selftest

throughput:
	@rm -rf $(THROUGHPUT_DIR)
	@mkdir -p $(THROUGHPUT_DIR)
	@echo $(THROUGHPUT_MIXES) | tr ' ' '\n' | \
	 xargs -P $(NUM_THREADS) -I MIX tools/run_bench.sh $(THROUGHPUT_DIR)/MIX.log tests/throughput/throughput.f throughput_tb \
	   --threads 1 --build-threads 1 +mix=MIX +floor=$(THROUGHPUT_FLOOR) $(THROUGHPUT_OPTIONS) > $(THROUGHPUT_DIR)/summary.txt; \
	 status=$$?; \
	 for mix in $(THROUGHPUT_MIXES); do \
	   grep -h "^case $$mix\|^FIGURE\|^PROBE\|^BENCH FAIL:" $(THROUGHPUT_DIR)/$$mix.log; \
	 done; \
	 sort $(THROUGHPUT_DIR)/summary.txt; \
	 python3 scripts/listed_misses.py $(THROUGHPUT_DIR)/summary.txt tests/throughput/misses.txt

# the bench must fail on a y word that differs from the model and on a rate below its floor
THROUGHPUT_SELFTEST_DIR := $(VERIFY_DIR)/throughput_selftest

throughput-selftest:
	@rm -rf $(THROUGHPUT_SELFTEST_DIR)
	@mkdir -p $(THROUGHPUT_SELFTEST_DIR)
	@cp -r tests/cases/throughput $(THROUGHPUT_SELFTEST_DIR)/cases
	@python3 -c 'import sys; path = sys.argv[1]; lines = open(path).read().split(); lines[4999] = "%08x" % (int(lines[4999], 16) ^ 1); open(path, "w").write("\n".join(lines) + "\n")' \
	   $(THROUGHPUT_SELFTEST_DIR)/cases/mix_a/y.hex
	@failed=0; \
	 if tools/run_bench.sh $(THROUGHPUT_SELFTEST_DIR)/wrong_y.log tests/throughput/throughput.f throughput_tb \
	      --threads 1 --build-threads 1 +mix=mix_a +floor=0 +cases=$(THROUGHPUT_SELFTEST_DIR)/cases > /dev/null; then \
	   echo "selftest throughput: passed with a wrong y word"; failed=1; \
	 elif grep -q "BENCH FAIL: mix_a: 1 of 12000 rows of y differ from the model" $(THROUGHPUT_SELFTEST_DIR)/wrong_y.log; then \
	   echo "selftest throughput: failed as it must on one wrong y word"; \
	 else echo "selftest throughput: failed for another reason on a wrong y word"; failed=1; fi; \
	 if tools/run_bench.sh $(THROUGHPUT_SELFTEST_DIR)/floor.log tests/throughput/throughput.f throughput_tb \
	      --threads 1 --build-threads 1 +mix=mix_a +floor=100000 > /dev/null; then \
	   echo "selftest throughput: passed below its floor"; failed=1; \
	 elif grep -q "BENCH FAIL: mix_a: [0-9]* nonzeros per thousand cycles, below 100000" $(THROUGHPUT_SELFTEST_DIR)/floor.log \
	      && [ $$(grep -c "^BENCH FAIL:" $(THROUGHPUT_SELFTEST_DIR)/floor.log) -eq 1 ]; then \
	   echo "selftest throughput: failed as it must below its floor"; \
	 else echo "selftest throughput: failed for another reason below its floor"; failed=1; fi; \
	 test $$failed -eq 0
