FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export NUM_THREADS ?= 4
SYNTH_EFFORT ?= medium
GATESYN ?= gatesyn
LAYPNR ?= laypnr
SIGNOFF ?= signoff
LAYOUT = $(LAYPNR) -threads $(NUM_THREADS) -exit
OPENROAD ?= openroad
PYTHON_EXE ?= python3

TILE_DIR := build/spmv_tile
TOP_DIR := build/spmv_cluster
STUB_DIR := build/flow/stub

# the tile's own sources; a stub with its ports stands in until they exist
TILE_OWN_RTL := $(if $(wildcard rtl/spmv_tile.sv),rtl/spmv_tile.sv $(wildcard rtl/fp32_*.sv rtl/tile_*.sv),$(STUB_DIR)/spmv_tile.sv)
TILE_RTL := $(TILE_OWN_RTL) rtl/clock_gate.sv
TOP_RTL := $(sort $(wildcard rtl/*.sv) $(TILE_OWN_RTL))

LAYOUT_COMMON := flow/platform.tcl flow/checks.tcl flow/read_design.tcl
CORNERS := slow typical fast

.DELETE_ON_ERROR:
.PHONY: FORCE tile-synth tile-floorplan tile-place tile-early-def tile-early tile-abstract tile-check \
        tile-cts tile-route tile-eco tile-final tile-gds tile-views tile-picture tile-all \
        top-synth top-outline outline-selftest bump-sources top-floorplan top-place top-early-def top-early top-check

# A stage reruns only when the hash of its inputs' contents and settings changes.
# $(call stage_inputs,STAMP,FILES,SETTINGS)
define stage_inputs
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

# $(call run_logged,LOG,COMMAND)
run_logged = $(2) > $(1) 2>&1 || { tail -n 30 $(1); echo "failed: see $(1)"; exit 1; }

# tile

$(eval $(call stage_inputs,$(TILE_DIR)/synth.inputs,$(TILE_RTL) tools/synth.tcl flow/platform.tcl constraints/spmv_tile.sdc,$(SYNTH_EFFORT)))
$(TILE_DIR)/synth.v: $(TILE_DIR)/synth.inputs
	@echo "synthesis of spmv_tile"
	@SYNTH_TOP=spmv_tile SYNTH_OUT=$(TILE_DIR) SYNTH_FILES="$(TILE_RTL)" SYNTH_BLACKBOXES= SYNTH_MACRO_LIBS= \
	 SYNTH_SDC=constraints/spmv_tile.sdc SYNTH_EFFORT=$(SYNTH_EFFORT) \
	 $(call run_logged,$(TILE_DIR)/synth.log,$(GATESYN) tools/synth.tcl)
	@grep -h "FLOW-040" $(TILE_DIR)/synth.log || true
	@python3 scripts/vt_share.py $@

$(eval $(call stage_inputs,$(TILE_DIR)/floorplan.inputs,$(TILE_DIR)/synth.v $(LAYOUT_COMMON) flow/tile_floorplan.tcl flow/tile_pins.tcl flow/scan_swap.tcl constraints/spmv_tile.sdc,))
$(TILE_DIR)/floorplan.odb: $(TILE_DIR)/floorplan.inputs
	@echo "floorplan of spmv_tile"
	@NETLIST=$(TILE_DIR)/synth.v OUT_DB=$@ MACRO_LEFS= MACRO_SLOW_LIBS= SDC_TEST_CONTROLS=free \
	 $(call run_logged,$(TILE_DIR)/floorplan.log,$(LAYOUT) flow/tile_floorplan.tcl)

$(eval $(call stage_inputs,$(TILE_DIR)/place.inputs,$(TILE_DIR)/floorplan.odb $(LAYOUT_COMMON) flow/tile_place.tcl flow/spare_cells.tcl flow/scan_stitch.tcl constraints/spmv_tile.sdc,))
$(TILE_DIR)/placed.odb: $(TILE_DIR)/place.inputs
	@echo "placement of spmv_tile"
	@IN_DB=$(TILE_DIR)/floorplan.odb OUT_DB=$@ OUT_DEF=$(TILE_DIR)/placed.def OUT_NETLIST=$(TILE_DIR)/placed.v \
	 MACRO_LEFS= MACRO_SLOW_LIBS= SDC_TEST_CONTROLS=free \
	 $(call run_logged,$(TILE_DIR)/place.log,$(LAYOUT) flow/tile_place.tcl)
	@grep -h "^worst slack\|^tns" $(TILE_DIR)/place.log
	@python3 scripts/vt_share.py $(TILE_DIR)/placed.v
$(TILE_DIR)/placed.def $(TILE_DIR)/placed.v: $(TILE_DIR)/placed.odb

# abstracts for the top: one LEF, and one timing view per corner, each in a session of its own
# and without the clock port's driver; $(call write_views,DB,SPEF,DIR)
define write_views
@for corner in $(CORNERS); do \
  IN_DB=$(1) IN_SPEF=$(2) CORNER=$$corner OUT_LIB=$(3)/spmv_tile_$$corner.lib OUT_LEF=$(3)/spmv_tile.lef \
  MACRO_LEFS= MACRO_SLOW_LIBS= SDC_NO_DRIVER=1 SDC_TEST_CONTROLS=free \
  $(call run_logged,$(3)/abstract_$$corner.log,$(LAYOUT) flow/tile_abstract.tcl) || exit 1; \
done
@touch $@
endef

# the placed tile's views serve the top until the routed tile exists
$(eval $(call stage_inputs,$(TILE_DIR)/abstract.inputs,$(TILE_DIR)/placed.odb $(LAYOUT_COMMON) flow/tile_abstract.tcl constraints/spmv_tile.sdc,))
$(TILE_DIR)/abstract.stamp: $(TILE_DIR)/abstract.inputs
	@echo "abstract of the placed spmv_tile"
	$(call write_views,$(TILE_DIR)/placed.odb,,$(TILE_DIR))

tile-synth: $(TILE_DIR)/synth.v
tile-floorplan: $(TILE_DIR)/floorplan.odb
tile-place: $(TILE_DIR)/placed.odb
tile-early-def: $(TILE_DIR)/placed.def
tile-abstract: $(TILE_DIR)/abstract.stamp

tile-early: $(TILE_DIR)/placed.def
	@test -f signoff/spmv_tile.toml || { echo "signoff/spmv_tile.toml is missing"; exit 1; }
	$(SIGNOFF) run signoff/spmv_tile.toml --early $<

tile-check: $(TILE_DIR)/placed.odb
	@LEVEL=spmv_tile IN_DB=$< MACRO_LEFS= MACRO_SLOW_LIBS= \
	 $(call run_logged,$(TILE_DIR)/check.log,$(LAYOUT) scripts/check_floorplan.tcl)
	@grep -h "^floorplan" $(TILE_DIR)/check.log

# back end of the tile: clock tree, routing, ECO and final views, timed at the slow and fast corners

TILE_FINAL := $(TILE_DIR)/final
REPAIR_CORNERS := TIMING_CORNERS="slow fast"
TILE_ENV := MACRO_LEFS= MACRO_SLOW_LIBS= SDC_TEST_CONTROLS=free

# laypnr's tree builder: a clock-pin slew of 50 ps at SS keeps the typical corner under its
# 60 ps limit, and skew is bounded, or the builder spends it on timing; 40 ps keeps the port
# registers near the mean arrival that the port budgets count from. set_max_transition
# -clock_path in the session makes it aim at 38.5 ps instead, with 2.5 times the buffers.
TILE_CTS_ARGS := -max_slew 50 -max_skew 40

$(eval $(call stage_inputs,$(TILE_DIR)/cts.inputs,$(TILE_DIR)/placed.odb $(LAYOUT_COMMON) flow/tile_cts.tcl constraints/spmv_tile.sdc,$(TILE_CTS_ARGS)))
$(TILE_DIR)/cts.odb: $(TILE_DIR)/cts.inputs
	@echo "clock tree of spmv_tile"
	@IN_DB=$(TILE_DIR)/placed.odb OUT_DB=$@ $(TILE_ENV) $(REPAIR_CORNERS) CTS_ARGS="$(TILE_CTS_ARGS)" \
	 $(call run_logged,$(TILE_DIR)/cts.log,$(LAYOUT) flow/tile_cts.tcl)
	@grep -h "CTS-0901" $(TILE_DIR)/cts.log
	@grep -h "^worst slack\|^tns" $(TILE_DIR)/cts.log | tail -n 3

$(eval $(call stage_inputs,$(TILE_DIR)/route.inputs,$(TILE_DIR)/cts.odb $(LAYOUT_COMMON) flow/tile_route.tcl constraints/spmv_tile.sdc,))
$(TILE_DIR)/routed.odb: $(TILE_DIR)/route.inputs
	@echo "routing of spmv_tile"
	@IN_DB=$(TILE_DIR)/cts.odb OUT_DB=$@ $(TILE_ENV) $(REPAIR_CORNERS) \
	 $(call run_logged,$(TILE_DIR)/route.log,$(LAYOUT) flow/tile_route.tcl)
	@grep -h "GRT-9010\|^worst slack\|^tns\|DRT-0199\|^antenna" $(TILE_DIR)/route.log | tail -n 6

$(eval $(call stage_inputs,$(TILE_DIR)/eco.inputs,$(TILE_DIR)/routed.odb $(LAYOUT_COMMON) flow/tile_eco.tcl constraints/spmv_tile.sdc,))
$(TILE_DIR)/eco.odb: $(TILE_DIR)/eco.inputs
	@echo "ECO of spmv_tile"
	@IN_DB=$(TILE_DIR)/routed.odb OUT_DB=$@ $(TILE_ENV) $(REPAIR_CORNERS) \
	 $(call run_logged,$(TILE_DIR)/eco.log,$(LAYOUT) flow/tile_eco.tcl)
	@grep -h "^eco:" $(TILE_DIR)/eco.log

# database, DEF, netlist, SDC and one SPEF per corner
$(eval $(call stage_inputs,$(TILE_DIR)/final.inputs,$(TILE_DIR)/eco.odb $(LAYOUT_COMMON) flow/tile_final.tcl constraints/spmv_tile.sdc,))
$(TILE_FINAL)/spmv_tile.odb: $(TILE_DIR)/final.inputs
	@echo "final views of spmv_tile"
	@mkdir -p $(TILE_FINAL)
	@IN_DB=$(TILE_DIR)/eco.odb OUT_DIR=$(TILE_FINAL) $(TILE_ENV) TIMING_CORNERS="slow typical fast" \
	 $(call run_logged,$(TILE_DIR)/final.log,$(LAYOUT) flow/tile_final.tcl)
	@grep -h "^final:\|^worst slack\|^tns" $(TILE_DIR)/final.log
	@python3 scripts/vt_share.py $(TILE_FINAL)/spmv_tile.v
TILE_FINAL_FILES := $(addprefix $(TILE_FINAL)/spmv_tile,.def .v .sdc $(foreach corner,$(CORNERS),_$(corner).spef))
$(TILE_FINAL_FILES): $(TILE_FINAL)/spmv_tile.odb

# GDS: the routed DEF streamed with the platform's layer map, cells from the kit's layouts
TILE_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TILE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
$(eval $(call stage_inputs,$(TILE_DIR)/gds.inputs,$(TILE_FINAL)/spmv_tile.def flow/merge_gds.py,$(TILE_LEFS) $(TILE_CELL_GDS)))
$(TILE_FINAL)/spmv_tile.gds: $(TILE_DIR)/gds.inputs
	@echo "GDS of spmv_tile"
	@$(call run_logged,$(TILE_DIR)/gds.log,$(PYTHON_EXE) flow/merge_gds.py --def $(TILE_FINAL)/spmv_tile.def --top spmv_tile \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(TILE_LEFS)) \
	  $(addprefix --gds ,$(TILE_CELL_GDS)) --out $@)
	@grep -h "^merge:" $(TILE_DIR)/gds.log

# hand-off constraints of a level, one file a mode; $(call write_mode_sdcs,LEVEL,DB,DIR,ENV)
MODES := func shift
define write_mode_sdcs
@for mode in $(MODES); do \
  LEVEL=$(1) IN_DB=$(2) SIGNOFF_MODE=$$mode OUT_SDC=$(3)/$(1)_$$mode.sdc $(4) \
  $(call run_logged,$(3)/sdc_$$mode.log,$(LAYOUT) flow/write_mode_sdc.tcl) || exit 1; \
done
endef

# hand-off abstract of the routed tile, and its constraints by mode
$(eval $(call stage_inputs,$(TILE_FINAL)/views.inputs,$(TILE_FINAL)/spmv_tile.odb $(TILE_FINAL)/spmv_tile_slow.spef $(LAYOUT_COMMON) flow/tile_abstract.tcl flow/write_mode_sdc.tcl constraints/spmv_tile.sdc,))
$(TILE_FINAL)/views.stamp: $(TILE_FINAL)/views.inputs
	@echo "abstract of the routed spmv_tile"
	$(call write_mode_sdcs,spmv_tile,$(TILE_FINAL)/spmv_tile.odb,$(TILE_FINAL),MACRO_LEFS= MACRO_SLOW_LIBS= SDC_TEST_CONTROLS=held)
	$(call write_views,$(TILE_FINAL)/spmv_tile.odb,$(TILE_FINAL)/spmv_tile_slow.spef,$(TILE_FINAL))

# layout picture, drawn by openroad, since laypnr draws none
$(eval $(call stage_inputs,$(TILE_DIR)/picture.inputs,$(TILE_FINAL)/spmv_tile.def flow/tile_picture.tcl,))
doc/images/spmv_tile.png: $(TILE_DIR)/picture.inputs
	@mkdir -p $(@D)
	@QT_QPA_PLATFORM=offscreen IN_DEF=$(TILE_FINAL)/spmv_tile.def OUT_IMAGE=$@ \
	 $(call run_logged,$(TILE_DIR)/picture.log,$(OPENROAD) -no_init -exit flow/tile_picture.tcl)

# the spare groups marked on the GDS, drawn by KLayout
$(eval $(call stage_inputs,$(TILE_DIR)/spare_picture.inputs,$(TILE_FINAL)/spmv_tile.gds $(TILE_FINAL)/spmv_tile.def scripts/spare_picture.py,))
doc/images/spmv_tile_spares.png: $(TILE_DIR)/spare_picture.inputs
	@$(call run_logged,$(TILE_DIR)/spare_picture.log,$(PYTHON_EXE) scripts/spare_picture.py --gds $(TILE_FINAL)/spmv_tile.gds \
	  --def $(TILE_FINAL)/spmv_tile.def --out $@)

tile-cts: $(TILE_DIR)/cts.odb
tile-route: $(TILE_DIR)/routed.odb
tile-eco: $(TILE_DIR)/eco.odb
tile-final: $(TILE_FINAL)/spmv_tile.odb
tile-gds: $(TILE_FINAL)/spmv_tile.gds
tile-views: $(TILE_FINAL)/views.stamp
tile-picture: doc/images/spmv_tile.png doc/images/spmv_tile_spares.png
tile-all: tile-gds tile-views tile-picture

# top, with the tile as a hardened macro: the routed tile's views once they exist
ABSTRACT_SOURCE ?= $(if $(wildcard $(TILE_FINAL)/spmv_tile.odb),final,placed)
ifeq ($(ABSTRACT_SOURCE),final)
TILE_VIEW_DIR := $(TILE_FINAL)
TILE_VIEW_STAMP := $(TILE_FINAL)/views.stamp
else
TILE_VIEW_DIR := $(TILE_DIR)
TILE_VIEW_STAMP := $(TILE_DIR)/abstract.stamp
endif
TILE_VIEW_FILES := $(TILE_VIEW_DIR)/spmv_tile.lef $(foreach corner,$(CORNERS),$(TILE_VIEW_DIR)/spmv_tile_$(corner).lib)
$(TILE_VIEW_FILES): $(TILE_VIEW_STAMP)
TILE_VIEWS := MACRO_LEFS=$(TILE_VIEW_DIR)/spmv_tile.lef MACRO_SLOW_LIBS=$(TILE_VIEW_DIR)/spmv_tile_slow.lib

$(eval $(call stage_inputs,$(TOP_DIR)/synth.inputs,$(TOP_RTL) $(TILE_VIEW_FILES) tools/synth.tcl flow/platform.tcl constraints/spmv_cluster.sdc,$(SYNTH_EFFORT)))
$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.inputs
	@echo "synthesis of spmv_cluster"
	@SYNTH_TOP=spmv_cluster SYNTH_OUT=$(TOP_DIR) SYNTH_FILES="$(TOP_RTL)" SYNTH_BLACKBOXES=spmv_tile \
	 SYNTH_MACRO_LIBS=$(TILE_VIEW_DIR)/spmv_tile_slow.lib SYNTH_SDC=constraints/spmv_cluster.sdc SYNTH_EFFORT=$(SYNTH_EFFORT) \
	 $(call run_logged,$(TOP_DIR)/synth.log,$(GATESYN) tools/synth.tcl)
	@grep -h "FLOW-040" $(TOP_DIR)/synth.log || true
	@python3 scripts/vt_share.py $@

$(eval $(call stage_inputs,$(TOP_DIR)/floorplan.inputs,$(TOP_DIR)/synth.v $(TILE_VIEW_FILES) $(LAYOUT_COMMON) flow/top_floorplan.tcl flow/top_outline.tcl flow/top_pins.tcl flow/top_grid.tcl flow/scan_swap.tcl constraints/spmv_cluster.sdc,))
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.inputs
	@echo "floorplan of spmv_cluster"
	@NETLIST=$(TOP_DIR)/synth.v OUT_DB=$@ $(TILE_VIEWS) SDC_TEST_CONTROLS=free \
	 $(call run_logged,$(TOP_DIR)/floorplan.log,$(LAYOUT) flow/top_floorplan.tcl)

$(eval $(call stage_inputs,$(TOP_DIR)/place.inputs,$(TOP_DIR)/floorplan.odb $(LAYOUT_COMMON) flow/top_place.tcl flow/spare_cells.tcl flow/scan_stitch.tcl constraints/spmv_cluster.sdc,))
$(TOP_DIR)/placed.odb: $(TOP_DIR)/place.inputs
	@echo "placement of spmv_cluster"
	@IN_DB=$(TOP_DIR)/floorplan.odb OUT_DB=$@ OUT_DEF=$(TOP_DIR)/placed.def OUT_NETLIST=$(TOP_DIR)/placed.v \
	 $(TILE_VIEWS) SDC_TEST_CONTROLS=held \
	 $(call run_logged,$(TOP_DIR)/place.log,$(LAYOUT) flow/top_place.tcl)
	@grep -h "^worst slack\|^tns" $(TOP_DIR)/place.log
	@python3 scripts/vt_share.py $(TOP_DIR)/placed.v
$(TOP_DIR)/placed.def $(TOP_DIR)/placed.v: $(TOP_DIR)/placed.odb

# the top's outline, derived again from the synthesized netlist and committed; the floorplan reads it
TOP_OUTLINE_ARGS = --netlist $(TOP_DIR)/synth.v --lef $(TILE_VIEW_DIR)/spmv_tile.lef \
  --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  --limits signoff/spmv_cluster.limits.toml

top-outline: $(TOP_DIR)/synth.v $(TILE_VIEW_FILES)
	@python3 scripts/top_outline.py $(TOP_OUTLINE_ARGS) --out flow/top_outline.tcl

# a tile of 20 um leaves a spine below the SRAM band and its two logic channels
outline-selftest: $(TOP_DIR)/synth.v $(TILE_VIEW_FILES)
	@mkdir -p $(TOP_DIR)/outline_selftest
	@sed 's/^  SIZE \([0-9.]*\) BY [0-9.]* ;/  SIZE \1 BY 20.0 ;/' $(TILE_VIEW_DIR)/spmv_tile.lef > $(TOP_DIR)/outline_selftest/spmv_tile.lef
	@if python3 scripts/top_outline.py $(TOP_OUTLINE_ARGS) --lef $(TOP_DIR)/outline_selftest/spmv_tile.lef \
	    > $(TOP_DIR)/outline_selftest/run.log 2>&1; then echo "selftest top-outline: passed a bad input"; exit 1; \
	 elif grep -q "FAIL.*spine of" $(TOP_DIR)/outline_selftest/run.log; then \
	   echo "selftest top-outline: failed as it must: $$(grep -h FAIL $(TOP_DIR)/outline_selftest/run.log)"; \
	 else echo "selftest top-outline: failed for another reason"; cat $(TOP_DIR)/outline_selftest/run.log; exit 1; fi

top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-place: $(TOP_DIR)/placed.odb
top-early-def: $(TOP_DIR)/placed.def

top-early: $(TOP_DIR)/placed.def
	@test -f signoff/spmv_cluster.toml || { echo "signoff/spmv_cluster.toml is missing"; exit 1; }
	$(SIGNOFF) run signoff/spmv_cluster.toml --early $<

# supply sources of the IR analysis at the die's bumps, from the outline and the M9 straps
BUMP_ARGS := --outline flow/top_outline.tcl --grid flow/top_grid.tcl --out signoff/spmv_cluster.bumps.toml

bump-sources:
	@python3 scripts/bump_sources.py $(BUMP_ARGS)

top-check: $(TOP_DIR)/placed.odb
	@LEVEL=spmv_cluster IN_DB=$< $(TILE_VIEWS) \
	 $(call run_logged,$(TOP_DIR)/check.log,$(LAYOUT) scripts/check_floorplan.tcl)
	@grep -h "^floorplan" $(TOP_DIR)/check.log
	@python3 scripts/bump_sources.py $(BUMP_ARGS) --check --def $(TOP_DIR)/placed.def

# back end of the top: clock tree, routing, ECO and final views, timed at the slow and fast
# corners with the tile's view of each corner

TOP_FINAL := $(TOP_DIR)/final
TOP_COMMON := $(LAYOUT_COMMON) flow/top_read.tcl constraints/spmv_cluster.sdc $(TILE_VIEW_FILES)
TOP_ENV := MACRO_LEFS=$(TILE_VIEW_DIR)/spmv_tile.lef MACRO_SLOW_LIBS= TILE_VIEW_DIR=$(TILE_VIEW_DIR) SDC_TEST_CONTROLS=held

.PHONY: top-cts top-route top-eco top-final top-gds top-views top-picture top-all

$(eval $(call stage_inputs,$(TOP_DIR)/cts.inputs,$(TOP_DIR)/placed.odb $(TOP_COMMON) flow/top_cts.tcl,))
$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.inputs
	@echo "clock tree of spmv_cluster"
	@IN_DB=$(TOP_DIR)/placed.odb OUT_DB=$@ $(TOP_ENV) $(REPAIR_CORNERS) \
	 $(call run_logged,$(TOP_DIR)/cts.log,$(LAYOUT) flow/top_cts.tcl)
	@grep -h "^worst slack\|^tns" $(TOP_DIR)/cts.log | tail -n 3

$(eval $(call stage_inputs,$(TOP_DIR)/route.inputs,$(TOP_DIR)/cts.odb $(TOP_COMMON) flow/top_route.tcl,))
$(TOP_DIR)/routed.odb: $(TOP_DIR)/route.inputs
	@echo "routing of spmv_cluster"
	@IN_DB=$(TOP_DIR)/cts.odb OUT_DB=$@ $(TOP_ENV) $(REPAIR_CORNERS) \
	 $(call run_logged,$(TOP_DIR)/route.log,$(LAYOUT) flow/top_route.tcl)
	@grep -h "GRT-9010\|^worst slack\|^tns\|DRT-0199\|^antenna" $(TOP_DIR)/route.log | tail -n 6

$(eval $(call stage_inputs,$(TOP_DIR)/eco.inputs,$(TOP_DIR)/routed.odb $(TOP_COMMON) flow/top_eco.tcl,))
$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.inputs
	@echo "ECO of spmv_cluster"
	@IN_DB=$(TOP_DIR)/routed.odb OUT_DB=$@ $(TOP_ENV) $(REPAIR_CORNERS) \
	 $(call run_logged,$(TOP_DIR)/eco.log,$(LAYOUT) flow/top_eco.tcl)
	@grep -h "^eco:" $(TOP_DIR)/eco.log

# the same script in shift mode, for the hold of the scan paths
$(eval $(call stage_inputs,$(TOP_DIR)/shift_eco.inputs,$(TOP_DIR)/eco.odb $(TOP_COMMON) flow/top_eco.tcl,))
$(TOP_DIR)/shift_eco.odb: $(TOP_DIR)/shift_eco.inputs
	@echo "shift-mode ECO of spmv_cluster"
	@IN_DB=$(TOP_DIR)/eco.odb OUT_DB=$@ SIGNOFF_MODE=shift $(TOP_ENV) $(REPAIR_CORNERS) \
	 $(call run_logged,$(TOP_DIR)/shift_eco.log,$(LAYOUT) flow/top_eco.tcl)
	@grep -h "^eco:" $(TOP_DIR)/shift_eco.log

# database, DEF, netlist and one SPEF per corner
$(eval $(call stage_inputs,$(TOP_DIR)/final.inputs,$(TOP_DIR)/shift_eco.odb $(TOP_COMMON) flow/top_final.tcl,))
$(TOP_FINAL)/spmv_cluster.odb: $(TOP_DIR)/final.inputs
	@echo "final views of spmv_cluster"
	@mkdir -p $(TOP_FINAL)
	@IN_DB=$(TOP_DIR)/shift_eco.odb OUT_DIR=$(TOP_FINAL) $(TOP_ENV) TIMING_CORNERS="slow typical fast" \
	 $(call run_logged,$(TOP_DIR)/final.log,$(LAYOUT) flow/top_final.tcl)
	@grep -h "^final:\|^worst slack\|^tns" $(TOP_DIR)/final.log
	@python3 scripts/vt_share.py $(TOP_FINAL)/spmv_cluster.v
TOP_FINAL_FILES := $(addprefix $(TOP_FINAL)/spmv_cluster,.def .v $(foreach corner,$(CORNERS),_$(corner).spef))
$(TOP_FINAL_FILES): $(TOP_FINAL)/spmv_cluster.odb

# GDS: kit cells, the tile's own GDS, and the SRAMs as empty cells, since the platform
# ships no layout for them
TOP_LEFS := $(TILE_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE_FINAL)/spmv_tile.lef
TOP_GDS_INPUTS := $(TILE_FINAL)/spmv_tile.gds $(TILE_CELL_GDS)
$(eval $(call stage_inputs,$(TOP_DIR)/gds.inputs,$(TOP_FINAL)/spmv_cluster.def $(TILE_FINAL)/spmv_tile.gds $(TILE_FINAL)/spmv_tile.lef flow/top_merge_gds.py,$(TOP_LEFS) $(TILE_CELL_GDS)))
$(TOP_FINAL)/spmv_cluster.gds: $(TOP_DIR)/gds.inputs
	@echo "GDS of spmv_cluster"
	@$(call run_logged,$(TOP_DIR)/gds.log,$(PYTHON_EXE) flow/top_merge_gds.py --def $(TOP_FINAL)/spmv_cluster.def --top spmv_cluster \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(TOP_LEFS)) \
	  $(addprefix --gds ,$(TOP_GDS_INPUTS)) --abstract 'fakeram_*' --out $@)
	@grep -h "^merge:" $(TOP_DIR)/gds.log

# hand-off abstract and timing views of the routed top, and its constraints by mode
$(eval $(call stage_inputs,$(TOP_FINAL)/views.inputs,$(TOP_FINAL)/spmv_cluster.odb $(foreach corner,$(CORNERS),$(TOP_FINAL)/spmv_cluster_$(corner).spef) $(TOP_COMMON) flow/top_abstract.tcl flow/write_mode_sdc.tcl,))
$(TOP_FINAL)/views.stamp: $(TOP_FINAL)/views.inputs
	@echo "abstract of the routed spmv_cluster"
	@for corner in $(CORNERS); do \
	  IN_DB=$(TOP_FINAL)/spmv_cluster.odb IN_SPEF=$(TOP_FINAL)/spmv_cluster_$$corner.spef CORNER=$$corner \
	  OUT_LIB=$(TOP_FINAL)/spmv_cluster_$$corner.lib OUT_LEF=$(TOP_FINAL)/spmv_cluster.lef $(TOP_ENV) SDC_NO_DRIVER=1 \
	  $(call run_logged,$(TOP_FINAL)/abstract_$$corner.log,$(LAYOUT) flow/top_abstract.tcl) || exit 1; \
	done
	$(call write_mode_sdcs,spmv_cluster,$(TOP_FINAL)/spmv_cluster.odb,$(TOP_FINAL),$(TOP_ENV))
	@touch $@

# layout picture, drawn by openroad, since laypnr draws none
$(eval $(call stage_inputs,$(TOP_DIR)/picture.inputs,$(TOP_FINAL)/spmv_cluster.def $(TILE_FINAL)/spmv_tile.lef flow/top_picture.tcl,))
doc/images/spmv_cluster.png: $(TOP_DIR)/picture.inputs
	@mkdir -p $(@D)
	@QT_QPA_PLATFORM=offscreen IN_DEF=$(TOP_FINAL)/spmv_cluster.def TILE_LEF=$(TILE_FINAL)/spmv_tile.lef OUT_IMAGE=$@ \
	 OUT_ROUTED=doc/images/spmv_cluster_routed.png \
	 $(call run_logged,$(TOP_DIR)/picture.log,$(OPENROAD) -no_init -exit flow/top_picture.tcl)

$(eval $(call stage_inputs,$(TOP_DIR)/spare_picture.inputs,$(TOP_FINAL)/spmv_cluster.gds $(TOP_FINAL)/spmv_cluster.def scripts/spare_picture.py,))
doc/images/spmv_cluster_spares.png: $(TOP_DIR)/spare_picture.inputs
	@$(call run_logged,$(TOP_DIR)/spare_picture.log,$(PYTHON_EXE) scripts/spare_picture.py --gds $(TOP_FINAL)/spmv_cluster.gds \
	  --def $(TOP_FINAL)/spmv_cluster.def --out $@)

top-cts: $(TOP_DIR)/cts.odb
top-route: $(TOP_DIR)/routed.odb
top-eco: $(TOP_DIR)/shift_eco.odb
top-final: $(TOP_FINAL)/spmv_cluster.odb
top-gds: $(TOP_FINAL)/spmv_cluster.gds
top-picture: doc/images/spmv_cluster.png doc/images/spmv_cluster_spares.png
top-views: $(TOP_FINAL)/views.stamp
top-all: top-gds top-views top-picture

# hand-off: integration tables from the final databases, then every view, the routed
# databases, the flat power runs and the notes copied into build/handoff with a manifest

INTEGRATION_DIR := build/integration
HANDOFF_RELEASE ?= 1.7
HANDOFF_DIR := build/handoff
FLAT_POWER_DIR ?= build/power/flat
# the target that writes FLAT_POWER_DIR; empty takes the folder as it stands
HANDOFF_POWER ?= flat-power
INTEGRATION_TILE_ENV := MACRO_LEFS= MACRO_SLOW_LIBS= SDC_TEST_CONTROLS=held
INTEGRATION_TOP_ENV := $(TOP_ENV)
HANDOFF_DOCS = --doc doc/integration.rst $(addprefix --doc ,$(sort $(wildcard doc/generated/*.rst)))

.PHONY: integration-tables handoff handoff-selftest

$(INTEGRATION_DIR)/spmv_tile_outline.tsv: $(TILE_FINAL)/spmv_tile.odb flow/integration_layout.tcl $(LAYOUT_COMMON)
	@mkdir -p $(@D)
	@LEVEL=spmv_tile IN_DB=$< OUT_DIR=$(@D) $(INTEGRATION_TILE_ENV) \
	 $(call run_logged,$(@D)/spmv_tile_layout.log,$(LAYOUT) flow/integration_layout.tcl)

$(INTEGRATION_DIR)/spmv_cluster_outline.tsv: $(TOP_FINAL)/spmv_cluster.odb flow/integration_layout.tcl $(TOP_COMMON)
	@mkdir -p $(@D)
	@LEVEL=spmv_cluster IN_DB=$< OUT_DIR=$(@D) $(INTEGRATION_TOP_ENV) \
	 $(call run_logged,$(@D)/spmv_cluster_layout.log,$(LAYOUT) flow/integration_layout.tcl)

# clock arrival at one corner a session, on that corner's parasitics
$(INTEGRATION_DIR)/spmv_tile_%_arrival.tsv: $(TILE_FINAL)/spmv_tile.odb $(TILE_FINAL)/spmv_tile_%.spef flow/integration_clocks.tcl \
    constraints/spmv_tile.sdc $(LAYOUT_COMMON)
	@mkdir -p $(@D)
	@LEVEL=spmv_tile IN_DB=$< IN_SPEF=$(TILE_FINAL)/spmv_tile_$*.spef CORNER=$* OUT_DIR=$(@D) $(INTEGRATION_TILE_ENV) \
	 $(call run_logged,$(@D)/spmv_tile_$*_clocks.log,$(LAYOUT) flow/integration_clocks.tcl)

$(INTEGRATION_DIR)/spmv_cluster_%_arrival.tsv: $(TOP_FINAL)/spmv_cluster.odb $(TOP_FINAL)/spmv_cluster_%.spef \
    flow/integration_clocks.tcl $(TOP_COMMON)
	@mkdir -p $(@D)
	@LEVEL=spmv_cluster IN_DB=$< IN_SPEF=$(TOP_FINAL)/spmv_cluster_$*.spef CORNER=$* OUT_DIR=$(@D) $(INTEGRATION_TOP_ENV) \
	 $(call run_logged,$(@D)/spmv_cluster_$*_clocks.log,$(LAYOUT) flow/integration_clocks.tcl)

INTEGRATION_TABLES := $(foreach level,spmv_tile spmv_cluster,$(INTEGRATION_DIR)/$(level)_outline.tsv \
  $(foreach corner,$(CORNERS),$(INTEGRATION_DIR)/$(level)_$(corner)_arrival.tsv))

integration-tables: $(INTEGRATION_TABLES) $(TILE_FINAL)/spmv_tile.v $(TOP_FINAL)/spmv_cluster.v $(TILE_FINAL)/views.stamp \
    $(TOP_FINAL)/views.stamp
	@python3 scripts/integration_tables.py --tables $(INTEGRATION_DIR) --out doc/generated \
	  --tile-netlist $(TILE_FINAL)/spmv_tile.v --top-netlist $(TOP_FINAL)/spmv_cluster.v \
	  --tile-sdc $(TILE_FINAL)/spmv_tile_func.sdc --top-sdc $(TOP_FINAL)/spmv_cluster_func.sdc

handoff: tile-gds tile-views top-gds top-views integration-tables $(HANDOFF_POWER)
	@python3 scripts/handoff.py --release $(HANDOFF_RELEASE) --out $(HANDOFF_DIR) --tile $(TILE_FINAL) --top $(TOP_FINAL) \
	  --power $(FLAT_POWER_DIR) --base $(BASE_DIR) $(HANDOFF_DOCS)

# the hand-off on bad inputs, each of which must fail for its own reason: a missing SPEF,
# a typical Liberty view that is the slow one, a load without activity, a missing clock
# table, a tile SPEF without its clock nets, a missing tile database, a tile base that
# differs from its digest in one row and a missing digest; and for a metal-only change, a cell
# moved in its DEF, a moved pin in its LEF, a missing view, no list of changed layers, a base
# layer in that list, the change without its base top, the base's top handed off as the change
# and the base's power handed off with the change. The change is a copy of the final top
# whose netlist, DEF and GDS differ from the base's by a comment or two bytes past the end of
# the library. The digests are written here from the final DEFs, since the committed ones may
# hold another release's base.
HANDOFF_SELFTEST_DIR := build/handoff_selftest
HANDOFF_SELFTEST_MOVED := spare_cfg_01_inv_1

CHANGE_COPY := $(HANDOFF_SELFTEST_DIR)/change

handoff-selftest: $(INTEGRATION_TABLES) top-gds top-views
	@rm -rf $(HANDOFF_SELFTEST_DIR)
	@mkdir -p $(HANDOFF_SELFTEST_DIR)/missing_spef $(HANDOFF_SELFTEST_DIR)/wrong_corner $(HANDOFF_SELFTEST_DIR)/tables \
	  $(HANDOFF_SELFTEST_DIR)/missing_database $(HANDOFF_SELFTEST_DIR)/base $(HANDOFF_SELFTEST_DIR)/moved_base \
	  $(HANDOFF_SELFTEST_DIR)/no_digest $(CHANGE_COPY) $(HANDOFF_SELFTEST_DIR)/change_moved_cell \
	  $(HANDOFF_SELFTEST_DIR)/change_moved_pin $(HANDOFF_SELFTEST_DIR)/change_missing_view
	@for folder in missing_spef wrong_corner missing_database; do \
	  for file in $(TILE_FINAL)/*; do ln -s $(abspath $(TILE_FINAL))/$$(basename $$file) $(HANDOFF_SELFTEST_DIR)/$$folder/; done; \
	done
	@for file in $(TOP_FINAL)/*; do ln -s $(abspath $(TOP_FINAL))/$$(basename $$file) $(CHANGE_COPY)/; done
	@rm $(CHANGE_COPY)/spmv_cluster.v $(CHANGE_COPY)/spmv_cluster.def $(CHANGE_COPY)/spmv_cluster.gds
	@{ cat $(TOP_FINAL)/spmv_cluster.v; echo "// selftest copy"; } > $(CHANGE_COPY)/spmv_cluster.v
	@sed '1a # selftest copy' $(TOP_FINAL)/spmv_cluster.def > $(CHANGE_COPY)/spmv_cluster.def
	@{ cat $(TOP_FINAL)/spmv_cluster.gds; printf '\0\0'; } > $(CHANGE_COPY)/spmv_cluster.gds
	@for folder in change_moved_cell change_moved_pin change_missing_view; do \
	  for file in $(CHANGE_COPY)/*; do ln -s $(abspath $(CHANGE_COPY))/$$(basename $$file) $(HANDOFF_SELFTEST_DIR)/$$folder/; done; \
	done
	@rm $(HANDOFF_SELFTEST_DIR)/missing_database/spmv_tile.odb
	@rm $(HANDOFF_SELFTEST_DIR)/change_missing_view/spmv_cluster_fast.lib $(HANDOFF_SELFTEST_DIR)/change_moved_cell/spmv_cluster.def
	@awk '$$1 == "-" && $$2 == "$(HANDOFF_SELFTEST_MOVED)" {for (i = 3; i < NF; i++) if ($$i == "(") {$$(i + 1) += 216; break}} {print}' \
	  $(CHANGE_COPY)/spmv_cluster.def > $(HANDOFF_SELFTEST_DIR)/change_moved_cell/spmv_cluster.def
	@! cmp -s $(CHANGE_COPY)/spmv_cluster.def $(HANDOFF_SELFTEST_DIR)/change_moved_cell/spmv_cluster.def
	@rm $(HANDOFF_SELFTEST_DIR)/change_moved_pin/spmv_cluster.lef
	@sed '/^  PIN cfg_irq$$/,/^  END cfg_irq$$/ s/RECT  0 /RECT  0.054 /' $(TOP_FINAL)/spmv_cluster.lef \
	  > $(HANDOFF_SELFTEST_DIR)/change_moved_pin/spmv_cluster.lef
	@! cmp -s $(TOP_FINAL)/spmv_cluster.lef $(HANDOFF_SELFTEST_DIR)/change_moved_pin/spmv_cluster.lef
	@printf 'M2\nM3\n' > $(HANDOFF_SELFTEST_DIR)/layers.txt
	@printf 'M2\nGATE\n' > $(HANDOFF_SELFTEST_DIR)/base_layer.txt
	@python3 scripts/base_digest.py write $(TILE_FINAL)/spmv_tile.def $(HANDOFF_SELFTEST_DIR)/base/spmv_tile.digest --release selftest
	@python3 scripts/base_digest.py write $(TOP_FINAL)/spmv_cluster.def $(HANDOFF_SELFTEST_DIR)/base/spmv_cluster.digest --release selftest
	@cp $(HANDOFF_SELFTEST_DIR)/base/spmv_cluster.digest $(HANDOFF_SELFTEST_DIR)/moved_base/
	@sed 's/^\(row 100 .* places \)[0-9a-f]*$$/\10000000000000000/' $(HANDOFF_SELFTEST_DIR)/base/spmv_tile.digest \
	  > $(HANDOFF_SELFTEST_DIR)/moved_base/spmv_tile.digest
	@! cmp -s $(HANDOFF_SELFTEST_DIR)/base/spmv_tile.digest $(HANDOFF_SELFTEST_DIR)/moved_base/spmv_tile.digest
	@rm $(HANDOFF_SELFTEST_DIR)/missing_spef/spmv_tile_typical.spef
	@rm $(HANDOFF_SELFTEST_DIR)/wrong_corner/spmv_tile_typical.lib
	@cp $(TILE_FINAL)/spmv_tile_slow.lib $(HANDOFF_SELFTEST_DIR)/wrong_corner/spmv_tile_typical.lib
	@for load in full partial idle; do \
	  for folder in power power_base power_change; do \
	    mkdir -p $(HANDOFF_SELFTEST_DIR)/$$folder/$$load; \
	    echo "selftest report" > $(HANDOFF_SELFTEST_DIR)/$$folder/$$load/power.rpt; \
	    echo '$$comment selftest $$end' > $(HANDOFF_SELFTEST_DIR)/$$folder/$$load/activity.vcd; \
	  done; \
	  for folder in power power_base; do \
	    echo "bench run: selftest, gate level ($(TOP_FINAL)/spmv_cluster.v)" > $(HANDOFF_SELFTEST_DIR)/$$folder/$$load/run.txt; \
	  done; \
	  echo "bench run: selftest, gate level ($(CHANGE_COPY)/spmv_cluster.v)" > $(HANDOFF_SELFTEST_DIR)/power_change/$$load/run.txt; \
	done
	@rm $(HANDOFF_SELFTEST_DIR)/power/idle/activity.vcd
	@cp $(INTEGRATION_DIR)/*.tsv $(HANDOFF_SELFTEST_DIR)/tables/
	@rm $(HANDOFF_SELFTEST_DIR)/tables/spmv_cluster_fast_arrival.tsv
	@awk 'FNR == NR {if ($$2 ~ /^clknet_/) clock[$$1] = 1; next} /^\*D_NET/ {skip = ($$2 in clock)} !skip {print} /^\*END/ {skip = 0}' \
	  $(TILE_FINAL)/spmv_tile_slow.spef $(TILE_FINAL)/spmv_tile_slow.spef > $(HANDOFF_SELFTEST_DIR)/no_clock_nets.spef
	@failed=0; \
	 check() { \
	   name=$$1; reason=$$2; shift 2; \
	   if "$$@" > $(HANDOFF_SELFTEST_DIR)/$$name.log 2>&1; then echo "selftest handoff $$name: passed a bad input"; failed=1; \
	   elif grep -q "FAIL.*$$reason" $(HANDOFF_SELFTEST_DIR)/$$name.log; then \
	     echo "selftest handoff $$name: failed as it must: $$(grep -h "FAIL.*$$reason" $(HANDOFF_SELFTEST_DIR)/$$name.log | head -n 1)"; \
	   else echo "selftest handoff $$name: failed for another reason"; tail -n 3 $(HANDOFF_SELFTEST_DIR)/$$name.log; failed=1; fi; \
	   test ! -e $(HANDOFF_SELFTEST_DIR)/out || { echo "selftest handoff $$name: wrote a folder"; failed=1; }; \
	 }; \
	 check missing_spef "missing or empty view" python3 scripts/handoff.py --release selftest --out $(HANDOFF_SELFTEST_DIR)/out \
	   --tile $(HANDOFF_SELFTEST_DIR)/missing_spef --top $(TOP_FINAL) --power $(HANDOFF_SELFTEST_DIR)/power \
	   --base $(HANDOFF_SELFTEST_DIR)/base; \
	 check wrong_corner "names library spmv_tile_slow" python3 scripts/handoff.py --release selftest --out $(HANDOFF_SELFTEST_DIR)/out \
	   --tile $(HANDOFF_SELFTEST_DIR)/wrong_corner --top $(TOP_FINAL) --power $(HANDOFF_SELFTEST_DIR)/power \
	   --base $(HANDOFF_SELFTEST_DIR)/base; \
	 check no_activity "no activity file" python3 scripts/handoff.py --release selftest --out $(HANDOFF_SELFTEST_DIR)/out \
	   --tile $(TILE_FINAL) --top $(TOP_FINAL) --power $(HANDOFF_SELFTEST_DIR)/power --base $(HANDOFF_SELFTEST_DIR)/base; \
	 check missing_database "missing or empty view .*spmv_tile.odb" python3 scripts/handoff.py --release selftest --out $(HANDOFF_SELFTEST_DIR)/out \
	   --tile $(HANDOFF_SELFTEST_DIR)/missing_database --top $(TOP_FINAL) --power $(HANDOFF_SELFTEST_DIR)/power \
	   --base $(HANDOFF_SELFTEST_DIR)/base; \
	 check moved_base "differs from the base layers of release selftest: row 100 " \
	   python3 scripts/handoff.py --release selftest --out $(HANDOFF_SELFTEST_DIR)/out --tile $(TILE_FINAL) --top $(TOP_FINAL) \
	   --power $(HANDOFF_SELFTEST_DIR)/power --base $(HANDOFF_SELFTEST_DIR)/moved_base; \
	 check no_digest "base layers of spmv_tile: no digest" python3 scripts/handoff.py --release selftest --out $(HANDOFF_SELFTEST_DIR)/out \
	   --tile $(TILE_FINAL) --top $(TOP_FINAL) --power $(HANDOFF_SELFTEST_DIR)/power --base $(HANDOFF_SELFTEST_DIR)/no_digest; \
	 change() { python3 scripts/handoff.py --release selftest-change --out $(HANDOFF_SELFTEST_DIR)/out --tile $(TILE_FINAL) \
	   --base-top $(TOP_FINAL) --base $(HANDOFF_SELFTEST_DIR)/base "$$@"; }; \
	 check change_moved_cell "change_moved_cell/spmv_cluster.def differs from the base layers of release selftest" \
	   change --top $(HANDOFF_SELFTEST_DIR)/change_moved_cell --power $(HANDOFF_SELFTEST_DIR)/power_change \
	   --changed-layers $(HANDOFF_SELFTEST_DIR)/layers.txt; \
	 check change_moved_pin "change_moved_pin/spmv_cluster.lef differs from the base's abstract .* in pin cfg_irq" \
	   change --top $(HANDOFF_SELFTEST_DIR)/change_moved_pin --power $(HANDOFF_SELFTEST_DIR)/power_change \
	   --changed-layers $(HANDOFF_SELFTEST_DIR)/layers.txt; \
	 check change_missing_view "missing or empty view .*change_missing_view/spmv_cluster_fast.lib" \
	   change --top $(HANDOFF_SELFTEST_DIR)/change_missing_view --power $(HANDOFF_SELFTEST_DIR)/power_change \
	   --changed-layers $(HANDOFF_SELFTEST_DIR)/layers.txt; \
	 check change_no_layers "no list of changed layers" change --top $(CHANGE_COPY) --power $(HANDOFF_SELFTEST_DIR)/power_change \
	   --changed-layers $(HANDOFF_SELFTEST_DIR)/missing_layers.txt; \
	 check change_base_layer "names GATE, which is no routing or cut layer" change --top $(CHANGE_COPY) \
	   --power $(HANDOFF_SELFTEST_DIR)/power_change --changed-layers $(HANDOFF_SELFTEST_DIR)/base_layer.txt; \
	 check change_no_base_top "release selftest-change is not the base release selftest" python3 scripts/handoff.py \
	   --release selftest-change --out $(HANDOFF_SELFTEST_DIR)/out --tile $(TILE_FINAL) --top $(CHANGE_COPY) \
	   --power $(HANDOFF_SELFTEST_DIR)/power_change --base $(HANDOFF_SELFTEST_DIR)/base; \
	 check change_base_top "spmv_cluster.v is the same file as the base's" change --top $(TOP_FINAL) \
	   --power $(HANDOFF_SELFTEST_DIR)/power_base --changed-layers $(HANDOFF_SELFTEST_DIR)/layers.txt; \
	 check change_base_power "is the power of another netlist than $(CHANGE_COPY)/spmv_cluster.v" change --top $(CHANGE_COPY) \
	   --power $(HANDOFF_SELFTEST_DIR)/power_base --changed-layers $(HANDOFF_SELFTEST_DIR)/layers.txt; \
	 check missing_table "missing .*spmv_cluster_fast_arrival" python3 scripts/integration_tables.py \
	   --tables $(HANDOFF_SELFTEST_DIR)/tables --out $(HANDOFF_SELFTEST_DIR)/generated \
	   --tile-netlist $(TILE_FINAL)/spmv_tile.v --top-netlist $(TOP_FINAL)/spmv_cluster.v \
	   --tile-sdc $(TILE_FINAL)/spmv_tile_func.sdc --top-sdc $(TOP_FINAL)/spmv_cluster_func.sdc; \
	 check no_clock_nets "clock net driven by" env LEVEL=spmv_tile IN_DB=$(TILE_FINAL)/spmv_tile.odb \
	   IN_SPEF=$(HANDOFF_SELFTEST_DIR)/no_clock_nets.spef CORNER=slow OUT_DIR=$(HANDOFF_SELFTEST_DIR) $(INTEGRATION_TILE_ENV) \
	   $(LAYOUT) flow/integration_clocks.tcl; \
	 test $$failed -eq 0 && echo "handoff-selftest: every bad input failed"

# cells and flops of each unit, from a second synthesis of each level with every module kept:
# the working tree against an earlier commit, which is synthesized from its own tree and flow

UNITS_DIR := build/units
UNITS_BEFORE ?= 4d1dfc4
UNITS_BEFORE_NAME ?= release 1.0
UNITS_BEFORE_DIR := $(UNITS_DIR)/$(UNITS_BEFORE)
UNITS_AFTER_DIR := $(UNITS_DIR)/tree

.PHONY: unit-cells unit-cells-selftest

# $(call unit_cells_run,ROOT,OUT,TILE_LIB): both levels kept by module, from ROOT's sources and flow
define unit_cells_run
@mkdir -p $(2)/spmv_tile $(2)/spmv_cluster
@cd $(1) && SYNTH_TOP=spmv_tile SYNTH_OUT=$(abspath $(2))/spmv_tile \
 SYNTH_FILES="$$(ls rtl/spmv_tile.sv rtl/fp32_*.sv rtl/tile_*.sv rtl/clock_gate.sv)" SYNTH_BLACKBOXES= SYNTH_MACRO_LIBS= \
 SYNTH_SDC=constraints/spmv_tile.sdc SYNTH_EFFORT=$(SYNTH_EFFORT) \
 $(call run_logged,$(abspath $(2))/spmv_tile/unit_cells.log,$(GATESYN) $(abspath tools/unit_cells.tcl))
@cd $(1) && SYNTH_TOP=spmv_cluster SYNTH_OUT=$(abspath $(2))/spmv_cluster SYNTH_FILES="$$(ls rtl/*.sv)" \
 SYNTH_BLACKBOXES=spmv_tile SYNTH_MACRO_LIBS=$(3) SYNTH_SDC=constraints/spmv_cluster.sdc SYNTH_EFFORT=$(SYNTH_EFFORT) \
 $(call run_logged,$(abspath $(2))/spmv_cluster/unit_cells.log,$(GATESYN) $(abspath tools/unit_cells.tcl))
@cp $(1)/build/spmv_tile/synth_cells.txt $(2)/spmv_tile/synth_cells.txt
@cp $(1)/build/spmv_cluster/synth_cells.txt $(2)/spmv_cluster/synth_cells.txt
endef

# the earlier commit's own flow gives its tile view and its flat synthesis
$(UNITS_BEFORE_DIR)/done: tools/unit_cells.tcl
	@echo "unit cells of $(UNITS_BEFORE)"
	@rm -rf $(UNITS_BEFORE_DIR)
	@mkdir -p $(UNITS_BEFORE_DIR)/tree
	@git archive $(UNITS_BEFORE) | tar -x -C $(UNITS_BEFORE_DIR)/tree
	@$(call run_logged,$(UNITS_BEFORE_DIR)/synth.log,$(MAKE) --no-print-directory -C $(UNITS_BEFORE_DIR)/tree top-synth)
	$(call unit_cells_run,$(UNITS_BEFORE_DIR)/tree,$(UNITS_BEFORE_DIR),build/spmv_tile/spmv_tile_slow.lib)
	@touch $@

$(eval $(call stage_inputs,$(UNITS_AFTER_DIR)/units.inputs,$(TOP_RTL) $(TILE_VIEW_FILES) tools/unit_cells.tcl flow/platform.tcl constraints/spmv_tile.sdc constraints/spmv_cluster.sdc,$(SYNTH_EFFORT)))
$(UNITS_AFTER_DIR)/done: $(UNITS_AFTER_DIR)/units.inputs $(TILE_DIR)/synth.v $(TOP_DIR)/synth.v
	@echo "unit cells of the working tree"
	$(call unit_cells_run,.,$(UNITS_AFTER_DIR),$(TILE_VIEW_DIR)/spmv_tile_slow.lib)
	@touch $@

unit-cells: $(UNITS_BEFORE_DIR)/done $(UNITS_AFTER_DIR)/done
	@python3 scripts/unit_cells.py --before $(UNITS_BEFORE_DIR) --before-name "$(UNITS_BEFORE_NAME) (commit $(UNITS_BEFORE))" \
	  --after $(UNITS_AFTER_DIR) --after-name "the tree at commit $$(git rev-parse --short HEAD)$$(git status --porcelain -- rtl | grep -q . && echo ' with changes to rtl/')" \
	  --out doc/generated/unit_cells.rst

# the counting on bad reports: a line it does not know, and cell lines that do not add up
UNITS_SELFTEST_DIR := $(UNITS_DIR)/selftest

unit-cells-selftest: $(UNITS_AFTER_DIR)/done
	@rm -rf $(UNITS_SELFTEST_DIR)
	@for case in unparsed sum; do \
	  mkdir -p $(UNITS_SELFTEST_DIR)/$$case; cp -r $(UNITS_AFTER_DIR)/spmv_tile $(UNITS_AFTER_DIR)/spmv_cluster $(UNITS_SELFTEST_DIR)/$$case/; \
	done
	@sed -i '/^=== collector_join ===/a\  selftest line the report never holds' $(UNITS_SELFTEST_DIR)/unparsed/spmv_cluster/unit_cells.txt
	@awk '/^=== collector_pairs ===/ {found = 1} found && /DFFHQNx1_ASAP7_75t_R$$/ && !done {count = $$1 + 1; sub(/[0-9]+/, count); done = 1} {print}' \
	  $(UNITS_AFTER_DIR)/spmv_cluster/unit_cells.txt > $(UNITS_SELFTEST_DIR)/sum/spmv_cluster/unit_cells.txt
	@failed=0; \
	 check() { \
	   name=$$1; reason=$$2; \
	   if python3 scripts/unit_cells.py --before $(UNITS_SELFTEST_DIR)/$$name --before-name selftest --after $(UNITS_AFTER_DIR) \
	       --after-name selftest --out $(UNITS_SELFTEST_DIR)/$$name.rst > $(UNITS_SELFTEST_DIR)/$$name.log 2>&1; then \
	     echo "selftest unit-cells $$name: passed a bad input"; failed=1; \
	   elif grep -q "FAIL.*$$reason" $(UNITS_SELFTEST_DIR)/$$name.log; then \
	     echo "selftest unit-cells $$name: failed as it must: $$(grep -h "FAIL" $(UNITS_SELFTEST_DIR)/$$name.log | head -n 1)"; \
	   else echo "selftest unit-cells $$name: failed for another reason"; cat $(UNITS_SELFTEST_DIR)/$$name.log; failed=1; fi; \
	 }; \
	 check unparsed "unparsed line"; \
	 check sum "cell lines add to"; \
	 test $$failed -eq 0 && echo "unit-cells-selftest: every bad input failed"

# spare cells by kind and by group at both levels, from the final DEFs as they stand, so that
# this never starts a layout run

.PHONY: spare-table spare-table-selftest

SPARE_TILE_DEF ?= $(TILE_FINAL)/spmv_tile.def
SPARE_TOP_DEF ?= $(TOP_FINAL)/spmv_cluster.def

spare-table:
	@python3 scripts/spare_table.py --tile $(SPARE_TILE_DEF) --top $(SPARE_TOP_DEF) --out doc/generated/spare_cells.rst

# the table on copies of the tile's DEF, each of which must fail for its own reason: one spare
# removed, one renamed to a member that the mix does not have, one of another cell, and every
# spare removed; the final DEFs as they are must pass first
SPARE_SELFTEST_DIR := build/spare_selftest

spare-table-selftest:
	@rm -rf $(SPARE_SELFTEST_DIR)
	@mkdir -p $(SPARE_SELFTEST_DIR)
	@python3 scripts/spare_table.py --tile $(SPARE_TILE_DEF) --top $(SPARE_TOP_DEF) --out $(SPARE_SELFTEST_DIR)/good.rst \
	  > $(SPARE_SELFTEST_DIR)/good.log 2>&1 || { echo "selftest spare-table: failed the final DEFs"; cat $(SPARE_SELFTEST_DIR)/good.log; exit 1; }
	@awk '/^COMPONENTS / {inside = 1; $$2 -= 1} /^END COMPONENTS/ {inside = 0} \
	  inside && $$1 == "-" && $$2 == "spare_core_05_xor2" {next} {print}' $(SPARE_TILE_DEF) > $(SPARE_SELFTEST_DIR)/removed.def
	@sed 's/^\( *- spare_core_05_\)inv_1 /\1inv_2 /' $(SPARE_TILE_DEF) > $(SPARE_SELFTEST_DIR)/unknown_name.def
	@sed 's/^\( *- spare_core_05_buf_0 \)BUFx2_ASAP7_75t_L /\1BUFx2_ASAP7_75t_R /' $(SPARE_TILE_DEF) > $(SPARE_SELFTEST_DIR)/unknown_cell.def
	@spares=$$(awk '/^COMPONENTS / {inside = 1} /^END COMPONENTS/ {inside = 0} inside && $$1 == "-" && $$2 ~ /^spare_/' \
	  $(SPARE_TILE_DEF) | wc -l); \
	 awk -v spares=$$spares '/^COMPONENTS / {inside = 1; $$2 -= spares} /^END COMPONENTS/ {inside = 0} \
	  inside && $$1 == "-" && $$2 ~ /^spare_/ {next} {print}' $(SPARE_TILE_DEF) > $(SPARE_SELFTEST_DIR)/none.def
	@for copy in removed unknown_name unknown_cell none; do \
	   ! cmp -s $(SPARE_TILE_DEF) $(SPARE_SELFTEST_DIR)/$$copy.def || { echo "selftest spare-table: the $$copy copy is unchanged"; exit 1; }; \
	 done
	@failed=0; \
	 check() { \
	   name=$$1; reason=$$2; \
	   if python3 scripts/spare_table.py --tile $(SPARE_SELFTEST_DIR)/$$name.def --top $(SPARE_TOP_DEF) \
	       --out $(SPARE_SELFTEST_DIR)/$$name.rst > $(SPARE_SELFTEST_DIR)/$$name.log 2>&1; then \
	     echo "selftest spare-table $$name: passed a bad input"; failed=1; \
	   elif grep -q "FAIL.*$$reason" $(SPARE_SELFTEST_DIR)/$$name.log; then \
	     echo "selftest spare-table $$name: failed as it must: $$(grep -h "FAIL.*$$reason" $(SPARE_SELFTEST_DIR)/$$name.log | head -n 1)"; \
	   else echo "selftest spare-table $$name: failed for another reason"; cat $(SPARE_SELFTEST_DIR)/$$name.log; failed=1; fi; \
	   test ! -e $(SPARE_SELFTEST_DIR)/$$name.rst || { echo "selftest spare-table $$name: wrote a table"; failed=1; }; \
	 }; \
	 check removed "group spare_core_05 lacks xor2"; \
	 check unknown_name "unknown spare instance spare_core_05_inv_2"; \
	 check unknown_cell "spare_core_05_buf_0 is a BUFx2_ASAP7_75t_R"; \
	 check none "spmv_tile holds no spare cells"; \
	 test $$failed -eq 0 && echo "spare-table-selftest: every bad input failed"
