# release 1.3: the error interrupt in metal only, on the rebuilt and base-checked top of
# release 1.2. The patched constraints are read by running the layout scripts inside the
# patched copy (build/eco/error_irq), which holds a link to flow/.

ECO_MAPPING := eco/error_irq/cells.csv eco/error_irq/nets.csv
ECO_PATCH_FILES = $(wildcard eco/error_irq/*.patch)
IRQ_DIR := build/spmv_cluster_irq
IRQ_FINAL := $(IRQ_DIR)/final
IRQ_ENV = MACRO_LEFS=$(CURDIR)/$(TILE_VIEW_DIR)/spmv_tile.lef MACRO_SLOW_LIBS= TILE_VIEW_DIR=$(CURDIR)/$(TILE_VIEW_DIR) \
  SDC_TEST_CONTROLS=held
IN_ECO_COPY = cd $(ECO_DIR) && ln -sfn $(CURDIR)/flow flow &&

.PHONY: irq-synth irq-route irq-final irq-gds irq-views irq-picture irq-all eco-table-selftest

# the patched RTL, synthesized as the base was: the reference of the changed netlist
$(eval $(call stage_inputs,$(IRQ_DIR)/synth.inputs,$(ECO_PATCH_FILES) $(TOP_RTL) $(TILE_VIEW_FILES) tools/synth.tcl flow/platform.tcl constraints/spmv_cluster.sdc,$(SYNTH_EFFORT)))
$(IRQ_DIR)/synth.v: $(IRQ_DIR)/synth.inputs
	@$(MAKE) --no-print-directory eco-copy
	@echo "synthesis of the patched spmv_cluster"
	@SYNTH_TOP=spmv_cluster SYNTH_OUT=$(IRQ_DIR) SYNTH_FILES="$$(ls $(ECO_DIR)/rtl/*.sv | sort)" SYNTH_BLACKBOXES=spmv_tile \
	 SYNTH_MACRO_LIBS=$(TILE_VIEW_DIR)/spmv_tile_slow.lib SYNTH_SDC=$(ECO_DIR)/constraints/spmv_cluster.sdc SYNTH_EFFORT=$(SYNTH_EFFORT) \
	 $(call run_logged,$(IRQ_DIR)/synth.log,$(GATESYN) tools/synth.tcl)
	@python3 scripts/vt_share.py $@

# connections of the table on the base's final database, and routing of the changed nets
# alone; the base check runs first, so that the change is laid on the released base
$(eval $(call stage_inputs,$(IRQ_DIR)/route.inputs,$(TOP_FINAL)/spmv_cluster.odb $(ECO_MAPPING) $(TOP_COMMON) flow/eco_route.tcl flow/eco_splice.py,))
$(IRQ_DIR)/eco.def: $(IRQ_DIR)/route.inputs | base-check
	@echo "ECO routing of spmv_cluster_irq"
	@IN_DB=$(TOP_FINAL)/spmv_cluster.odb OUT_DIR=$(IRQ_DIR) ECO_CELLS=eco/error_irq/cells.csv ECO_NETS=eco/error_irq/nets.csv $(TOP_ENV) \
	 $(call run_logged,$(IRQ_DIR)/route.log,$(LAYOUT) flow/eco_route.tcl)
	@grep -h "^eco:" $(IRQ_DIR)/route.log
	@grep -h "Total wire length on LAYER" $(IRQ_DIR)/route.log | tail -n 10 > $(IRQ_DIR)/route_layers.txt
	@$(call run_logged,$(IRQ_DIR)/splice.log,python3 flow/eco_splice.py --into $(IRQ_DIR)/patched.def \
	  --routed $(IRQ_DIR)/routed_nets.def --nets $(IRQ_DIR)/nets.txt --out $@)
	@cat $(IRQ_DIR)/splice.log

$(IRQ_DIR)/nets.txt $(IRQ_DIR)/core.txt: $(IRQ_DIR)/eco.def

# the spliced layout read back, then the base's final stage in the patched copy: database,
# DEF and netlist before extraction, SPEF, and timing at every corner
$(eval $(call stage_inputs,$(IRQ_DIR)/read.inputs,$(IRQ_DIR)/eco.def $(LAYOUT_COMMON) flow/eco_read.tcl,))
$(IRQ_DIR)/eco_routed.odb: $(IRQ_DIR)/read.inputs
	@IN_DEF=$(IRQ_DIR)/eco.def IN_CORE=$(IRQ_DIR)/core.txt OUT_DB=$@ $(TOP_ENV) \
	 $(call run_logged,$(IRQ_DIR)/read.log,$(LAYOUT) flow/eco_read.tcl)

$(eval $(call stage_inputs,$(IRQ_DIR)/final.inputs,$(IRQ_DIR)/eco_routed.odb $(ECO_PATCH_FILES) $(TOP_COMMON) flow/top_final.tcl,))
$(IRQ_FINAL)/spmv_cluster.odb: $(IRQ_DIR)/final.inputs
	@$(MAKE) --no-print-directory eco-copy
	@echo "final views of spmv_cluster_irq"
	@mkdir -p $(IRQ_FINAL)
	@$(IN_ECO_COPY) IN_DB=$(CURDIR)/$(IRQ_DIR)/eco_routed.odb OUT_DIR=$(CURDIR)/$(IRQ_FINAL) $(IRQ_ENV) TIMING_CORNERS="slow typical fast" \
	 $(call run_logged,$(CURDIR)/$(IRQ_DIR)/final.log,$(LAYOUT) flow/top_final.tcl)
	@grep -h "^final:\|^worst slack\|^tns" $(IRQ_DIR)/final.log
	@python3 scripts/vt_share.py $(IRQ_FINAL)/spmv_cluster.v
IRQ_FINAL_FILES := $(addprefix $(IRQ_FINAL)/spmv_cluster,.def .v $(foreach corner,$(CORNERS),_$(corner).spef))
$(IRQ_FINAL_FILES): $(IRQ_FINAL)/spmv_cluster.odb

# GDS streamed from the DEF written before extraction
$(eval $(call stage_inputs,$(IRQ_DIR)/gds.inputs,$(IRQ_FINAL)/spmv_cluster.def $(TILE_FINAL)/spmv_tile.gds $(TILE_FINAL)/spmv_tile.lef flow/top_merge_gds.py,$(TOP_LEFS) $(TILE_CELL_GDS)))
$(IRQ_FINAL)/spmv_cluster.gds: $(IRQ_DIR)/gds.inputs
	@echo "GDS of spmv_cluster_irq"
	@$(call run_logged,$(IRQ_DIR)/gds.log,$(PYTHON_EXE) flow/top_merge_gds.py --def $(IRQ_FINAL)/spmv_cluster.def --top spmv_cluster \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(TOP_LEFS)) \
	  $(addprefix --gds ,$(TOP_GDS_INPUTS)) --abstract 'fakeram_*' --out $@)
	@grep -h "^merge:" $(IRQ_DIR)/gds.log

# timing views, a session a corner, and the constraints by mode, all from the patched copy
$(eval $(call stage_inputs,$(IRQ_FINAL)/views.inputs,$(IRQ_FINAL)/spmv_cluster.odb $(foreach corner,$(CORNERS),$(IRQ_FINAL)/spmv_cluster_$(corner).spef) $(ECO_PATCH_FILES) $(TOP_COMMON) flow/top_abstract.tcl flow/write_mode_sdc.tcl,))
$(IRQ_FINAL)/views.stamp: $(IRQ_FINAL)/views.inputs
	@$(MAKE) --no-print-directory eco-copy
	@echo "abstract of spmv_cluster_irq"
	@for corner in $(CORNERS); do \
	  ($(IN_ECO_COPY) IN_DB=$(CURDIR)/$(IRQ_FINAL)/spmv_cluster.odb IN_SPEF=$(CURDIR)/$(IRQ_FINAL)/spmv_cluster_$$corner.spef CORNER=$$corner \
	  OUT_LIB=$(CURDIR)/$(IRQ_FINAL)/spmv_cluster_$$corner.lib OUT_LEF=$(CURDIR)/$(IRQ_FINAL)/spmv_cluster.lef $(IRQ_ENV) SDC_NO_DRIVER=1 \
	  $(call run_logged,$(CURDIR)/$(IRQ_FINAL)/abstract_$$corner.log,$(LAYOUT) flow/top_abstract.tcl)) || exit 1; \
	done
	@for mode in $(MODES); do \
	  ($(IN_ECO_COPY) LEVEL=spmv_cluster IN_DB=$(CURDIR)/$(IRQ_FINAL)/spmv_cluster.odb SIGNOFF_MODE=$$mode \
	  OUT_SDC=$(CURDIR)/$(IRQ_FINAL)/spmv_cluster_$$mode.sdc $(IRQ_ENV) \
	  $(call run_logged,$(CURDIR)/$(IRQ_FINAL)/sdc_$$mode.log,$(LAYOUT) flow/write_mode_sdc.tcl)) || exit 1; \
	done
	@touch $@

# the change marked on the top, drawn by KLayout
$(eval $(call stage_inputs,$(IRQ_DIR)/picture.inputs,$(IRQ_FINAL)/spmv_cluster.gds $(IRQ_FINAL)/spmv_cluster.def $(TOP_FINAL)/spmv_cluster.def $(IRQ_DIR)/nets.txt eco/error_irq/cells.csv scripts/eco_picture.py,))
doc/images/spmv_cluster_irq.png: $(IRQ_DIR)/picture.inputs
	@$(call run_logged,$(IRQ_DIR)/picture.log,$(PYTHON_EXE) scripts/eco_picture.py --gds $(IRQ_FINAL)/spmv_cluster.gds \
	  --def $(IRQ_FINAL)/spmv_cluster.def --base $(TOP_FINAL)/spmv_cluster.def --cells eco/error_irq/cells.csv --nets $(IRQ_DIR)/nets.txt --out $@)

irq-synth: $(IRQ_DIR)/synth.v
irq-route: $(IRQ_DIR)/eco.def
irq-final: $(IRQ_FINAL)/spmv_cluster.odb
irq-gds: $(IRQ_FINAL)/spmv_cluster.gds
irq-views: $(IRQ_FINAL)/views.stamp
irq-picture: doc/images/spmv_cluster_irq.png
irq-all: irq-synth irq-gds irq-views irq-picture

# the table check on bad tables: a missing instance, one of the wrong kind and a tap that is
# not found must each stop the ECO stage with its own message, as must the table itself laid
# again on the changed top, whose spares it has taken
ECO_TABLE_SELFTEST_DIR := $(IRQ_DIR)/table_selftest
eco-table-selftest: $(TOP_FINAL)/spmv_cluster.odb $(IRQ_DIR)/eco_routed.odb
	@rm -rf $(ECO_TABLE_SELFTEST_DIR) && mkdir -p $(ECO_TABLE_SELFTEST_DIR)
	@failed=0; \
	 for case in missing used kind tap; do \
	   python3 scripts/eco_bad_table.py $$case eco/error_irq/cells.csv eco/error_irq/nets.csv $(ECO_TABLE_SELFTEST_DIR)/$$case; \
	   database=$(TOP_FINAL)/spmv_cluster.odb; \
	   if [ $$case = used ]; then database=$(IRQ_DIR)/eco_routed.odb; fi; \
	   if IN_DB=$$database OUT_DIR=$(ECO_TABLE_SELFTEST_DIR)/$$case ECO_CHECK_ONLY=1 \
	      ECO_CELLS=$(ECO_TABLE_SELFTEST_DIR)/$$case/cells.csv ECO_NETS=$(ECO_TABLE_SELFTEST_DIR)/$$case/nets.csv $(TOP_ENV) \
	      $(LAYOUT) flow/eco_route.tcl > $(ECO_TABLE_SELFTEST_DIR)/$$case.log 2>&1; then \
	     echo "eco-table-selftest: the $$case table passed"; failed=1; \
	   elif grep -q "ECO CHECK FAILED:.*$$(cat $(ECO_TABLE_SELFTEST_DIR)/$$case/expect)" $(ECO_TABLE_SELFTEST_DIR)/$$case.log; then \
	     echo "eco-table-selftest: $$case failed as it must: $$(grep -h 'ECO CHECK FAILED' $(ECO_TABLE_SELFTEST_DIR)/$$case.log)"; \
	   else echo "eco-table-selftest: $$case failed for another reason"; tail -n 5 $(ECO_TABLE_SELFTEST_DIR)/$$case.log; failed=1; fi; \
	 done; \
	 test $$failed -eq 0
