FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export NUM_THREADS ?= 4
SYNTH_EFFORT ?= medium
GATESYN ?= gatesyn
LAYPNR ?= laypnr
SIGNOFF ?= signoff
LAYOUT = $(LAYPNR) -threads $(NUM_THREADS) -exit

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
        top-synth top-floorplan top-place top-early-def top-early top-check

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

$(eval $(call stage_inputs,$(TILE_DIR)/place.inputs,$(TILE_DIR)/floorplan.odb $(LAYOUT_COMMON) flow/tile_place.tcl flow/scan_stitch.tcl constraints/spmv_tile.sdc,))
$(TILE_DIR)/placed.odb: $(TILE_DIR)/place.inputs
	@echo "placement of spmv_tile"
	@IN_DB=$(TILE_DIR)/floorplan.odb OUT_DB=$@ OUT_DEF=$(TILE_DIR)/placed.def OUT_NETLIST=$(TILE_DIR)/placed.v \
	 MACRO_LEFS= MACRO_SLOW_LIBS= SDC_TEST_CONTROLS=free \
	 $(call run_logged,$(TILE_DIR)/place.log,$(LAYOUT) flow/tile_place.tcl)
	@grep -h "^worst slack\|^tns" $(TILE_DIR)/place.log
	@python3 scripts/vt_share.py $(TILE_DIR)/placed.v
$(TILE_DIR)/placed.def $(TILE_DIR)/placed.v: $(TILE_DIR)/placed.odb

# abstract for the top: one LEF, and one timing view per corner, each in a session of its own
$(eval $(call stage_inputs,$(TILE_DIR)/abstract.inputs,$(TILE_DIR)/placed.odb $(LAYOUT_COMMON) flow/tile_abstract.tcl constraints/spmv_tile.sdc,))
$(TILE_DIR)/abstract.stamp: $(TILE_DIR)/abstract.inputs
	@echo "abstract of spmv_tile"
	@for corner in $(CORNERS); do \
	  IN_DB=$(TILE_DIR)/placed.odb CORNER=$$corner OUT_LIB=$(TILE_DIR)/spmv_tile_$$corner.lib OUT_LEF=$(TILE_DIR)/spmv_tile.lef \
	  MACRO_LEFS= MACRO_SLOW_LIBS= SDC_NO_DRIVER=1 SDC_TEST_CONTROLS=free \
	  $(call run_logged,$(TILE_DIR)/abstract_$$corner.log,$(LAYOUT) flow/tile_abstract.tcl) || exit 1; \
	done
	@touch $@
TILE_VIEW_FILES := $(TILE_DIR)/spmv_tile.lef $(foreach corner,$(CORNERS),$(TILE_DIR)/spmv_tile_$(corner).lib)
$(TILE_VIEW_FILES): $(TILE_DIR)/abstract.stamp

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

# top, with the tile as a hardened macro

TILE_VIEWS := MACRO_LEFS=$(TILE_DIR)/spmv_tile.lef MACRO_SLOW_LIBS=$(TILE_DIR)/spmv_tile_slow.lib

$(eval $(call stage_inputs,$(TOP_DIR)/synth.inputs,$(TOP_RTL) $(TILE_VIEW_FILES) tools/synth.tcl flow/platform.tcl constraints/spmv_cluster.sdc,$(SYNTH_EFFORT)))
$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.inputs
	@echo "synthesis of spmv_cluster"
	@SYNTH_TOP=spmv_cluster SYNTH_OUT=$(TOP_DIR) SYNTH_FILES="$(TOP_RTL)" SYNTH_BLACKBOXES=spmv_tile \
	 SYNTH_MACRO_LIBS=$(TILE_DIR)/spmv_tile_slow.lib SYNTH_SDC=constraints/spmv_cluster.sdc SYNTH_EFFORT=$(SYNTH_EFFORT) \
	 $(call run_logged,$(TOP_DIR)/synth.log,$(GATESYN) tools/synth.tcl)
	@grep -h "FLOW-040" $(TOP_DIR)/synth.log || true
	@python3 scripts/vt_share.py $@

$(eval $(call stage_inputs,$(TOP_DIR)/floorplan.inputs,$(TOP_DIR)/synth.v $(TILE_VIEW_FILES) $(LAYOUT_COMMON) flow/top_floorplan.tcl flow/top_pins.tcl flow/scan_swap.tcl constraints/spmv_cluster.sdc,))
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.inputs
	@echo "floorplan of spmv_cluster"
	@NETLIST=$(TOP_DIR)/synth.v OUT_DB=$@ $(TILE_VIEWS) SDC_TEST_CONTROLS=free \
	 $(call run_logged,$(TOP_DIR)/floorplan.log,$(LAYOUT) flow/top_floorplan.tcl)

$(eval $(call stage_inputs,$(TOP_DIR)/place.inputs,$(TOP_DIR)/floorplan.odb $(LAYOUT_COMMON) flow/top_place.tcl flow/scan_stitch.tcl constraints/spmv_cluster.sdc,))
$(TOP_DIR)/placed.odb: $(TOP_DIR)/place.inputs
	@echo "placement of spmv_cluster"
	@IN_DB=$(TOP_DIR)/floorplan.odb OUT_DB=$@ OUT_DEF=$(TOP_DIR)/placed.def OUT_NETLIST=$(TOP_DIR)/placed.v \
	 $(TILE_VIEWS) SDC_TEST_CONTROLS=held \
	 $(call run_logged,$(TOP_DIR)/place.log,$(LAYOUT) flow/top_place.tcl)
	@grep -h "^worst slack\|^tns" $(TOP_DIR)/place.log
	@python3 scripts/vt_share.py $(TOP_DIR)/placed.v
$(TOP_DIR)/placed.def $(TOP_DIR)/placed.v: $(TOP_DIR)/placed.odb

top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-place: $(TOP_DIR)/placed.odb
top-early-def: $(TOP_DIR)/placed.def

top-early: $(TOP_DIR)/placed.def
	@test -f signoff/spmv_cluster.toml || { echo "signoff/spmv_cluster.toml is missing"; exit 1; }
	$(SIGNOFF) run signoff/spmv_cluster.toml --early $<

top-check: $(TOP_DIR)/placed.odb
	@LEVEL=spmv_cluster IN_DB=$< $(TILE_VIEWS) \
	 $(call run_logged,$(TOP_DIR)/check.log,$(LAYOUT) scripts/check_floorplan.tcl)
	@grep -h "^floorplan" $(TOP_DIR)/check.log
