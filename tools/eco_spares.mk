# release 1.3 after the change: the reach of the spare cells left, the spare table of the
# changed top and the constraint report of the change. None of these starts a layout run;
# they read the changed top's final files as they stand and fail where one is missing.

IRQ_REACH_DIR := $(VERIFY_DIR)/spare_reach_irq
IRQ_REACH_ENV = LEVEL=spmv_cluster IN_DB=$(CURDIR)/$(IRQ_FINAL)/spmv_cluster.odb REACH_UM=$(TOP_REACH_UM) \
  USED_CELLS=$(CURDIR)/eco/error_irq/cells.csv MACRO_LEFS=$(CURDIR)/$(TILE_VIEW_DIR)/spmv_tile.lef \
  MACRO_SLOW_LIBS=$(CURDIR)/$(TILE_VIEW_DIR)/spmv_tile_slow.lib SDC_TEST_CONTROLS=held
IRQ_SPARE_TABLE := doc/generated/spare_cells_1_3.rst
IRQ_SPARE_ARGS = --tile $(SPARE_TILE_DEF) --top $(IRQ_FINAL)/spmv_cluster.def --netlist $(IRQ_FINAL)/spmv_cluster.v

.PHONY: spare-reach-irq spare-reach-irq-selftest spare-table-irq spare-table-irq-selftest eco-constraints \
  eco-constraints-selftest

# reach of the changed top's groups, each taken over its unused cells, in the patched copy
spare-reach-irq:
	@$(MAKE) --no-print-directory eco-copy
	@mkdir -p $(IRQ_REACH_DIR)
	@($(IN_ECO_COPY) $(IRQ_REACH_ENV) $(LAYOUT) $(CURDIR)/scripts/spare_reach.tcl) > $(IRQ_REACH_DIR)/spmv_cluster_irq.log 2>&1; \
	 status=$$?; grep -h "^reach:" $(IRQ_REACH_DIR)/spmv_cluster_irq.log; \
	 grep -q "^reach: PASS" $(IRQ_REACH_DIR)/spmv_cluster_irq.log && test $$status -eq 0

# without the group that alone reaches the most cells, as the passing run names it
spare-reach-irq-selftest: spare-reach-irq
	@group=$$(sed -n 's/^reach: \(spare_[a-z]*_[0-9]*\) alone reaches.*/\1/p' $(IRQ_REACH_DIR)/spmv_cluster_irq.log); \
	 test -n "$$group" || { echo "selftest spare-reach-irq: no group reaches cells alone"; exit 1; }; \
	 if ($(IN_ECO_COPY) $(IRQ_REACH_ENV) REMOVE_GROUP=$$group $(LAYOUT) $(CURDIR)/scripts/spare_reach.tcl) \
	     > $(IRQ_REACH_DIR)/selftest.log 2>&1; then \
	   echo "selftest spare-reach-irq: passed without $$group"; exit 1; \
	 elif grep -q "^reach: FAIL .* beyond" $(IRQ_REACH_DIR)/selftest.log; then \
	   echo "spare-reach-irq-selftest: failed as it must without $$group: $$(grep -h 'beyond' $(IRQ_REACH_DIR)/selftest.log)"; \
	 else echo "selftest spare-reach-irq: failed for another reason"; tail -n 5 $(IRQ_REACH_DIR)/selftest.log; exit 1; fi

spare-table-irq: spare-reach-irq
	@python3 scripts/spare_table.py $(IRQ_SPARE_ARGS) --cells eco/error_irq/cells.csv \
	  --reach $(IRQ_REACH_DIR)/spmv_cluster_irq.log --out $(IRQ_SPARE_TABLE)

# the table on bad inputs, each of which must fail for its own reason: a row left out of the
# mapping, a row of the wrong kind, release 1.2's netlist, in which nothing is wired, a failed
# reach check and one that counted the used spares too
IRQ_SPARE_SELFTEST_DIR := build/spare_selftest_irq

spare-table-irq-selftest:
	@rm -rf $(IRQ_SPARE_SELFTEST_DIR) && mkdir -p $(IRQ_SPARE_SELFTEST_DIR)
	@python3 scripts/spare_table.py $(IRQ_SPARE_ARGS) --cells eco/error_irq/cells.csv --reach $(IRQ_REACH_DIR)/spmv_cluster_irq.log \
	  --out $(IRQ_SPARE_SELFTEST_DIR)/good.rst > $(IRQ_SPARE_SELFTEST_DIR)/good.log 2>&1 \
	  || { echo "selftest spare-table-irq: failed the changed top"; cat $(IRQ_SPARE_SELFTEST_DIR)/good.log; exit 1; }
	@grep -v '^u_read_next,' eco/error_irq/cells.csv > $(IRQ_SPARE_SELFTEST_DIR)/row_left_out.csv
	@sed 's/^u_error_n,INV,/u_error_n,NAND2,/' eco/error_irq/cells.csv > $(IRQ_SPARE_SELFTEST_DIR)/wrong_kind.csv
	@sed 's/^reach: PASS.*/reach: FAIL 1 problems/' $(IRQ_REACH_DIR)/spmv_cluster_irq.log > $(IRQ_SPARE_SELFTEST_DIR)/failed_reach.txt
	@grep -v '^reach: [0-9]* used spares left out' $(IRQ_REACH_DIR)/spmv_cluster_irq.log > $(IRQ_SPARE_SELFTEST_DIR)/all_cells_reach.txt
	@for copy in row_left_out.csv wrong_kind.csv; do \
	   ! cmp -s eco/error_irq/cells.csv $(IRQ_SPARE_SELFTEST_DIR)/$$copy || { echo "selftest spare-table-irq: $$copy is unchanged"; exit 1; }; \
	 done
	@failed=0; \
	 check() { \
	   name=$$1; reason=$$2; shift 2; \
	   if python3 scripts/spare_table.py "$$@" --out $(IRQ_SPARE_SELFTEST_DIR)/$$name.rst > $(IRQ_SPARE_SELFTEST_DIR)/$$name.log 2>&1; then \
	     echo "selftest spare-table-irq $$name: passed a bad input"; failed=1; \
	   elif grep -q "FAIL.*$$reason" $(IRQ_SPARE_SELFTEST_DIR)/$$name.log; then \
	     echo "selftest spare-table-irq $$name: failed as it must: $$(grep -h "FAIL.*$$reason" $(IRQ_SPARE_SELFTEST_DIR)/$$name.log | head -n 1)"; \
	   else echo "selftest spare-table-irq $$name: failed for another reason"; cat $(IRQ_SPARE_SELFTEST_DIR)/$$name.log; failed=1; fi; \
	   test ! -e $(IRQ_SPARE_SELFTEST_DIR)/$$name.rst || { echo "selftest spare-table-irq $$name: wrote a table"; failed=1; }; \
	 }; \
	 check row_left_out "spare_cfg_01_oai22 is wired by the change" $(IRQ_SPARE_ARGS) \
	   --cells $(IRQ_SPARE_SELFTEST_DIR)/row_left_out.csv --reach $(IRQ_REACH_DIR)/spmv_cluster_irq.log; \
	 check wrong_kind "u_error_n is a NAND2 on spare_cfg_03_inv_0" $(IRQ_SPARE_ARGS) \
	   --cells $(IRQ_SPARE_SELFTEST_DIR)/wrong_kind.csv --reach $(IRQ_REACH_DIR)/spmv_cluster_irq.log; \
	 check base_netlist "which the changed netlist leaves as its group left it" $(IRQ_SPARE_ARGS:$(IRQ_FINAL)/spmv_cluster.v=$(TOP_FINAL)/spmv_cluster.v) \
	   --cells eco/error_irq/cells.csv --reach $(IRQ_REACH_DIR)/spmv_cluster_irq.log; \
	 check reach_failed "the reach check failed" $(IRQ_SPARE_ARGS) \
	   --cells eco/error_irq/cells.csv --reach $(IRQ_SPARE_SELFTEST_DIR)/failed_reach.txt; \
	 check reach_all_cells "the reach check left out no used spares" $(IRQ_SPARE_ARGS) \
	   --cells eco/error_irq/cells.csv --reach $(IRQ_SPARE_SELFTEST_DIR)/all_cells_reach.txt; \
	 test $$failed -eq 0 && echo "spare-table-irq-selftest: every bad input failed"

# the used flops, their gate and the new paths timed with no exception, in each mode at SS
# and FF: by the flow's timer on the final database with the patched constraints, and by
# OpenSTA on the hand-off netlist and mode constraints, with the clock gate read as flat
# timing reads it and, at SS, once more with the kit's clock gate as it is, to show what a
# plain OpenSTA session makes of the tied gate. That last run is reported, not judged.
IRQ_CONSTRAINTS_DIR := $(IRQ_DIR)/constraints
IRQ_CONSTRAINTS_CORNERS := slow fast
irq_constraints_common = SIGNOFF_MODE=$(1) CORNER=$(2) IN_SPEF=$(CURDIR)/$(IRQ_FINAL)/spmv_cluster_$(2).spef \
  ECO_CELLS=$(CURDIR)/eco/error_irq/cells.csv OUT_SDC=$(CURDIR)/$(IRQ_CONSTRAINTS_DIR)/$(3).sdc
irq_constraints_layout = $(call irq_constraints_common,$(1),$(2),$(3)) IN_DB=$(CURDIR)/$(IRQ_FINAL)/spmv_cluster.odb $(IRQ_ENV) \
  $(LAYOUT) $(CURDIR)/scripts/eco_constraints.tcl > $(CURDIR)/$(IRQ_CONSTRAINTS_DIR)/$(3).log 2>&1
irq_constraints_sta = $(call irq_constraints_common,$(1),$(2),$(3)) NETLIST=$(CURDIR)/$(IRQ_FINAL)/spmv_cluster.v \
  MODE_SDC=$(CURDIR)/$(IRQ_FINAL)/spmv_cluster_$(1).sdc TILE_VIEW_DIR=$(CURDIR)/$(TILE_VIEW_DIR) $(4) \
  $(STA) -no_init -no_splash -exit $(CURDIR)/scripts/eco_constraints.tcl > $(CURDIR)/$(IRQ_CONSTRAINTS_DIR)/$(3).log 2>&1

eco-constraints:
	@$(MAKE) --no-print-directory eco-copy
	@mkdir -p $(IRQ_CONSTRAINTS_DIR) && rm -rf $(addprefix $(IRQ_CONSTRAINTS_DIR)/,layout_* sta_* liberty)
	@failed=0; \
	 for mode in $(MODES); do \
	   for corner in $(IRQ_CONSTRAINTS_CORNERS); do \
	     ($(IN_ECO_COPY) $(call irq_constraints_layout,$$mode,$$corner,layout_$${mode}_$$corner)) || failed=1; \
	     ($(IN_ECO_COPY) $(call irq_constraints_sta,$$mode,$$corner,sta_$${mode}_$$corner,CLOCK_GATE_COPY=$(CURDIR)/$(IRQ_CONSTRAINTS_DIR)/liberty)) || failed=1; \
	   done; \
	   ($(IN_ECO_COPY) $(call irq_constraints_sta,$$mode,slow,sta_kit_$${mode}_slow,)); \
	 done; \
	 for log in $(IRQ_CONSTRAINTS_DIR)/*.log; do \
	   run=$$(basename $$log .log); \
	   case $$run in release_1_2_*) continue;; esac; \
	   grep -h "^constraints:" $$log > $(IRQ_CONSTRAINTS_DIR)/$$run.txt; \
	   tail -n 1 $(IRQ_CONSTRAINTS_DIR)/$$run.txt | grep -q "^constraints: \(PASS\|FAIL [0-9]* problems\)" \
	     || { echo "eco-constraints: $$run ended without a verdict"; failed=1; }; \
	   echo "eco-constraints $$run: $$(tail -n 1 $(IRQ_CONSTRAINTS_DIR)/$$run.txt)"; \
	 done; \
	 test $$failed -eq 0

# release 1.2's constraints, which hold the spare flops' outputs in function and the spare
# gates' enables in shift, on the changed top: both modes must fail on the used group
eco-constraints-selftest:
	@mkdir -p $(IRQ_CONSTRAINTS_DIR)
	@failed=0; \
	 for mode in $(MODES); do \
	   case $$mode in func) reason="spare_cfg_03_dff_0/QN held at 0";; shift) reason="spare_cfg_03_gate/ENA held at 1";; esac; \
	   if $(call irq_constraints_layout,$$mode,slow,release_1_2_$$mode); then \
	     echo "selftest eco-constraints $$mode: release 1.2's constraints passed"; failed=1; \
	   elif grep -q "^constraints: FAIL $$reason" $(IRQ_CONSTRAINTS_DIR)/release_1_2_$$mode.log; then \
	     echo "selftest eco-constraints $$mode: failed as it must: $$(grep -h "FAIL $$reason" $(IRQ_CONSTRAINTS_DIR)/release_1_2_$$mode.log)"; \
	   else echo "selftest eco-constraints $$mode: failed for another reason"; tail -n 5 $(IRQ_CONSTRAINTS_DIR)/release_1_2_$$mode.log; failed=1; fi; \
	 done; \
	 test $$failed -eq 0 && echo "eco-constraints-selftest: release 1.2's constraints failed in every mode"
