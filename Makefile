NUM_THREADS ?= 4
export NUM_THREADS

.DEFAULT_GOAL := help
.PHONY: help ci model-test cases unit function-ci tile-function-ci early-ci signoff signoff-tile signoff-top signoff-checks signoff-base-checks \
  signoff-timing-checks signoff-power-checks signoff-top-runs signoff-drc-draws release-tile release-top level-power model handoff integration-tables release

help:
	@echo "make ci          checks run on every landing (about 20 minutes)"
	@echo "make model-test  reference model and case tests"
	@echo "make throughput  nonzeros per thousand cycles on the short-row mixes, with and without long rows, and the workload mix"
	@echo "make unit        unit benches of the tile, gather, feeder, collector, control and configuration registers"
	@echo "make port-defects  the cluster's defect cases at its ports; make port-defects-gates on the final netlists"
	@echo "make tile-place  tile through placement; make top-place for the top"
	@echo "make signoff     both levels from RTL to GDS, their sign-off runs and the own checks"
	@echo "make release     the sign-off command's release bars on the tile and the top"
	@echo "make handoff     release 1.7 hand-off views in build/handoff, with a manifest"
	@echo "make top-drc-draws drc-coverage  further DRC draws of the top and their coverage"
	@echo "make tile-drc-draws tile-drc-coverage  the same for the tile"
	@echo "make base-check  both levels' final base layers against the released digests in signoff/base"
	@echo "make layer-check both levels' GDS layers against the released layer digests in signoff/base"
	@echo "make eco-all ECO_TABLE=DIR  a metal-only change laid on the final top by the ECO stage"
	@echo "make eco-table-selftest  the ECO stage's table check on its own table, good and bad"
	@echo "make eco-layer-check drc-changed  the changed top's layers and DRC windows against the base"
	@echo "make model       protocol models (outside CI)"
	@echo "make mutant-proofs mutant-bounded  proofs and bounded checks of surviving mutants"
	@echo "make mutant-kills  each survivor caught by a unit run, shown on a copy with the mutant's edit"
	@echo "make spare-clock-power  power of the spare clock gates and their tree branches, by instance"

include tools/flow.mk
include tools/verify.mk
include tools/eco_layout.mk
include model/murphi/model.mk

# reference model and cases

model-test:
	python3 -m unittest discover -s model

cases:
	python3 model/make_cases.py

# bounded checks of the surviving mutants that the equivalence proofs leave open, from a start of
# zeros and the reset, with SymbiYosys; each passes when no output differs within the job's
# cycles (12 unless it says), and takes up to half an hour
MUTANT_BOUNDED := tile_9 tile_110 tile_1 tile_106_tile top_17 top_103

.PHONY: mutant-bounded mutant-bounded-selftest

mutant-bounded:
	@failed=0; \
	 for job in $(MUTANT_BOUNDED); do \
	   python3 scripts/mutant_bounded.py tests/mutants/$$job.txt build/verify/bounded/$$job || failed=1; \
	 done; \
	 test $$failed -eq 0

# a caught mutant of the tile's draw, which must show a difference
mutant-bounded-selftest:
	@mkdir -p build/verify/bounded
	@if python3 scripts/mutant_bounded.py tests/mutants/selftest_tile_2.txt build/verify/bounded/selftest_tile_2 --cycles 10 \
	     > build/verify/bounded/selftest.txt 2>&1; then \
	   echo "mutant-bounded-selftest: a caught mutant showed no difference"; exit 1; \
	 elif grep -q "difference at step" build/verify/bounded/selftest.txt; then \
	   echo "mutant-bounded-selftest: failed as it must: $$(cat build/verify/bounded/selftest.txt)"; \
	 else cat build/verify/bounded/selftest.txt; exit 1; fi

# the sign-off command's draw of mutants in cfg_regs and the top alone, from a copy of the top's
# configuration in which every other module with instances is kept free of mutants (their own
# submodules have no instances in the command's view). The draw fails its bar by design:
# only the cluster bench counts, and the survivors are answered by the cfg_regs jobs in
# tests/mutants, which make mutant-kills and make mutant-proofs run.
CFG_REGS_DRAW_DIR := build/signoff/cfg-regs-draw
CFG_REGS_DRAW_KEEP := clock_gate collector feeder gather job_control spmv_tile sync_2ff

.PHONY: cfg-regs-draw

cfg-regs-draw:
	@mkdir -p build/draw
	@{ cat signoff/spmv_cluster.toml; \
	   for module in $(CFG_REGS_DRAW_KEEP); do \
	     printf '\n[[mutants.keep]]\nmodule = "%s"\nreason = "the draw is held to cfg_regs and the top"\n' $$module; \
	   done; } > build/draw/spmv_cluster_cfg_regs.toml
	signoff run build/draw/spmv_cluster_cfg_regs.toml --only mutants --out $(CFG_REGS_DRAW_DIR) -j $(NUM_THREADS)

# sign-off checks on the sources

function-ci:
	signoff run signoff/spmv_cluster.toml --only lock,design,bench,coverage,mutants --out build/ci/cluster-function -j $(NUM_THREADS)

tile-function-ci:
	signoff run signoff/spmv_tile.toml --only lock,design --out build/ci/tile-function

early-ci: tile-place top-synth
	signoff run signoff/spmv_tile.toml --early build/spmv_tile/placed.def --out build/ci/tile-early
	signoff run signoff/spmv_cluster.toml --early build/spmv_cluster/synth.v --out build/ci/cluster-early

ci: model-test unit port-defects throughput mutant-kills sram-derate-check function-ci tile-function-ci tile-place tile-check tile-equiv early-ci
	@echo "ci: all steps passed"

# every level from a clean checkout to GDS, then the sign-off runs and the project's own checks

SIGNOFF_THREADS ?= 7
TILE_FINAL_NETLIST := build/spmv_tile/final/spmv_tile.v
TILE_FINAL_DEF := build/spmv_tile/final/spmv_tile.def
TOP_FINAL_NETLIST := build/spmv_cluster/final/spmv_cluster.v
TOP_FINAL_DEF := build/spmv_cluster/final/spmv_cluster.def

FINAL_CHECKS := TILE_CHECK_NETLIST=$(TILE_FINAL_NETLIST) TILE_CHECK_DEF=$(TILE_FINAL_DEF) \
  TOP_CHECK_NETLIST=$(TOP_FINAL_NETLIST) TOP_CHECK_DEF=$(TOP_FINAL_DEF)

# the tile's sign-off runs beside the top's flow, which needs only the tile's views
signoff-tile: tile-all
	signoff run signoff/spmv_tile.toml --record -j $(SIGNOFF_THREADS)

signoff-top: top-all signoff-tile
	signoff run signoff/spmv_cluster.toml --record -j $(SIGNOFF_THREADS)

# power of each level alone at two tiles and idle, which the flat figures are compared with;
# the full load is the main runs'
level-power:
	signoff run signoff/spmv_cluster.toml --only power -D power_run=test=partial --out build/signoff/power-partial -j 4
	signoff run signoff/spmv_cluster.toml --only power -D power_run=test=idle --out build/signoff/power-idle -j 4
	signoff run signoff/spmv_tile.toml --only power -D power_run=test=partial --out build/signoff/tile-power-partial -j 4
	signoff run signoff/spmv_tile.toml --only power -D power_run=test=idle --out build/signoff/tile-power-idle -j 4

# the tile is built first in a make of its own, so that the top's make reads the routed
# tile's views and not the placed tile's. After the sign-off runs, two branches go side by
# side: the own checks of the final netlists, the base and layer checks and the ECO stage's
# selftest on the new base, then flat timing; and the power runs, flat power and then the
# DRC draws of the top. The second branch holds every later run of the top's sign-off, one
# after the other, since the command's own process holds 10 to 15 GB on the top and two of
# them side by side ran out of memory on 48 GB. Every step runs to its end when another fails.
signoff:
	$(MAKE) tile-all
	$(MAKE) -j 2 signoff-top
	$(MAKE) -j 2 -k signoff-checks signoff-top-runs

signoff-checks:
	@status=0; \
	 $(MAKE) signoff-base-checks || status=1; \
	 $(MAKE) signoff-timing-checks || status=1; \
	 exit $$status

signoff-base-checks:
	@status=0; \
	 $(MAKE) -k verify $(FINAL_CHECKS) || status=1; \
	 $(MAKE) -k base-check layer-check eco-table-selftest || status=1; \
	 $(MAKE) -k sram-derate-check sram-derate-check-selftest sram-derate-layout || status=1; \
	 $(MAKE) sram-derate-layout-selftest SRAM_DERATE_DIR=build/sram_derate/layout || status=1; \
	 exit $$status

signoff-timing-checks:
	@status=0; \
	 $(MAKE) -j 2 flat-timing FLAT_THREADS=3 || status=1; \
	 $(MAKE) sram-derate-report || status=1; \
	 exit $$status

signoff-power-checks: level-power
	$(MAKE) flat-power FLAT_POWER_THREADS=4

signoff-top-runs:
	@status=0; \
	 $(MAKE) signoff-power-checks || status=1; \
	 $(MAKE) signoff-drc-draws || status=1; \
	 exit $$status

# make signoff draws seed 1 beside the draw with no seed on every GDS of the top, since no
# preview of a new GDS exists before it; the greedy choice of the further draws, made in
# sessions of their own on the kept GDS, starts from both
SIGNOFF_DRC_SEEDS ?= 1

signoff-drc-draws:
	$(MAKE) top-drc-draws DRC_SEEDS="$(SIGNOFF_DRC_SEEDS)"

# the release bars on the build that make signoff left, the tile beside the top
RELEASE_THREADS ?= 7

release:
	$(MAKE) -j 2 -k release-tile release-top

release-tile:
	signoff run signoff/spmv_tile.toml --release --out build/signoff/release-tile -j $(RELEASE_THREADS)

release-top:
	signoff run signoff/spmv_cluster.toml --release --out build/signoff/release-top -j $(RELEASE_THREADS)

# further DRC draws on the final GDS, chosen greedily from the previews in tests/cases/drc_seeds
# (make drc-seed-choice), and the share of the die's windows that they and the sign-off run's
# draw cover together; every window of the top that is not drawn must be in the list of
# windows left, and every window of the tile must be drawn. A top draw takes about 40
# minutes at four threads with four side by side and keeps 2.3 GB of window files, which the
# coverage check reads, so 24 need about 55 GB of disk beside the build (DRC run 09). The top
# may take up to 24 seeds; release 1.7 draws the first 4 of the greedy order (DRC run 12).
DRC_SEEDS ?= 2 6 11 14
TILE_DRC_SEEDS ?= 12 24 15 3
DRC_MOST_SEEDS := 4
DRC_THREADS ?= 4
DRC_RUNS ?= build/signoff/spmv_cluster $(foreach seed,$(SIGNOFF_DRC_SEEDS) $(DRC_SEEDS),build/signoff/top-drc-seed$(seed))
TILE_DRC_RUNS ?= build/signoff/spmv_tile $(foreach seed,$(TILE_DRC_SEEDS),build/signoff/tile-drc-seed$(seed))
DRC_TARGET ?= 80
TILE_DRC_TARGET ?= 100
DRC_LEFT ?= tests/cases/drc_seeds/spmv_cluster_left.txt

.PHONY: top-drc-draws drc-coverage drc-coverage-selftest tile-drc-draws tile-drc-coverage drc-seed-choice drc-seed-choice-selftest \
  drc-windows-left

top-drc-draws: $(foreach seed,$(DRC_SEEDS),top-drc-seed-$(seed))

top-drc-seed-%:
	signoff run signoff/spmv_cluster.toml --only drc --seed $* --out build/signoff/top-drc-seed$* -j $(DRC_THREADS)

drc-coverage:
	$(PYTHON_EXE) scripts/drc_coverage.py $(DRC_RUNS) --target $(DRC_TARGET) --left $(DRC_LEFT)

tile-drc-draws: $(foreach seed,$(TILE_DRC_SEEDS),tile-drc-seed-$(seed))

tile-drc-seed-%:
	signoff run signoff/spmv_tile.toml --only drc --seed $* --out build/signoff/tile-drc-seed$* -j $(DRC_THREADS)

tile-drc-coverage:
	$(PYTHON_EXE) scripts/drc_coverage.py $(TILE_DRC_RUNS) --target $(TILE_DRC_TARGET)

# the windows of a seed without the deck: a draw cuts all its window files before the deck
# starts on the first, so the draw is stopped there, after three to four minutes on the top;
# the seed 'signoff' stands for the draw with no seed. The windows follow the seed and shift
# with the layout (DRC run 07), so a preview holds for the GDS that it was run on only.
define drc_preview
	@rm -rf $(2)
	@mkdir -p build/signoff
	@signoff run signoff/$(1).toml --only drc $(if $(filter signoff,$(3)),,--seed $(3)) --out $(2) -j 1 > $(2).log 2>&1 & \
	 run=$$!; \
	 until ls $(2)/drc/window*.log > /dev/null 2>&1; do \
	   kill -0 $$run 2> /dev/null || { echo "$@: the draw ended before its deck started"; exit 1; }; \
	   sleep 10; \
	 done; \
	 kill $$run; wait $$run; \
	 echo "$@: $$(ls $(2)/drc/window*.gds | wc -l) window files of seed $(3)"
endef

top-drc-preview-%:
	$(call drc_preview,spmv_cluster,build/signoff/preview-seed$*,$*)

tile-drc-preview-%:
	$(call drc_preview,spmv_tile,build/signoff/tile-preview-seed$*,$*)

# every previewed seed's windows in a table of its own level, for the choice of the draws;
# each preview is reduced to one line in build/drc_seeds and its folder removed, since one
# top preview holds about 2 GB, so make -j 3 drc-seed-tables runs three previews at a time
DRC_PREVIEW_SEEDS ?= $(shell seq 1 220)
TILE_PREVIEW_SEEDS ?= $(shell seq 1 60)
DRC_SEED_PARTS := build/drc_seeds
DRC_SEED_TABLES := tests/cases/drc_seeds

.PHONY: drc-seed-tables

define drc_seed_part
	@mkdir -p $(dir $@)
	@$(PYTHON_EXE) scripts/drc_seeds.py place $(1) --seed $* --gds $(2) > $@.part
	@rm -rf $(1)
	@mv $@.part $@
endef

$(DRC_SEED_PARTS)/spmv_cluster/%.txt:
	$(call drc_preview,spmv_cluster,build/signoff/preview-seed$*,$*)
	$(call drc_seed_part,build/signoff/preview-seed$*,$(call layer_gds,spmv_cluster))

$(DRC_SEED_PARTS)/spmv_tile/%.txt:
	$(call drc_preview,spmv_tile,build/signoff/tile-preview-seed$*,$*)
	$(call drc_seed_part,build/signoff/tile-preview-seed$*,$(call layer_gds,spmv_tile))

TOP_SEED_PARTS := $(foreach seed,signoff $(DRC_PREVIEW_SEEDS),$(DRC_SEED_PARTS)/spmv_cluster/$(seed).txt)
TILE_SEED_PARTS := $(foreach seed,signoff $(TILE_PREVIEW_SEEDS),$(DRC_SEED_PARTS)/spmv_tile/$(seed).txt)

drc-seed-tables: $(TOP_SEED_PARTS) $(TILE_SEED_PARTS)
	@mkdir -p $(DRC_SEED_TABLES)
	@$(PYTHON_EXE) scripts/drc_seeds.py table $(TOP_SEED_PARTS) --level spmv_cluster --gds $(call layer_gds,spmv_cluster) \
	  --target "make drc-seed-tables" > $(DRC_SEED_TABLES)/spmv_cluster.txt.part
	@$(PYTHON_EXE) scripts/drc_seeds.py table $(TILE_SEED_PARTS) --level spmv_tile --gds $(call layer_gds,spmv_tile) \
	  --target "make drc-seed-tables" > $(DRC_SEED_TABLES)/spmv_tile.txt.part
	@mv $(DRC_SEED_TABLES)/spmv_cluster.txt.part $(DRC_SEED_TABLES)/spmv_cluster.txt
	@mv $(DRC_SEED_TABLES)/spmv_tile.txt.part $(DRC_SEED_TABLES)/spmv_tile.txt
	@wc -l $(DRC_SEED_TABLES)/spmv_cluster.txt $(DRC_SEED_TABLES)/spmv_tile.txt

# the greedy choice from the tables, which must be the seeds of the draws above
drc-seed-choice:
	@status=0; \
	 $(PYTHON_EXE) scripts/drc_seeds.py choose $(DRC_SEED_TABLES)/spmv_cluster.txt --level spmv_cluster \
	   --most $(DRC_MOST_SEEDS) --goal $(DRC_TARGET) --drawn "$(SIGNOFF_DRC_SEEDS)" --expect "$(DRC_SEEDS)" --gds $(call layer_gds,spmv_cluster) || status=1; \
	 $(PYTHON_EXE) scripts/drc_seeds.py choose $(DRC_SEED_TABLES)/spmv_tile.txt --level spmv_tile \
	   --all --expect "$(TILE_DRC_SEEDS)" --gds $(call layer_gds,spmv_tile) || status=1; \
	 exit $$status

# the choice on bad inputs: seeds that differ from the choice, a table of another GDS, a tile
# table whose previews leave windows out, a seed drawn already that was not previewed, and a
# line that cannot be parsed
SEED_SELFTEST_DIR := build/verify/drc_seed_selftest

drc-seed-choice-selftest:
	@rm -rf $(SEED_SELFTEST_DIR)
	@mkdir -p $(SEED_SELFTEST_DIR)
	@grep -E '^(#|signoff )' $(DRC_SEED_TABLES)/spmv_tile.txt > $(SEED_SELFTEST_DIR)/signoff_only.txt
	@sed '0,/^1 /s/^1 [0-9]*/1 x/' $(DRC_SEED_TABLES)/spmv_tile.txt > $(SEED_SELFTEST_DIR)/unparsed.txt
	@failed=0; dir=$(SEED_SELFTEST_DIR); \
	 check() { \
	   name=$$1; reason=$$2; shift 2; \
	   if "$$@" > $$dir/$$name.log 2>&1; then echo "selftest drc-seed-choice $$name: passed a bad input"; failed=1; \
	   elif grep -q "$$reason" $$dir/$$name.log; then \
	     echo "selftest drc-seed-choice $$name: failed as it must: $$(grep -h "$$reason" $$dir/$$name.log | head -n 1 | cut -c 1-160)"; \
	   else echo "selftest drc-seed-choice $$name: failed for another reason"; tail -n 3 $$dir/$$name.log; failed=1; fi; \
	 }; \
	 check other_seeds "the draws' seeds are 1 2 3, the choice" \
	   $(PYTHON_EXE) scripts/drc_seeds.py choose $(DRC_SEED_TABLES)/spmv_tile.txt --level spmv_tile --all --expect "1 2 3"; \
	 check other_gds "was previewed on GDS .*, not on" \
	   $(PYTHON_EXE) scripts/drc_seeds.py choose $(DRC_SEED_TABLES)/spmv_tile.txt --level spmv_tile --all --gds $(call layer_gds,spmv_cluster); \
	 check drawn_unknown "seed 999, drawn already, was not previewed" \
	   $(PYTHON_EXE) scripts/drc_seeds.py choose $(DRC_SEED_TABLES)/spmv_tile.txt --level spmv_tile --all --drawn 999; \
	 check windows_never "windows in no previewed draw" \
	   $(PYTHON_EXE) scripts/drc_seeds.py choose $$dir/signoff_only.txt --level spmv_tile --all; \
	 check unparsed "line [0-9]*: unparsed line" \
	   $(PYTHON_EXE) scripts/drc_seeds.py choose $$dir/unparsed.txt --level spmv_tile --all; \
	 test $$failed -eq 0 && echo "drc-seed-choice-selftest: every bad input failed with its own message"

# the top's windows that the chosen draws leave, with what each holds on the final layout;
# made again whenever the top's layout or the seeds change
drc-windows-left:
	@$(PYTHON_EXE) scripts/drc_seeds.py left $(DRC_SEED_TABLES)/spmv_cluster.txt --level spmv_cluster --seeds "$(SIGNOFF_DRC_SEEDS) $(DRC_SEEDS)" \
	  --tile-table $(DRC_SEED_TABLES)/spmv_tile.txt --tile-seeds "$(TILE_DRC_SEEDS)" \
	  --def $(TOP_FINAL_DEF) --gds $(call layer_gds,spmv_cluster) --tile-def $(TILE_FINAL_DEF) --tile-gds $(call layer_gds,spmv_tile) \
	  --lef $(TOP_LEFS) \
	  --target "make drc-windows-left" > $(DRC_LEFT).part
	@mv $(DRC_LEFT).part $(DRC_LEFT)
	@sed -n 's/^# left: /drc-windows-left: /p' $(DRC_LEFT)

# bad inputs to the coverage check, each of which must fail with its own message: a draw of
# another GDS, a draw with a marker, a window left out of the list, and a list made on another
# GDS; the list is made for the chosen draws that are present, so the check runs before all are
COVERAGE_SELFTEST_SEEDS = $(foreach seed,$(SIGNOFF_DRC_SEEDS) $(DRC_SEEDS),$(if $(wildcard build/signoff/top-drc-seed$(seed)/report.json),$(seed)))
COVERAGE_SELFTEST_RUNS = build/signoff/spmv_cluster $(foreach seed,$(COVERAGE_SELFTEST_SEEDS),build/signoff/top-drc-seed$(seed))
COVERAGE_SELFTEST_DIR := build/verify/drc_selftest

drc-coverage-selftest:
	@rm -rf $(COVERAGE_SELFTEST_DIR)
	@mkdir -p $(COVERAGE_SELFTEST_DIR)/other $(COVERAGE_SELFTEST_DIR)/marker
	@sed 's/"\([0-9a-f]\{12\}\)\([0-9a-f]\{52\}\)"/"000000000000\2"/' build/signoff/spmv_cluster/report.json > $(COVERAGE_SELFTEST_DIR)/other/report.json
	@$(PYTHON_EXE) -c 'import json, sys; report = json.load(open(sys.argv[1])); report["checks"]["drc"]["figures"]["drc_violations"]["value"] = 2; json.dump(report, open(sys.argv[2], "w"))' \
	  build/signoff/spmv_cluster/report.json $(COVERAGE_SELFTEST_DIR)/marker/report.json
	@for run in other marker; do ln -s $(abspath build/signoff/spmv_cluster)/drc $(COVERAGE_SELFTEST_DIR)/$$run/drc; done
	@$(PYTHON_EXE) scripts/drc_seeds.py left $(DRC_SEED_TABLES)/spmv_cluster.txt --level spmv_cluster --seeds "$(COVERAGE_SELFTEST_SEEDS)" \
	  --tile-table $(DRC_SEED_TABLES)/spmv_tile.txt --tile-seeds "$(TILE_DRC_SEEDS)" \
	  --def $(TOP_FINAL_DEF) --gds $(call layer_gds,spmv_cluster) --tile-def $(TILE_FINAL_DEF) --tile-gds $(call layer_gds,spmv_tile) \
	  --lef $(TOP_LEFS) \
	  --target selftest > $(COVERAGE_SELFTEST_DIR)/left.txt
	@awk -F '\t' '!/^#/ && ++line == 10 { print $$1 " " $$2 > "$(COVERAGE_SELFTEST_DIR)/dropped"; next } { print }' \
	  $(COVERAGE_SELFTEST_DIR)/left.txt > $(COVERAGE_SELFTEST_DIR)/dropped.txt
	@sed 's/^# gds [0-9a-f]\{12\}/# gds 000000000000/' $(COVERAGE_SELFTEST_DIR)/left.txt > $(COVERAGE_SELFTEST_DIR)/other_gds.txt
	@failed=0; dir=$(COVERAGE_SELFTEST_DIR); \
	 check() { \
	   name=$$1; reason=$$2; shift 2; \
	   if "$$@" > $$dir/$$name.log 2>&1; then echo "selftest drc-coverage $$name: passed a bad input"; failed=1; \
	   elif grep -q "$$reason" $$dir/$$name.log; then \
	     echo "selftest drc-coverage $$name: failed as it must: $$(grep -h "$$reason" $$dir/$$name.log | head -n 1)"; \
	   else echo "selftest drc-coverage $$name: failed for another reason"; tail -n 3 $$dir/$$name.log; failed=1; fi; \
	 }; \
	 if $(PYTHON_EXE) scripts/drc_coverage.py $(COVERAGE_SELFTEST_RUNS) --target 0 --left $$dir/left.txt > $$dir/listed.log 2>&1; then \
	   echo "selftest drc-coverage listed: passed as it must: $$(tail -n 1 $$dir/listed.log)"; \
	 else echo "selftest drc-coverage listed: failed a good input"; tail -n 3 $$dir/listed.log; failed=1; fi; \
	 check other_gds_draw "checked another GDS" \
	   $(PYTHON_EXE) scripts/drc_coverage.py $(COVERAGE_SELFTEST_RUNS) $$dir/other --target 0 --left $$dir/left.txt; \
	 check marker "has 2 markers of a judged rule" \
	   $(PYTHON_EXE) scripts/drc_coverage.py $(COVERAGE_SELFTEST_RUNS) $$dir/marker --target 0 --left $$dir/left.txt; \
	 set -- $$(cat $$dir/dropped); \
	 check unlisted "window column $$1 row $$2 .* neither drawn nor listed FAIL" \
	   $(PYTHON_EXE) scripts/drc_coverage.py $(COVERAGE_SELFTEST_RUNS) --target 0 --left $$dir/dropped.txt; \
	 check other_gds_list "the list of windows left was made on GDS 000000000000" \
	   $(PYTHON_EXE) scripts/drc_coverage.py $(COVERAGE_SELFTEST_RUNS) --target 0 --left $$dir/other_gds.txt; \
	 test $$failed -eq 0 && echo "drc-coverage-selftest: every bad input failed with its own message and the good one passed"

# GDS layers, each a digest of its shapes by cell and the placements apart, against the
# committed digests of the released base; a metal-only change may differ only on the layers
# that its list names, and each of those must differ

LAYER_DIGEST_DIR ?= signoff/base
LAYER_LEVELS := spmv_tile spmv_cluster
layer_gds = build/$(1)/final/$(1).gds
ECO_GDS ?= $(ECO_FINAL)/spmv_cluster.gds
ECO_LAYERS ?= $(ECO_TABLE)/layers.txt
LAYER_REPORT_DIR := build/verify/layers

.PHONY: layer-digest layer-check eco-layer-check layer-check-selftest

# written from the closing build of a release, as
# make layer-digest BASE_RELEASE=1.2 LAYER_SOURCE="the closing build of release 1.2, commit b1c717c"
layer-digest:
	@test -n "$(BASE_RELEASE)" || { echo "layer-digest: FAIL (no release given, run it as make layer-digest BASE_RELEASE=1.2)"; exit 1; }
	@for level in $(LAYER_LEVELS); do \
	   $(PYTHON_EXE) scripts/layer_digest.py write $(call layer_gds,$$level) $(LAYER_DIGEST_DIR)/$$level.layers \
	    --release $(BASE_RELEASE) --source "$(LAYER_SOURCE)" || exit 1; \
	 done

layer-check:
	@mkdir -p $(LAYER_REPORT_DIR)
	@failed=0; \
	 for level in $(LAYER_LEVELS); do \
	   $(PYTHON_EXE) scripts/layer_digest.py check $(call layer_gds,$$level) $(LAYER_DIGEST_DIR)/$$level.layers \
	    > $(LAYER_REPORT_DIR)/$$level.txt 2>&1 || failed=1; \
	   cat $(LAYER_REPORT_DIR)/$$level.txt; \
	 done; \
	 test $$failed -eq 0

eco-layer-check:
	@mkdir -p $(LAYER_REPORT_DIR)
	@$(PYTHON_EXE) scripts/layer_digest.py check $(ECO_GDS) $(LAYER_DIGEST_DIR)/spmv_cluster.layers --changed-file $(ECO_LAYERS) \
	  > $(LAYER_REPORT_DIR)/eco.txt 2>&1; status=$$?; cat $(LAYER_REPORT_DIR)/eco.txt; exit $$status

# on a level's GDS and a digest written from it here: the GDS as it is must pass, and so must a
# copy with one M2 wire moved while M2 may change; that copy with one M3 wire or one logic cell
# moved as well, M2 listed but unchanged, an unknown layer, an empty list, a cut GDS, a digest
# line it cannot read and a missing digest must fail, each for its own reason
LAYER_SELFTEST_LEVEL ?= spmv_tile
LAYER_SELFTEST_DIR := build/verify/layer_selftest

layer-check-selftest: $(call layer_gds,$(LAYER_SELFTEST_LEVEL))
	@rm -rf $(LAYER_SELFTEST_DIR)
	@mkdir -p $(LAYER_SELFTEST_DIR)
	@$(PYTHON_EXE) scripts/layer_digest.py write $(call layer_gds,$(LAYER_SELFTEST_LEVEL)) $(LAYER_SELFTEST_DIR)/base.layers --release selftest
	@$(PYTHON_EXE) scripts/gds_move.py $(call layer_gds,$(LAYER_SELFTEST_LEVEL)) $(LAYER_SELFTEST_DIR)/moved_m2.gds --wire M2
	@$(PYTHON_EXE) scripts/gds_move.py $(LAYER_SELFTEST_DIR)/moved_m2.gds $(LAYER_SELFTEST_DIR)/moved_m3.gds --wire M3
	@$(PYTHON_EXE) scripts/gds_move.py $(LAYER_SELFTEST_DIR)/moved_m2.gds $(LAYER_SELFTEST_DIR)/moved_cell.gds --instance --by 0.054,0
	@printf '# no layer yet\n' > $(LAYER_SELFTEST_DIR)/empty.txt
	@head -c 1000000 $(call layer_gds,$(LAYER_SELFTEST_LEVEL)) > $(LAYER_SELFTEST_DIR)/cut.gds
	@sed '0,/^layer /s/ shapes / shape /' $(LAYER_SELFTEST_DIR)/base.layers > $(LAYER_SELFTEST_DIR)/unparsed.layers
	@failed=0; \
	 pass() { \
	   name=$$1; shift; \
	   if "$$@" > $(LAYER_SELFTEST_DIR)/$$name.log 2>&1; then echo "selftest layer-check $$name: passed as it must"; \
	   else echo "selftest layer-check $$name: failed a good input"; tail -n 5 $(LAYER_SELFTEST_DIR)/$$name.log; failed=1; fi; \
	 }; \
	 check() { \
	   name=$$1; reason=$$2; shift 2; \
	   if "$$@" > $(LAYER_SELFTEST_DIR)/$$name.log 2>&1; then echo "selftest layer-check $$name: passed a bad input"; failed=1; \
	   elif grep -q "$$reason" $(LAYER_SELFTEST_DIR)/$$name.log; then \
	     echo "selftest layer-check $$name: failed as it must: $$(grep -h "$$reason" $(LAYER_SELFTEST_DIR)/$$name.log | head -n 1)"; \
	   else echo "selftest layer-check $$name: failed for another reason"; tail -n 3 $(LAYER_SELFTEST_DIR)/$$name.log; failed=1; fi; \
	 }; \
	 digest=$(LAYER_SELFTEST_DIR)/base.layers; \
	 pass unchanged $(PYTHON_EXE) scripts/layer_digest.py check $(call layer_gds,$(LAYER_SELFTEST_LEVEL)) $$digest; \
	 pass moved_m2 $(PYTHON_EXE) scripts/layer_digest.py check $(LAYER_SELFTEST_DIR)/moved_m2.gds $$digest --changed M2; \
	 check moved_m3 "M3 (30/0): differs.*FAIL" \
	  $(PYTHON_EXE) scripts/layer_digest.py check $(LAYER_SELFTEST_DIR)/moved_m3.gds $$digest --changed M2; \
	 check moved_cell "instances: differ.*FAIL" \
	  $(PYTHON_EXE) scripts/layer_digest.py check $(LAYER_SELFTEST_DIR)/moved_cell.gds $$digest --changed M2; \
	 check unchanged_listed "M2 (20/0): equal.*listed as changed" \
	  $(PYTHON_EXE) scripts/layer_digest.py check $(call layer_gds,$(LAYER_SELFTEST_LEVEL)) $$digest --changed M2; \
	 check unknown_layer "FAIL (no layer named M10" \
	  $(PYTHON_EXE) scripts/layer_digest.py check $(LAYER_SELFTEST_DIR)/moved_m2.gds $$digest --changed M10; \
	 check empty_list "FAIL (.*names no layer" \
	  $(PYTHON_EXE) scripts/layer_digest.py check $(LAYER_SELFTEST_DIR)/moved_m2.gds $$digest --changed-file $(LAYER_SELFTEST_DIR)/empty.txt; \
	 check cut_gds "FAIL (cannot read" \
	  $(PYTHON_EXE) scripts/layer_digest.py check $(LAYER_SELFTEST_DIR)/cut.gds $$digest; \
	 check unparsed_digest "FAIL (unparsed digest line" \
	  $(PYTHON_EXE) scripts/layer_digest.py check $(LAYER_SELFTEST_DIR)/moved_m2.gds $(LAYER_SELFTEST_DIR)/unparsed.layers --changed M2; \
	 check missing_digest "FAIL (no digest" \
	  $(PYTHON_EXE) scripts/layer_digest.py check $(LAYER_SELFTEST_DIR)/moved_m2.gds $(LAYER_SELFTEST_DIR)/absent.layers; \
	 test $$failed -eq 0 && echo "layer-check-selftest: every bad input failed and every good one passed"

# the DRC windows of the top that hold a shape of a metal-only change, each of which must have
# been drawn with no marker by the changed top's sign-off run or by further draws of it, given as
# make drc-changed ECO_DRC_RUNS="build/signoff/NAME build/signoff/NAME-seed3"
ECO_DRC_RUNS ?=
DRC_CHANGED_BASE ?= $(ECO_BASE_DB:.odb=.gds)

.PHONY: drc-changed drc-changed-selftest

# DRC_PREVIEWS may name stopped draws, whose windows are then listed against each window left out
DRC_PREVIEWS ?= $(patsubst %/drc,%,$(wildcard build/signoff/preview-seed*/drc))

drc-changed:
	@test -n "$(strip $(ECO_DRC_RUNS))" || { echo "drc-changed: FAIL (no sign-off run of the changed top, give ECO_DRC_RUNS)"; exit 1; }
	@mkdir -p $(LAYER_REPORT_DIR)
	@$(PYTHON_EXE) scripts/drc_changed.py $(DRC_CHANGED_BASE) $(ECO_GDS) $(ECO_DRC_RUNS) $(if $(DRC_PREVIEWS),--preview $(DRC_PREVIEWS)) \
	  > $(LAYER_REPORT_DIR)/drc_changed.txt 2>&1; status=$$?; cat $(LAYER_REPORT_DIR)/drc_changed.txt; exit $$status

# on the tile's sign-off draw: a copy with one M2 wire moved in a window that the draw left out
# must fail, and one moved in a drawn window must pass; the copy is taken as the base, so that
# the draw's own GDS is the changed one
DRC_SELFTEST_LEVEL ?= spmv_tile
DRC_SELFTEST_RUN ?= build/signoff/spmv_tile
DRC_SELFTEST_DIR := build/verify/drc_changed_selftest

drc-changed-selftest:
	@rm -rf $(DRC_SELFTEST_DIR)
	@mkdir -p $(DRC_SELFTEST_DIR)
	@failed=0; gds=$(call layer_gds,$(DRC_SELFTEST_LEVEL)); \
	 for kind in drawn undrawn; do \
	   centre=$$($(PYTHON_EXE) scripts/drc_changed.py $$gds $$gds $(DRC_SELFTEST_RUN) --pick $$kind | sed -n 's/.* centre //p'); \
	   test -n "$$centre" || { echo "selftest drc-changed: no $$kind window found"; exit 1; }; \
	   $(PYTHON_EXE) scripts/gds_move.py $$gds $(DRC_SELFTEST_DIR)/$$kind.gds --wire M2 --near $$centre || exit 1; \
	   $(PYTHON_EXE) scripts/drc_changed.py $(DRC_SELFTEST_DIR)/$$kind.gds $$gds $(DRC_SELFTEST_RUN) > $(DRC_SELFTEST_DIR)/$$kind.log 2>&1; \
	   status=$$?; \
	   if [ $$kind = drawn ]; then \
	     if [ $$status -eq 0 ]; then echo "selftest drc-changed drawn: passed as it must: $$(tail -n 1 $(DRC_SELFTEST_DIR)/$$kind.log)"; \
	     else echo "selftest drc-changed drawn: failed a change inside a drawn window"; tail -n 5 $(DRC_SELFTEST_DIR)/$$kind.log; failed=1; fi; \
	   elif [ $$status -eq 0 ]; then echo "selftest drc-changed undrawn: passed a change in a window that was not drawn"; failed=1; \
	   elif grep -q "not drawn FAIL" $(DRC_SELFTEST_DIR)/$$kind.log; then \
	     echo "selftest drc-changed undrawn: failed as it must: $$(grep -h "not drawn FAIL" $(DRC_SELFTEST_DIR)/$$kind.log | head -n 1)"; \
	   else echo "selftest drc-changed undrawn: failed for another reason"; tail -n 5 $(DRC_SELFTEST_DIR)/$$kind.log; failed=1; fi; \
	 done; \
	 test $$failed -eq 0

# extraction: the router's SPEF against sign-off's on the same layout, net by net and by layer,
# and the top timed with the tile's views written from each. EXTRACT_BUILD may name another
# build's folder, whose final stages and sign-off runs are then only read.
EXTRACT_BUILD ?= build
EXTRACT_DIR := build/extract
EXTRACT_THREADS ?= 3
EXTRACT_LEVELS := spmv_tile spmv_cluster
EXTRACT_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
extract_router_spef = $(EXTRACT_BUILD)/$(1)/final/$(1)_$(2).spef
extract_signoff_spef = $(EXTRACT_BUILD)/signoff/$(1)/parasitics/$(if $(filter fast,$(2)),FF,$(if $(filter typical,$(2)),TT,SS)).spef
extract_compare = python3 scripts/spef_compare.py --level $(1) --router $(2) --signoff $(3) \
  --def $(EXTRACT_BUILD)/$(1)/final/$(1).def --lef $(EXTRACT_TECH_LEF)

.PHONY: extraction-compare extraction-compare-selftest extraction-trace extraction-views extraction-timing extraction-timing-selftest

extraction-compare:
	@mkdir -p $(EXTRACT_DIR)
	@failed=0; \
	 for level in $(EXTRACT_LEVELS); do \
	   $(call extract_compare,$${level},$(call extract_router_spef,$${level},slow),$(call extract_signoff_spef,$${level},slow)) \
	     --out $(EXTRACT_DIR)/compare_$$level.tsv > $(EXTRACT_DIR)/compare_$$level.txt 2>&1 || failed=1; \
	   cat $(EXTRACT_DIR)/compare_$$level.txt; \
	 done; \
	 test $$failed -eq 0

# copies of the tile's inputs that must each fail for their own reason: a SPEF without its
# name map, a net without its capacitors, a SPEF cut inside a net, a DEF without nets, a
# sign-off SPEF with half of its nets left out, a net whose total is not its capacitors' sum,
# the two extractions taken as ones that must agree, and a layout newer than both SPEF files
EXTRACT_SELFTEST_DIR := $(EXTRACT_DIR)/selftest
EXTRACT_SELFTEST_ROUTER = $(call extract_router_spef,spmv_tile,slow)
EXTRACT_SELFTEST_SIGNOFF = $(call extract_signoff_spef,spmv_tile,slow)

extraction-compare-selftest:
	@rm -rf $(EXTRACT_SELFTEST_DIR)
	@mkdir -p $(EXTRACT_SELFTEST_DIR)
	@awk '/^\*NAME_MAP/ {skip = 1; next} skip && /^\*(PORTS|D_NET)/ {skip = 0} !skip' $(EXTRACT_SELFTEST_ROUTER) \
	  > $(EXTRACT_SELFTEST_DIR)/no_name_map.spef
	@awk '/^\*D_NET/ {nets++} nets == 100 && /^\*CAP/ {skip = 1; next} skip && /^\*RES/ {skip = 0} !skip' $(EXTRACT_SELFTEST_ROUTER) \
	  > $(EXTRACT_SELFTEST_DIR)/no_cap.spef
	@head -n 800000 $(EXTRACT_SELFTEST_ROUTER) > $(EXTRACT_SELFTEST_DIR)/cut.spef
	@awk '/^NETS / {skip = 1} !skip {print} /^END NETS/ {skip = 0}' $(EXTRACT_BUILD)/spmv_tile/final/spmv_tile.def \
	  > $(EXTRACT_SELFTEST_DIR)/no_nets.def
	@awk '/^\*D_NET/ {nets++} !(/^\*D_NET/ || inside) || nets % 2 {print} /^\*D_NET/ {inside = 1} /^\*END/ {inside = 0}' \
	  $(EXTRACT_SELFTEST_SIGNOFF) > $(EXTRACT_SELFTEST_DIR)/half_nets.spef
	@awk '/^\*D_NET/ && ++nets == 100 {$$3 = $$3 * 2} {print}' $(EXTRACT_SELFTEST_ROUTER) > $(EXTRACT_SELFTEST_DIR)/wrong_total.spef
	@cp $(EXTRACT_BUILD)/spmv_tile/final/spmv_tile.def $(EXTRACT_SELFTEST_DIR)/newer.def
	@for copy in no_name_map no_cap cut wrong_total; do \
	   ! cmp -s $(EXTRACT_SELFTEST_ROUTER) $(EXTRACT_SELFTEST_DIR)/$$copy.spef || { echo "selftest extraction-compare: $$copy is unchanged"; exit 1; }; \
	 done
	@failed=0; \
	 check() { \
	   name=$$1; reason=$$2; router=$$3; signoff=$$4; layout_file=$$5; shift 5; \
	   if python3 scripts/spef_compare.py --level spmv_tile --router $$router --signoff $$signoff --def $$layout_file \
	       --lef $(EXTRACT_TECH_LEF) "$$@" > $(EXTRACT_SELFTEST_DIR)/$$name.log 2>&1; then \
	     echo "selftest extraction-compare $$name: passed a bad input"; failed=1; \
	   elif grep -q "FAIL (.*$$reason" $(EXTRACT_SELFTEST_DIR)/$$name.log; then \
	     echo "selftest extraction-compare $$name: failed as it must: $$(grep -h FAIL $(EXTRACT_SELFTEST_DIR)/$$name.log)"; \
	   else echo "selftest extraction-compare $$name: failed for another reason"; tail -n 3 $(EXTRACT_SELFTEST_DIR)/$$name.log; failed=1; fi; \
	 }; \
	 layout=$(EXTRACT_BUILD)/spmv_tile/final/spmv_tile.def; \
	 check no_name_map "no \*NAME_MAP section" $(EXTRACT_SELFTEST_DIR)/no_name_map.spef $(EXTRACT_SELFTEST_SIGNOFF) $$layout; \
	 check no_cap "has no \*CAP section" $(EXTRACT_SELFTEST_DIR)/no_cap.spef $(EXTRACT_SELFTEST_SIGNOFF) $$layout; \
	 check cut "ends inside net" $(EXTRACT_SELFTEST_DIR)/cut.spef $(EXTRACT_SELFTEST_SIGNOFF) $$layout; \
	 check no_nets "has no NETS section" $(EXTRACT_SELFTEST_ROUTER) $(EXTRACT_SELFTEST_SIGNOFF) $(EXTRACT_SELFTEST_DIR)/no_nets.def; \
	 check half_nets "of the routed nets are in both files" $(EXTRACT_SELFTEST_ROUTER) $(EXTRACT_SELFTEST_DIR)/half_nets.spef $$layout; \
	 check wrong_total "but its capacitors add to" $(EXTRACT_SELFTEST_DIR)/wrong_total.spef $(EXTRACT_SELFTEST_SIGNOFF) $$layout; \
	 check unequal "where they should agree" $(EXTRACT_SELFTEST_ROUTER) $(EXTRACT_SELFTEST_SIGNOFF) $$layout --expect-equal; \
	 check newer_layout "is older than the layout" $(EXTRACT_SELFTEST_ROUTER) $(EXTRACT_SELFTEST_SIGNOFF) $(EXTRACT_SELFTEST_DIR)/newer.def; \
	 test $$failed -eq 0 && echo "extraction-compare-selftest: every bad input failed"

# the router's extraction of each level's final DEF again: as built, which must give the final
# stage's capacitance, then with every coupling kept as a coupling, with the cells' obstructions
# left out of their views, and also without the router's patches on the wires; each compared
# with sign-off's SPEF. Without the database's layer values the resistances are not the flow's.
EXTRACT_CELL_LEFS := $(foreach vt,R L SL,asap7sc7p5t_28_$(vt)_1x_220121a.lef)
EXTRACT_CASES := as_built all_couplings no_obstructions no_patches

extraction-trace: NUM_THREADS = $(EXTRACT_THREADS)
extraction-trace:
	@mkdir -p $(EXTRACT_DIR)/trace/lef
	@for lef in $(EXTRACT_CELL_LEFS); do \
	   awk '/^  OBS/ {skip = 1} skip && /^  END *$$/ {skip = 0; next} !skip' $(PLATFORM_DIR)/lef/$$lef > $(EXTRACT_DIR)/trace/lef/$$lef; \
	   test $$(grep -c "^  OBS" $(EXTRACT_DIR)/trace/lef/$$lef) -eq 0 || exit 1; \
	   ! cmp -s $(PLATFORM_DIR)/lef/$$lef $(EXTRACT_DIR)/trace/lef/$$lef || exit 1; \
	 done
	@failed=0; \
	 for level in $(EXTRACT_LEVELS); do \
	   dir=$(EXTRACT_DIR)/trace/$$level; mkdir -p $$dir; \
	   layout=$(EXTRACT_BUILD)/$$level/final/$$level.def; \
	   macro_lefs=$$([ $$level = spmv_cluster ] && echo $(EXTRACT_BUILD)/spmv_tile/final/spmv_tile.lef); \
	   awk '/^NETS / {inside = 1} /^END NETS/ {inside = 0} inside {sub(/ RECT \( [-0-9]+ [-0-9]+ [-0-9]+ [-0-9]+ \)/, "")} {print}' \
	     $$layout > $$dir/no_patches.def; \
	   ! cmp -s $$layout $$dir/no_patches.def || { echo "extraction-trace: $$level has no patches"; failed=1; }; \
	   for case in $(EXTRACT_CASES); do \
	     cells=$(PLATFORM_DIR)/lef; case_layout=$$layout; threshold=; \
	     case $$case in \
	       all_couplings) threshold=0 ;; \
	       no_obstructions) cells=$(EXTRACT_DIR)/trace/lef ;; \
	       no_patches) cells=$(EXTRACT_DIR)/trace/lef; case_layout=$$dir/no_patches.def ;; \
	     esac; \
	     CELL_LEF_DIR=$$cells IN_DEF=$$case_layout MACRO_LEFS="$$macro_lefs" COUPLING_THRESHOLD=$$threshold OUT_SPEF=$$dir/$$case.spef \
	       $(LAYOUT) scripts/extract_layout.tcl > $$dir/$$case.log 2>&1 || { tail -n 5 $$dir/$$case.log; failed=1; continue; }; \
	     $(call extract_compare,$${level},$$dir/$$case.spef,$(call extract_signoff_spef,$${level},slow)) \
	       --out $$dir/$$case.tsv > $$dir/$$case.txt 2>&1 || failed=1; \
	     grep -h ': total \|: ground \|: coupling \| FAIL' $$dir/$$case.txt | sed "s/.*: /$$level $$case: /"; \
	   done; \
	   $(call extract_compare,$${level},$$dir/as_built.spef,$(call extract_router_spef,$${level},slow)) --expect-equal \
	     > $$dir/as_built_check.txt 2>&1 || { grep -h FAIL $$dir/as_built_check.txt; failed=1; }; \
	 done; \
	 test $$failed -eq 0

# the tile's views at each corner from sign-off's SPEF, written as the flow writes them from the
# router's; sign-off's three corner files must hold the same parasitics, since the slow one serves all
EXTRACT_VIEW_DIR := $(EXTRACT_DIR)/views_signoff

$(EXTRACT_VIEW_DIR)/views.stamp: NUM_THREADS = $(EXTRACT_THREADS)
$(EXTRACT_VIEW_DIR)/views.stamp: $(call extract_signoff_spef,spmv_tile,slow) $(EXTRACT_BUILD)/spmv_tile/final/spmv_tile.odb \
    flow/tile_abstract.tcl constraints/spmv_tile.sdc $(LAYOUT_COMMON)
	@mkdir -p $(@D)
	@for corner in typical fast; do \
	   cmp -s $< $(call extract_signoff_spef,spmv_tile,$$corner) || { echo "extraction-views: sign-off's $$corner SPEF differs from its slow one"; exit 1; }; \
	 done
	$(call write_views,$(EXTRACT_BUILD)/spmv_tile/final/spmv_tile.odb,$<,$(@D))

extraction-views: $(EXTRACT_VIEW_DIR)/views.stamp

# the top in each mode at SS and FF, as its own timing reads the tile's views, with the present
# views and with those from sign-off's SPEF, on each extraction of the top
EXTRACT_TIMING_DIR := $(EXTRACT_DIR)/timing
EXTRACT_SESSIONS := func_slow func_fast shift_slow shift_fast
extract_views_router := $(EXTRACT_BUILD)/spmv_tile/final
extract_views_signoff := $(EXTRACT_VIEW_DIR)

extraction-timing: NUM_THREADS = $(EXTRACT_THREADS)
extraction-timing: extraction-views
	@failed=0; \
	 for views in router signoff; do \
	   for top in router signoff; do \
	     for session in $(EXTRACT_SESSIONS); do \
	       mode=$${session%_*}; corner=$${session#*_}; dir=$(EXTRACT_TIMING_DIR)/$${views}_$$top/$$session; \
	       view_dir=$$([ $$views = router ] && echo $(extract_views_router) || echo $(extract_views_signoff)); \
	       code=$$([ $$corner = fast ] && echo FF || echo SS); \
	       top_spef=$$([ $$top = router ] && echo $(EXTRACT_BUILD)/spmv_cluster/final/spmv_cluster_$$corner.spef \
	         || echo $(EXTRACT_BUILD)/signoff/spmv_cluster/parasitics/$$code.spef); \
	       rm -rf $$dir; mkdir -p $$dir; \
	       IN_DB=$(EXTRACT_BUILD)/spmv_cluster/final/spmv_cluster.odb IN_SPEF=$$top_spef \
	       CORNER=$$corner SIGNOFF_MODE=$$mode SDC_TEST_CONTROLS=held MACRO_LEFS=$$view_dir/spmv_tile.lef MACRO_SLOW_LIBS= \
	       TILE_VIEW_DIR=$$view_dir OUT_DIR=$$dir $(LAYOUT) scripts/top_view_timing.tcl > $$dir/run.log 2>&1 \
	         || { echo "extraction-timing: $${views}_$$top $$session failed"; grep -h FAIL $$dir/run.log; failed=1; }; \
	     done; \
	   done; \
	 done; \
	 test $$failed -eq 0
	@python3 scripts/view_timing_table.py $(EXTRACT_TIMING_DIR) --sessions $(EXTRACT_SESSIONS) | tee $(EXTRACT_TIMING_DIR)/table.txt

# the sessions and the table on bad inputs: a fast view that is the slow one, a missing top
# SPEF, and a session's summary without its hold lines
EXTRACT_TIMING_SELFTEST_DIR := $(EXTRACT_DIR)/timing_selftest

extraction-timing-selftest: NUM_THREADS = $(EXTRACT_THREADS)
extraction-timing-selftest: extraction-timing
	@rm -rf $(EXTRACT_TIMING_SELFTEST_DIR)
	@mkdir -p $(EXTRACT_TIMING_SELFTEST_DIR)/slow_as_fast
	@cp $(extract_views_signoff)/spmv_tile.lef $(EXTRACT_TIMING_SELFTEST_DIR)/slow_as_fast/
	@cp $(extract_views_signoff)/spmv_tile_slow.lib $(EXTRACT_TIMING_SELFTEST_DIR)/slow_as_fast/spmv_tile_fast.lib
	@cp -r $(EXTRACT_TIMING_DIR)/router_signoff $(EXTRACT_TIMING_DIR)/signoff_signoff $(EXTRACT_TIMING_SELFTEST_DIR)/
	@sed -i '/\thold\t/d' $(EXTRACT_TIMING_SELFTEST_DIR)/signoff_signoff/func_fast/summary.tsv
	@failed=0; \
	 check() { \
	   name=$$1; reason=$$2; shift 2; \
	   if "$$@" > $(EXTRACT_TIMING_SELFTEST_DIR)/$$name.log 2>&1; then \
	     echo "selftest extraction-timing $$name: passed a bad input"; failed=1; \
	   elif grep -q "FAIL.*$$reason" $(EXTRACT_TIMING_SELFTEST_DIR)/$$name.log; then \
	     echo "selftest extraction-timing $$name: failed as it must: $$(grep -h "FAIL.*$$reason" $(EXTRACT_TIMING_SELFTEST_DIR)/$$name.log | head -n 1)"; \
	   else echo "selftest extraction-timing $$name: failed for another reason"; tail -n 3 $(EXTRACT_TIMING_SELFTEST_DIR)/$$name.log; failed=1; fi; \
	 }; \
	 session() { \
	   IN_DB=$(EXTRACT_BUILD)/spmv_cluster/final/spmv_cluster.odb CORNER=fast SIGNOFF_MODE=func SDC_TEST_CONTROLS=held \
	   MACRO_SLOW_LIBS= OUT_DIR=$(EXTRACT_TIMING_SELFTEST_DIR)/$$1 IN_SPEF=$$2 MACRO_LEFS=$$3/spmv_tile.lef TILE_VIEW_DIR=$$3 \
	   $(LAYOUT) scripts/top_view_timing.tcl; \
	 }; \
	 check slow_as_fast "not spmv_tile_fast" session slow_as_fast $(EXTRACT_BUILD)/signoff/spmv_cluster/parasitics/FF.spef \
	   $(EXTRACT_TIMING_SELFTEST_DIR)/slow_as_fast; \
	 check missing_spef "missing .*absent.spef" session missing_spef $(EXTRACT_TIMING_SELFTEST_DIR)/absent.spef $(extract_views_signoff); \
	 check no_hold "func_fast/summary.tsv lacks hold overall" python3 scripts/view_timing_table.py $(EXTRACT_TIMING_SELFTEST_DIR) \
	   --sessions func_fast --tops signoff; \
	 test $$failed -eq 0 && echo "extraction-timing-selftest: every bad input failed"

# SRAM derates from the kit's corner ratios of the cells at the SRAM pins. The table is derived
# once, on release 1.3's closing build named by SRAM_DERATE_BUILD, and a later layout is only
# checked against it (make sram-derate-layout), so that the constraints do not follow it.

.PHONY: sram-derate sram-derate-layout sram-derate-layout-selftest

SRAM_DERATE_BUILD ?= build
SRAM_DERATE_LAYOUT ?= the release 1.3 closing build of spmv_cluster (the release 1.2 base), its final netlist and sign-off extraction
SRAM_DERATE_TABLE := doc/generated/sram_derate.rst
SRAM_DERATE_DIR ?= build/sram_derate
SRAM_DERATE_WIDEN ?= 1.25
SRAM_DERATE_CORNERS := slow typical fast
sram_derate_code = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# $(call sram_pins,CORNER,OUT_DIR): the drivers and loads of every SRAM pin at one corner
sram_pins = CORNER=$(1) OUT_FILE=$(2)/pins_$(1).tsv SDC=constraints/spmv_cluster.sdc \
  TOP_NETLIST=$(SRAM_DERATE_BUILD)/spmv_cluster/final/spmv_cluster.v \
  TOP_SPEF=$(SRAM_DERATE_BUILD)/signoff/spmv_cluster/parasitics/$(call sram_derate_code,$(1)).spef \
  TILE_LIB=$(SRAM_DERATE_BUILD)/spmv_tile/final/spmv_tile_$(1).lib \
  $(STA) -no_init -no_splash -threads 1 -exit scripts/sram_pins.tcl > $(2)/pins_$(1).log 2>&1

sram-derate-pins-%:
	@mkdir -p $(SRAM_DERATE_DIR)
	@$(call sram_pins,$*,$(SRAM_DERATE_DIR)) || { tail -n 3 $(SRAM_DERATE_DIR)/pins_$*.log; exit 1; }
	@tail -n 1 $(SRAM_DERATE_DIR)/pins_$*.log

sram-derate:
	@$(MAKE) --no-print-directory -j 3 $(addprefix sram-derate-pins-,$(SRAM_DERATE_CORNERS))
	@python3 scripts/sram_derate.py derive --pins $(foreach corner,$(SRAM_DERATE_CORNERS),$(SRAM_DERATE_DIR)/pins_$(corner).tsv) \
	  --platform-dir $(PLATFORM_DIR) --layout "$(SRAM_DERATE_LAYOUT)" --widen $(SRAM_DERATE_WIDEN) --out $(SRAM_DERATE_TABLE)

# another layout's drivers, loads, slews and loads against the derivation's, as
# make sram-derate-layout SRAM_DERATE_BUILD=build
sram-derate-layout:
	@$(MAKE) --no-print-directory -j 3 $(addprefix sram-derate-pins-,$(SRAM_DERATE_CORNERS)) SRAM_DERATE_DIR=$(SRAM_DERATE_DIR)/layout
	@python3 scripts/sram_derate.py check-layout --pins $(foreach corner,$(SRAM_DERATE_CORNERS),$(SRAM_DERATE_DIR)/layout/pins_$(corner).tsv) \
	  --platform-dir $(PLATFORM_DIR) --table $(SRAM_DERATE_TABLE)

# the layout's arcs against a copy of the table whose largest SS/TT ratio is 1.30 must fail;
# SRAM_DERATE_DIR names the folder of the layout's pins
sram-derate-layout-selftest:
	@mkdir -p $(SRAM_DERATE_DIR)/selftest
	@sed 's/^max SS\/TT ratio \( *\)[0-9.]*$$/max SS\/TT ratio \11.3000/' $(SRAM_DERATE_TABLE) > $(SRAM_DERATE_DIR)/selftest/low_ratio.rst
	@! cmp -s $(SRAM_DERATE_TABLE) $(SRAM_DERATE_DIR)/selftest/low_ratio.rst || { echo "selftest sram-derate-layout: the table's ratio was not lowered"; exit 1; }
	@if python3 scripts/sram_derate.py check-layout --pins $(foreach corner,$(SRAM_DERATE_CORNERS),$(SRAM_DERATE_DIR)/pins_$(corner).tsv) \
	     --platform-dir $(PLATFORM_DIR) --table $(SRAM_DERATE_DIR)/selftest/low_ratio.rst > $(SRAM_DERATE_DIR)/selftest/layout.log 2>&1; then \
	   echo "selftest sram-derate-layout: passed arcs above the table's largest SS/TT ratio"; exit 1; \
	 elif grep -q "SS/TT up to .* is above the derived 1.3000" $(SRAM_DERATE_DIR)/selftest/layout.log; then \
	   echo "selftest sram-derate-layout: failed as it must: $$(grep -h 'is above' $(SRAM_DERATE_DIR)/selftest/layout.log | head -n 1)"; \
	 else echo "selftest sram-derate-layout: failed for another reason"; tail -n 3 $(SRAM_DERATE_DIR)/selftest/layout.log; exit 1; fi

.PHONY: sram-derate-check sram-derate-check-selftest

sram-derate-check:
	@python3 scripts/sram_derate.py check-sdc --sdc constraints/spmv_cluster.sdc --table $(SRAM_DERATE_TABLE)

# a copy whose late delay factor is one thousandth short must fail
sram-derate-check-selftest:
	@mkdir -p $(SRAM_DERATE_DIR)/selftest
	@late=$$(sed -n 's/^set_timing_derate -late \([0-9.]*\) -cell_delay .*fakeram.*/\1/p' constraints/spmv_cluster.sdc); \
	 test -n "$$late" || { echo "selftest sram-derate-check: no late delay factor of the SRAMs found"; exit 1; }; \
	 short=$$(python3 -c "print(f'{$$late - 0.001:.3f}')"); \
	 sed "s/^\(set_timing_derate -late \)$$late\( -cell_delay .*fakeram\)/\1$$short\2/" constraints/spmv_cluster.sdc \
	   > $(SRAM_DERATE_DIR)/selftest/short.sdc
	@if python3 scripts/sram_derate.py check-sdc --sdc $(SRAM_DERATE_DIR)/selftest/short.sdc --table $(SRAM_DERATE_TABLE) \
	     > $(SRAM_DERATE_DIR)/selftest/check.log 2>&1; then \
	   echo "selftest sram-derate-check: passed a copy whose late factor differs"; exit 1; \
	 elif grep -q "late cell delay .* differs from the table" $(SRAM_DERATE_DIR)/selftest/check.log; then \
	   echo "selftest sram-derate-check: failed as it must: $$(grep -h 'differs' $(SRAM_DERATE_DIR)/selftest/check.log)"; \
	 else echo "selftest sram-derate-check: failed for another reason"; cat $(SRAM_DERATE_DIR)/selftest/check.log; exit 1; fi

# the factor that the timer applies to the read arc and to the input checks of every SRAM,
# on the top with its tiles linked flat, two sessions side by side
.PHONY: sram-derate-report sram-derate-report-selftest

SRAM_REPORT_RUNS ?= func:slow func:fast
SRAM_REPORT_SDC ?= constraints/spmv_cluster.sdc
SRAM_REPORT_THREADS ?= 2
SRAM_REPORT_DIR ?= $(SRAM_DERATE_DIR)/report
SRAM_REPORT_SESSIONS := $(subst :,_,$(SRAM_REPORT_RUNS))

# $(call sram_report,MODE,CORNER,OUT_DIR)
sram_report = SIGNOFF_MODE=$(1) CORNER=$(2) OUT_DIR=$(3) DERATE_SDC=$(SRAM_REPORT_SDC) REFERENCE_SDC=constraints/spmv_cluster.sdc \
  TOP_NETLIST=$(SRAM_DERATE_BUILD)/spmv_cluster/final/spmv_cluster.v TILE_NETLIST=$(SRAM_DERATE_BUILD)/spmv_tile/final/spmv_tile.v \
  TOP_SPEF=$(SRAM_DERATE_BUILD)/signoff/spmv_cluster/parasitics/$(call sram_derate_code,$(2)).spef \
  TILE_SPEF=$(SRAM_DERATE_BUILD)/signoff/spmv_tile/parasitics/$(call sram_derate_code,$(2)).spef \
  $(STA) -no_init -no_splash -threads $(SRAM_REPORT_THREADS) -exit scripts/sram_derate_report.tcl > $(3)/sta.log 2>&1

sram-report-session-%:
	@rm -rf $(SRAM_REPORT_DIR)/$*
	@mkdir -p $(SRAM_REPORT_DIR)/$*
	@$(call sram_report,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$(SRAM_REPORT_DIR)/$*); \
	 echo $$? > $(SRAM_REPORT_DIR)/$*/status.txt; \
	 grep -h "^sram derate:" $(SRAM_REPORT_DIR)/$*/sta.log | tail -n 12 || tail -n 5 $(SRAM_REPORT_DIR)/$*/sta.log

sram-derate-report:
	@$(MAKE) --no-print-directory -j 2 $(addprefix sram-report-session-,$(SRAM_REPORT_SESSIONS))
	@failed=0; \
	 for session in $(SRAM_REPORT_SESSIONS); do \
	   grep -q "^0$$" $(SRAM_REPORT_DIR)/$$session/status.txt || { echo "sram-derate-report: $$session failed"; failed=1; }; \
	 done; \
	 test $$failed -eq 0 && echo "sram-derate-report: every SRAM's factors match the constraints"

# a copy of the constraints with release 1.3's SRAM derates must fail at SS
sram-derate-report-selftest:
	@mkdir -p $(SRAM_DERATE_DIR)/selftest
	@grep -v "^set_timing_derate .*fakeram" constraints/spmv_cluster.sdc > $(SRAM_DERATE_DIR)/selftest/release_1_3.sdc
	@printf '%s\n' "set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]" \
	  "set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]" \
	  >> $(SRAM_DERATE_DIR)/selftest/release_1_3.sdc
	@$(MAKE) --no-print-directory sram-report-session-func_slow SRAM_REPORT_DIR=$(SRAM_DERATE_DIR)/selftest/report \
	  SRAM_REPORT_SDC=$(SRAM_DERATE_DIR)/selftest/release_1_3.sdc > /dev/null
	@log=$(SRAM_DERATE_DIR)/selftest/report/func_slow/sta.log; \
	 if grep -q "^0$$" $(SRAM_DERATE_DIR)/selftest/report/func_slow/status.txt; then \
	   echo "selftest sram-derate-report: passed the release 1.3 derates"; exit 1; \
	 elif grep -q "FAIL .* read late: factor 1.1000 applied" $$log; then \
	   echo "selftest sram-derate-report: failed as it must: $$(grep -h 'FAIL .* read late: factor' $$log | head -n 1)"; \
	 else echo "selftest sram-derate-report: failed for another reason"; tail -n 3 $$log; exit 1; fi
