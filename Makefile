NUM_THREADS ?= 4
export NUM_THREADS

.DEFAULT_GOAL := help
.PHONY: help ci model-test cases unit function-ci tile-function-ci early-ci signoff signoff-tile signoff-top level-power \
  signoff-timing-checks signoff-power-checks model handoff integration-tables release

help:
	@echo "make ci          checks run on every landing (about 20 minutes)"
	@echo "make model-test  reference model and case tests"
	@echo "make unit        unit benches of the tile, gather, feeder, collector and control"
	@echo "make tile-place  tile through placement; make top-place for the top"
	@echo "make signoff     every level from RTL to GDS, then the sign-off runs"
	@echo "make top-drc-draws drc-coverage  further DRC draws of the top and their coverage"
	@echo "make tile-drc-draws tile-drc-coverage  the same for the tile"
	@echo "make handoff     hand-off views of both levels in build/handoff, with a manifest"
	@echo "make release     the sign-off command's release bars on both levels"
	@echo "make base-check  both levels' final base layers against the released digests in signoff/base"
	@echo "make model       protocol models (outside CI)"
	@echo "make spare-trial the release 1.3 interrupt on a patched copy and its spare-cell mapping"
	@echo "make eco-bench   the release 1.3 patches applied to copies in build/eco, and the patched bench on the patched RTL"
	@echo "make irq-checks  the own checks, flat timing and flat power of the release 1.3 top on the ECO stage's build"
	@echo "make mutant-proofs mutant-bounded  proofs and bounded checks of surviving mutants"

include tools/flow.mk
include tools/verify.mk
include tools/spare_trial.mk
include tools/eco_layout.mk
include tools/eco_checks.mk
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

# sign-off checks on the sources

function-ci:
	signoff run signoff/spmv_cluster.toml --only lock,design,bench,coverage,mutants --out build/ci/cluster-function -j $(NUM_THREADS)

tile-function-ci:
	signoff run signoff/spmv_tile.toml --only lock,design --out build/ci/tile-function

early-ci: tile-place top-synth
	signoff run signoff/spmv_tile.toml --early build/spmv_tile/placed.def --out build/ci/tile-early
	signoff run signoff/spmv_cluster.toml --early build/spmv_cluster/synth.v --out build/ci/cluster-early

ci: model-test unit function-ci eco-bench-selftest eco-function-ci tile-function-ci tile-place tile-check tile-equiv early-ci
	@echo "ci: all steps passed"

# every level from a clean checkout to GDS, then the sign-off runs and the project's own checks

SIGNOFF_THREADS ?= 8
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

# after the sign-off runs, two branches side by side: flat timing and the own checks of the
# final netlists, and the levels' power with the flat power and its ratios
signoff-timing-checks:
	$(MAKE) -j 2 flat-timing FLAT_THREADS=3
	$(MAKE) -k verify $(FINAL_CHECKS)

signoff-power-checks: level-power
	$(MAKE) flat-power FLAT_POWER_THREADS=4

# the tile is built first in a make of its own, so that the top's make reads the routed
# tile's views and not the placed tile's; the base layers of both are then held to the
# released base's digests beside the other checks
signoff:
	$(MAKE) tile-all
	$(MAKE) -j 2 signoff-top
	$(MAKE) -j 2 -k signoff-timing-checks signoff-power-checks base-check

# the release bars on the build that make signoff left, the tile first
release:
	signoff run signoff/spmv_tile.toml --release --out build/signoff/release-tile -j $(SIGNOFF_THREADS)
	signoff run signoff/spmv_cluster.toml --release --out build/signoff/release-top -j $(SIGNOFF_THREADS)

# further DRC draws of the top on the final GDS, and the share of the die's windows that the
# sign-off run's draw and these cover together
DRC_SEEDS ?= 1 2 3 4 5 6
DRC_THREADS ?= 4
DRC_RUNS ?= build/signoff/spmv_cluster $(foreach seed,$(DRC_SEEDS),build/signoff/top-drc-seed$(seed))
DRC_TARGET ?= 75

.PHONY: top-drc-draws drc-coverage drc-coverage-selftest tile-drc-draws tile-drc-coverage

top-drc-draws: $(foreach seed,$(DRC_SEEDS),top-drc-seed-$(seed))

top-drc-seed-%:
	signoff run signoff/spmv_cluster.toml --only drc --seed $* --out build/signoff/top-drc-seed$* -j $(DRC_THREADS)

drc-coverage:
	$(PYTHON_EXE) scripts/drc_coverage.py $(DRC_RUNS) --target $(DRC_TARGET)

# the same for the tile, whose 77 windows are drawn 36 at a time
TILE_DRC_RUNS ?= build/signoff/spmv_tile $(foreach seed,$(DRC_SEEDS),build/signoff/tile-drc-seed$(seed))

tile-drc-draws: $(foreach seed,$(DRC_SEEDS),tile-drc-seed-$(seed))

tile-drc-seed-%:
	signoff run signoff/spmv_tile.toml --only drc --seed $* --out build/signoff/tile-drc-seed$* -j $(DRC_THREADS)

tile-drc-coverage:
	$(PYTHON_EXE) scripts/drc_coverage.py $(TILE_DRC_RUNS) --target $(DRC_TARGET)

# a draw whose report names another GDS must fail
drc-coverage-selftest:
	@rm -rf build/verify/drc_selftest
	@mkdir -p build/verify/drc_selftest/other
	@sed 's/"\([0-9a-f]\{12\}\)\([0-9a-f]\{52\}\)"/"000000000000\2"/' $(firstword $(DRC_RUNS))/report.json > build/verify/drc_selftest/other/report.json
	@ln -s $(abspath $(firstword $(DRC_RUNS)))/drc build/verify/drc_selftest/other/drc
	@if $(PYTHON_EXE) scripts/drc_coverage.py $(firstword $(DRC_RUNS)) build/verify/drc_selftest/other --target 0 > build/verify/drc_selftest/run.log 2>&1; then \
	   echo "selftest drc-coverage: passed a draw of another GDS"; exit 1; \
	 elif grep -q "checked another GDS" build/verify/drc_selftest/run.log; then \
	   echo "selftest drc-coverage: failed as it must: $$(tail -n 1 build/verify/drc_selftest/run.log)"; \
	 else echo "selftest drc-coverage: failed for another reason"; cat build/verify/drc_selftest/run.log; exit 1; fi

# release 1.3 trial: the error interrupt patched into a copy of rtl/, never into rtl/ itself

.PHONY: spare-trial spare-trial-rtl spare-trial-map spare-trial-map-selftest

spare-trial-rtl:
	@rm -rf $(SPARE_TRIAL_DIR)/rtl
	@mkdir -p $(SPARE_TRIAL_DIR)
	@cp -r rtl $(SPARE_TRIAL_DIR)/rtl
	@patch -s -d $(SPARE_TRIAL_DIR) -p1 --no-backup-if-mismatch < scripts/spare_trial/error_irq.patch

# the mapping onto the cfg groups of a placed or final top; SPARE_TRIAL_DEF may name another build's
SPARE_TRIAL_DEF ?= $(TOP_DIR)/placed.def

spare-trial-map:
	@mkdir -p $(SPARE_TRIAL_DIR)
	@python3 scripts/spare_trial/map_spares.py $(SPARE_TRIAL_DEF) --report $(SPARE_TRIAL_DIR)/map.txt

# with every cfg group but the first taken out of a copy, a kind runs out and the mapping must fail
spare-trial-map-selftest:
	@mkdir -p $(SPARE_TRIAL_DIR)/selftest
	@grep -v -E '^ *- spare_cfg_(0[1-9]|[1-9][0-9])_' $(SPARE_TRIAL_DEF) > $(SPARE_TRIAL_DIR)/selftest/one_group.def
	@if python3 scripts/spare_trial/map_spares.py $(SPARE_TRIAL_DIR)/selftest/one_group.def > $(SPARE_TRIAL_DIR)/selftest/one_group.log 2>&1; then \
	  echo "spare-trial-map-selftest: the mapping passed a layout with one cfg group"; exit 1; fi
	@grep -q "FAIL (no unused" $(SPARE_TRIAL_DIR)/selftest/one_group.log || \
	  { tail -n 5 $(SPARE_TRIAL_DIR)/selftest/one_group.log; echo "spare-trial-map-selftest: failed for another reason"; exit 1; }
	@echo "spare-trial-map-selftest: failed as it must: $$(tail -n 1 $(SPARE_TRIAL_DIR)/selftest/one_group.log)"

spare-trial: spare-trial-lint spare-trial-check spare-trial-equiv spare-trial-selftest spare-trial-map spare-trial-map-selftest

# release 1.3: the error interrupt as patches to copies of rtl/, tb/ and constraints/, never to
# the released files themselves

ECO := error_irq
ECO_DIR := build/eco/$(ECO)
ECO_PATCHES := eco/$(ECO)
ECO_FOLDERS := rtl tb constraints
ECO_RTL_PATCH ?= $(ECO_PATCHES)/rtl.patch
ECO_BENCH_PATCH ?= $(ECO_PATCHES)/bench.patch
ECO_CONSTRAINTS_PATCH ?= $(ECO_PATCHES)/constraints.patch
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_THREADS ?= 4

.PHONY: eco-copy eco-bench eco-bench-selftest eco-function-ci

eco-copy:
	@for patch in $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(ECO_CONSTRAINTS_PATCH); do \
	   test -f $$patch || { echo "eco-copy: FAIL (no patch $$patch)"; exit 1; }; \
	 done
	@rm -rf $(addprefix $(ECO_DIR)/,$(ECO_FOLDERS)) $(ECO_DESIGN)
	@mkdir -p $(ECO_DIR)
	@cp -r $(ECO_FOLDERS) $(ECO_DIR)/
	@for patch in $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(ECO_CONSTRAINTS_PATCH); do \
	   patch -s -d $(ECO_DIR) -p1 --no-backup-if-mismatch --forward < $$patch || { echo "eco-copy: FAIL ($$patch does not apply)"; exit 1; }; \
	 done
	@python3 scripts/eco_design.py design.json $(ECO_DIR) --output $(ECO_DESIGN) --folders $(ECO_FOLDERS)

# the patched bench's runs on the patched RTL, as the sign-off command runs them but in the
# team's simulator
ECO_BENCH_DIR := $(ECO_DIR)/bench

eco-bench: eco-copy
	@mkdir -p $(ECO_BENCH_DIR)
	@rm -f $(ECO_BENCH_DIR)/*.log $(ECO_BENCH_DIR)/*.stderr
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  print("\n".join(sys.argv[2:] + design["files"] + design["bench"]["files"]))' $(ECO_DESIGN) \
	  tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv > $(ECO_BENCH_DIR)/files.f
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(ECO_DESIGN) \
	  > $(ECO_BENCH_DIR)/runs.txt
	@test $$(grep -c . $(ECO_BENCH_DIR)/runs.txt) -gt 0 || { echo "eco-bench: FAIL (no runs)"; exit 1; }
	@tr '\n' '\0' < $(ECO_BENCH_DIR)/runs.txt | \
	 xargs -0 -P $(ECO_THREADS) -I RUN sh -c 'tools/run_bench.sh $(ECO_BENCH_DIR)/$$(echo "RUN" | tr -c "a-z0-9_\n" _).log \
	   $(ECO_BENCH_DIR)/files.f spmv_cluster_tb RUN' > $(ECO_BENCH_DIR)/summary.txt; \
	 sort $(ECO_BENCH_DIR)/summary.txt; \
	 passed=$$(grep -c '^PASS' $(ECO_BENCH_DIR)/summary.txt); runs=$$(grep -c . $(ECO_BENCH_DIR)/runs.txt); \
	 echo "eco-bench: $$passed of $$runs runs passed"; test $$passed -eq $$runs

# the patched bench on five bad copies of the interrupt, each of which must fail for its own
# reason: ERROR following the error level, a W1C winning over the set at its edge, ERROR set a
# cycle after the STATUS bit, ERROR cleared by START, and release 1.2's registers
ECO_SELFTEST_DIR := $(ECO_DIR)/selftest
ECO_REGISTERS := $(ECO_DIR)/rtl/cfg_regs.sv

eco-bench-selftest: eco-bench
	@rm -rf $(ECO_SELFTEST_DIR)
	@mkdir -p $(ECO_SELFTEST_DIR)
	@python3 scripts/edit_copy.py $(ECO_REGISTERS) $(ECO_SELFTEST_DIR)/level/cfg_regs.sv \
	  --find "irq_status[1] <= error_event ||" --replace "irq_status[1] <= status_column_error || status_response_error ||" \
	  --file-list $(ECO_BENCH_DIR)/files.f --file-list-out $(ECO_SELFTEST_DIR)/level.f > /dev/null
	@python3 scripts/edit_copy.py $(ECO_REGISTERS) $(ECO_SELFTEST_DIR)/clear/cfg_regs.sv \
	  --find "irq_status[1] <= error_event || (irq_status[1] && !(irq_status_clear && write_data[1]));" \
	  --replace "irq_status[1] <= (error_event || irq_status[1]) && !(irq_status_clear && write_data[1]);" \
	  --file-list $(ECO_BENCH_DIR)/files.f --file-list-out $(ECO_SELFTEST_DIR)/clear.f > /dev/null
	@python3 scripts/edit_copy.py $(ECO_REGISTERS) $(ECO_SELFTEST_DIR)/start/cfg_regs.sv \
	  --find "(irq_status[1] && !(irq_status_clear && write_data[1]))" \
	  --replace "(irq_status[1] && !(irq_status_clear && write_data[1]) && !start_accept)" \
	  --file-list $(ECO_BENCH_DIR)/files.f --file-list-out $(ECO_SELFTEST_DIR)/start.f > /dev/null
	@python3 scripts/edit_copy.py $(ECO_REGISTERS) $(ECO_SELFTEST_DIR)/late/cfg_regs.sv --find "  assign error_event = " \
	  --replace "  logic error_now;\n  logic error_late;\n  always_ff @(posedge clk) error_late <= error_now;\n  assign error_event = error_late;\n  assign error_now = " \
	  --file-list $(ECO_BENCH_DIR)/files.f --file-list-out $(ECO_SELFTEST_DIR)/late.f > /dev/null
	@sed 's#^$(ECO_REGISTERS)$$#rtl/cfg_regs.sv#' $(ECO_BENCH_DIR)/files.f > $(ECO_SELFTEST_DIR)/release_1_2.f
	@! cmp -s $(ECO_BENCH_DIR)/files.f $(ECO_SELFTEST_DIR)/release_1_2.f
	@failed=0; \
	 check() { \
	   name=$$1; run=$$2; reason=$$3; \
	   if tools/run_bench.sh $(ECO_SELFTEST_DIR)/$$name.log $(ECO_SELFTEST_DIR)/$$name.f spmv_cluster_tb +test=$$run > /dev/null; then \
	     echo "selftest eco-bench $$name: the bench passed a bad copy"; failed=1; \
	   elif grep -q "^BENCH FAIL: .*$$reason" $(ECO_SELFTEST_DIR)/$$name.log; then \
	     echo "selftest eco-bench $$name: failed as it must: $$(grep -h "^BENCH FAIL: .*$$reason" $(ECO_SELFTEST_DIR)/$$name.log | head -n 1)"; \
	   else echo "selftest eco-bench $$name: failed for another reason"; grep -h "^BENCH FAIL" $(ECO_SELFTEST_DIR)/$$name.log | head -n 3; failed=1; fi; \
	 }; \
	 check level backpressure "ERROR cleared, both IRQ_ENABLE bits"; \
	 check clear backpressure "cfg_irq never rose"; \
	 check late backpressure "RESPONSE_ERROR and ERROR apart"; \
	 check start backpressure "IRQ_STATUS after a START with ERROR pending"; \
	 check release_1_2 sizes "IRQ_ENABLE written with ones"; \
	 test $$failed -eq 0 && echo "eco-bench-selftest: every bad copy failed"

eco-function-ci: eco-copy
	signoff run signoff/spmv_cluster_irq.toml --only lock,design,bench --out build/ci/cluster-irq-function -j $(NUM_THREADS)
