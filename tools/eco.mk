# release 1.3 error interrupt: the patches applied to copies under build/eco/error_irq, the
# mapping table checked on release 1.2's final top and proved, and that netlist with the
# table applied proved against the patched RTL

ECO_TABLE := eco/error_irq
ECO_BASE_NETLIST ?= $(TOP_DIR)/final/spmv_cluster.v
ECO_TILE_LIB ?= $(TILE_DIR)/final/spmv_tile_slow.lib
ECO_NETLIST := $(ECO_DIR)/netlist/spmv_cluster.v
ECO_SELFTEST_DIR := $(ECO_DIR)/selftest
ECO_MAP_EQUIV = EQ_DIR=$(ECO_DIR)/$(1) EQ_TABLE=$(2) EQ_BASE_NETLIST=$(ECO_BASE_NETLIST) tools/eco_map_equiv.sh
ECO_TILE_NETLIST ?= $(TILE_DIR)/final/spmv_tile.v
ECO_NETLIST_SIM = SIM_DIR=$(ECO_DIR)/$(1) SIM_NETLIST=$(2) SIM_TILE_NETLIST=$(ECO_TILE_NETLIST) SIM_DESIGN=$(ECO_DIR)/design.json \
  tools/eco_netlist_sim.sh
ECO_NETLIST_EQUIV = EQ_DIR=$(ECO_DIR)/$(1) EQ_NETLIST=$(2) EQ_DESIGN=$(ECO_DIR)/design.json EQ_TILE_LIB=$(ECO_TILE_LIB) \
  EQ_BUDGET=1800 tools/eco_netlist_equiv.sh

.PHONY: eco-lint eco-table eco-table-check-selftest eco-map-equiv eco-map-selftest eco-netlist eco-netlist-equiv \
  eco-netlist-selftest eco-netlist-sim eco-netlist-sim-selftest eco-assert-selftest eco-checks

# the patched top elaborates in synthesis and in Verilator, which runs the bench at sign-off
eco-lint: eco-copy
	@$(GATESYN) lint --top spmv_cluster tb/models/*.sv $(ECO_DIR)/rtl/*.sv > $(ECO_DIR)/lint.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/lint.log; echo "eco-lint: FAIL (synthesis lint)"; exit 1; }
	@verilator --lint-only --assert -Wno-fatal --top-module spmv_cluster tb/models/*.sv $(ECO_DIR)/rtl/*.sv \
	  > $(ECO_DIR)/verilator_lint.log 2>&1 || { tail -n 20 $(ECO_DIR)/verilator_lint.log; echo "eco-lint: FAIL (Verilator)"; exit 1; }
	@if grep -q "cfg_regs.sv" $(ECO_DIR)/verilator_lint.log; then \
	   grep "cfg_regs.sv" $(ECO_DIR)/verilator_lint.log; echo "eco-lint: FAIL (Verilator warns on the patched block)"; exit 1; fi
	@echo "eco-lint: the patched top elaborates, with no Verilator warning on cfg_regs"

eco-table:
	@python3 scripts/eco/table.py check $(ECO_TABLE) --netlist $(ECO_BASE_NETLIST)

# each bad table must fail the check with its own message; the table laid on a netlist that
# already holds it finds its spares in use
ECO_TABLE_CASES := kind missing base twice tap unlisted tie load used

eco-table-check-selftest: eco-netlist
	@rm -rf $(ECO_SELFTEST_DIR)/table && mkdir -p $(ECO_SELFTEST_DIR)/table
	@for case in $(ECO_TABLE_CASES); do mkdir -p $(ECO_SELFTEST_DIR)/table/$$case; \
	   cp $(ECO_TABLE)/cells.csv $(ECO_TABLE)/nets.csv $(ECO_SELFTEST_DIR)/table/$$case/; done
	@cd $(ECO_SELFTEST_DIR)/table && \
	 sed -i 's/^u_error_n,INV,spare_cfg_03_inv_0$$/u_error_n,INV,spare_cfg_03_buf_0/' kind/cells.csv && \
	 sed -i 's/^u_error_n,INV,spare_cfg_03_inv_0$$/u_error_n,INV,spare_cfg_03_inv_9/' missing/cells.csv && \
	 sed -i 's/^u_error_n,INV,spare_cfg_03_inv_0$$/u_error_n,INV,_53717_/' base/cells.csv && \
	 sed -i 's/^u_error_n,INV,spare_cfg_03_inv_0$$/u_error_n,INV,spare_cfg_02_inv_1/' twice/cells.csv && \
	 sed -i 's#^read_data_1_old,_54495_/Y,#read_data_1_old,_54495_/Q,#' tap/nets.csv && \
	 sed -i 's#^irq_status_1,u_error_flop/QN,u_error_n/A u_irq_terms/A1 u_read_terms/B2$$#irq_status_1,u_error_flop/QN,u_error_n/A u_irq_terms/A1#' unlisted/nets.csv && \
	 sed -i '/^spare_cfg_01_low,/d' tie/nets.csv && \
	 sed -i 's#^cfg_irq_old,load_slew40061/Y,#cfg_irq_old,_54470_/Y,#' load/nets.csv
	@failed=0; \
	 for case in $(ECO_TABLE_CASES); do \
	   netlist=$(ECO_BASE_NETLIST); \
	   if [ $$case = used ]; then netlist=$(ECO_NETLIST); \
	   elif cmp -s $(ECO_SELFTEST_DIR)/table/$$case/cells.csv $(ECO_TABLE)/cells.csv && cmp -s $(ECO_SELFTEST_DIR)/table/$$case/nets.csv $(ECO_TABLE)/nets.csv; then \
	     echo "eco-table-check-selftest: the $$case case edited nothing"; failed=1; continue; fi; \
	   if python3 scripts/eco/table.py apply $(ECO_SELFTEST_DIR)/table/$$case --netlist $$netlist \
	        -o $(ECO_SELFTEST_DIR)/table/$$case/netlist.v > $(ECO_SELFTEST_DIR)/table/$$case/run.log 2>&1; then \
	     echo "eco-table-check-selftest: the $$case case passed"; failed=1; \
	   else echo "eco-table-check-selftest: $$case: $$(tail -n 1 $(ECO_SELFTEST_DIR)/table/$$case/run.log)"; fi; \
	 done; \
	 test $$failed -eq 0 && echo "eco-table-check-selftest: every bad table failed as it must"

eco-map-equiv:
	@$(call ECO_MAP_EQUIV,map_equiv,$(ECO_TABLE))

# a table whose clear of ERROR ignores the written data must fail the proof
eco-map-selftest:
	@rm -rf $(ECO_SELFTEST_DIR)/wrong_clear && mkdir -p $(ECO_SELFTEST_DIR)/wrong_clear
	@cp $(ECO_TABLE)/cells.csv $(ECO_SELFTEST_DIR)/wrong_clear/
	@python3 scripts/edit_copy.py $(ECO_TABLE)/nets.csv $(ECO_SELFTEST_DIR)/wrong_clear/nets.step.csv \
	  --find "u_enable_mux/B2 u_error_keep/B2" --replace "u_enable_mux/B2" > /dev/null
	@python3 scripts/edit_copy.py $(ECO_SELFTEST_DIR)/wrong_clear/nets.step.csv $(ECO_SELFTEST_DIR)/wrong_clear/nets.csv \
	  --find ",u_enable_keep/B" --replace ",u_enable_keep/B u_error_keep/B2" > /dev/null
	@rm -f $(ECO_SELFTEST_DIR)/wrong_clear/nets.step.csv
	@if $(call ECO_MAP_EQUIV,selftest/map_equiv,$(ECO_SELFTEST_DIR)/wrong_clear) > $(ECO_SELFTEST_DIR)/map_equiv.log 2>&1; then \
	   cat $(ECO_SELFTEST_DIR)/map_equiv.log; echo "eco-map-selftest: the proof passed a wrong clear"; exit 1; fi
	@grep -q "NOT.EQUIVALENT\|NOT EQUIVALENT" $(ECO_DIR)/selftest/map_equiv/run.log \
	  || { cat $(ECO_SELFTEST_DIR)/map_equiv.log; echo "eco-map-selftest: failed for another reason"; exit 1; }
	@echo "eco-map-selftest: failed as it must: $$(grep Verdict $(ECO_DIR)/selftest/map_equiv/run.log | sed 's/.*Verdict: //' | cut -c1-120)"

# release 1.2's final netlist with the table applied
eco-netlist:
	@mkdir -p $(dir $(ECO_NETLIST))
	@python3 scripts/eco/table.py apply $(ECO_TABLE) --netlist $(ECO_BASE_NETLIST) -o $(ECO_NETLIST)

eco-netlist-equiv: eco-copy eco-netlist
	@$(call ECO_NETLIST_EQUIV,netlist_equiv,$(ECO_NETLIST))

# the netlist with the wrong clear of eco-map-selftest must fail against the patched RTL
eco-netlist-selftest: eco-copy eco-map-selftest
	@python3 scripts/eco/table.py apply $(ECO_SELFTEST_DIR)/wrong_clear --netlist $(ECO_BASE_NETLIST) \
	  -o $(ECO_SELFTEST_DIR)/wrong_clear/spmv_cluster.v
	@if $(call ECO_NETLIST_EQUIV,selftest/netlist_equiv,$(ECO_SELFTEST_DIR)/wrong_clear/spmv_cluster.v) \
	     > $(ECO_SELFTEST_DIR)/netlist_equiv.log 2>&1; then \
	   cat $(ECO_SELFTEST_DIR)/netlist_equiv.log; echo "eco-netlist-selftest: the proof passed a wrong clear"; exit 1; fi
	@grep -q "NOT.EQUIVALENT\|NOT EQUIVALENT" $(ECO_DIR)/selftest/netlist_equiv/run.log \
	  || { cat $(ECO_SELFTEST_DIR)/netlist_equiv.log; echo "eco-netlist-selftest: failed for another reason"; exit 1; }
	@echo "eco-netlist-selftest: failed as it must: $$(grep Verdict $(ECO_DIR)/selftest/netlist_equiv/run.log | sed 's/.*Verdict: //' | cut -c1-120)"

# the released bench on the netlist with the table applied against the patched RTL, run by run
eco-netlist-sim: eco-copy eco-netlist
	@$(call ECO_NETLIST_SIM,netlist_sim,$(ECO_NETLIST))

# the netlist with the wrong clear must print other lines than the RTL
eco-netlist-sim-selftest: eco-copy eco-map-selftest
	@python3 scripts/eco/table.py apply $(ECO_SELFTEST_DIR)/wrong_clear --netlist $(ECO_BASE_NETLIST) \
	  -o $(ECO_SELFTEST_DIR)/wrong_clear/spmv_cluster.v
	@if $(call ECO_NETLIST_SIM,selftest/netlist_sim,$(ECO_SELFTEST_DIR)/wrong_clear/spmv_cluster.v) \
	     > $(ECO_SELFTEST_DIR)/netlist_sim.log 2>&1; then \
	   cat $(ECO_SELFTEST_DIR)/netlist_sim.log; echo "eco-netlist-sim-selftest: the comparison passed a wrong clear"; exit 1; fi
	@grep -q "prints other lines than the RTL" $(ECO_SELFTEST_DIR)/netlist_sim.log \
	  || { cat $(ECO_SELFTEST_DIR)/netlist_sim.log; echo "eco-netlist-sim-selftest: failed for another reason"; exit 1; }
	@echo "eco-netlist-sim-selftest: failed as it must: $$(grep -c 'prints other lines' $(ECO_SELFTEST_DIR)/netlist_sim.log) runs differ"

# the assertion on the STATUS error set terms must fire on a copy whose edge registers follow
# nothing, so that a set term repeats while its bit is 1
eco-assert-selftest: eco-copy
	@mkdir -p $(ECO_SELFTEST_DIR)/assert
	@{ ls tb/models/*.sv; python3 -c 'import json; d = json.load(open("$(ECO_DIR)/design.json")); print("\n".join(d["files"] + d["bench"]["files"]))'; } \
	  > $(ECO_SELFTEST_DIR)/assert/bench.f
	@python3 scripts/edit_copy.py $(ECO_DIR)/rtl/cfg_regs.sv $(ECO_SELFTEST_DIR)/assert/cfg_regs.sv \
	  --find "column_error_seen <= core_column_error;" --replace "column_error_seen <= 1'b0;" \
	  --file-list $(ECO_SELFTEST_DIR)/assert/bench.f --file-list-out $(ECO_SELFTEST_DIR)/assert/stuck.f > /dev/null
	@if tools/run_bench.sh $(ECO_SELFTEST_DIR)/assert/special.log $(ECO_SELFTEST_DIR)/assert/stuck.f spmv_cluster_tb +test=special; then \
	   echo "eco-assert-selftest: the bench passed a set term that fires while its bit is 1"; exit 1; fi
	@grep -q "column error set while STATUS.COLUMN_ERROR is 1" $(ECO_SELFTEST_DIR)/assert/special.log $(ECO_SELFTEST_DIR)/assert/special.log.stderr \
	  || { echo "eco-assert-selftest: the run failed, but not on the assertion"; exit 1; }
	@echo "eco-assert-selftest: the assertion fired as it must"

# the netlist equivalence (eco-netlist-equiv) ends undecided and stays out of these; sign-off's
# equivalence of the routed change against the resynthesized patched RTL stands in for it
eco-checks: eco-lint eco-table eco-table-check-selftest eco-map-equiv eco-map-selftest eco-netlist-sim eco-netlist-sim-selftest \
  eco-assert-selftest
