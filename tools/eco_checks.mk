# the project's own checks on the changed top of release 1.3, each into folders of its own.
# They read the build that the ECO stage left and never start a layout run: the changed
# top's files are given to make as old files (-o), and a missing one fails its check.

IRQ_NETLIST = $(IRQ_FINAL)/spmv_cluster.v
IRQ_DEF = $(IRQ_FINAL)/spmv_cluster.def
IRQ_SDC = $(ECO_DIR)/constraints/spmv_cluster.sdc
IRQ_TILE_NETLIST = $(TILE_FINAL)/spmv_tile.v
IRQ_CHANGE_CELLS ?= eco/error_irq/cells.csv
IRQ_SIGNOFF ?= build/signoff/spmv_cluster_irq
IRQ_VERIFY_DIR = $(VERIFY_DIR)/irq
IRQ_OLD_FILES = -o $(IRQ_NETLIST) -o $(IRQ_TILE_NETLIST)

.PHONY: irq-checks irq-flat-timing irq-flat-power irq-level-power irq-top-scan-sim irq-scan-chains irq-gated-flops \
        irq-vt-share irq-utilization

# flat timing at SS and FF in both modes with the patched constraints, two sessions at a
# time; the top's parasitics are sign-off's extraction where its run left them, as for the base
IRQ_FLAT_DIR = build/flat_irq
IRQ_FLAT_THREADS ?= 3
IRQ_FLAT_SESSIONS ?= 2
IRQ_FLAT_TOP_SPEF = $(if $(wildcard $(IRQ_SIGNOFF)/parasitics/SS.spef),$(IRQ_SIGNOFF)/parasitics/CODE.spef,$(IRQ_FINAL)/spmv_cluster_CORNER.spef)

irq-flat-timing:
	@$(MAKE) --no-print-directory -j $(IRQ_FLAT_SESSIONS) flat-timing FLAT_DIR=$(IRQ_FLAT_DIR) FLAT_THREADS=$(IRQ_FLAT_THREADS) FLAT_SDC=$(IRQ_SDC) \
	  FLAT_TOP_NETLIST=$(IRQ_NETLIST) FLAT_TOP_SPEF=$(IRQ_FLAT_TOP_SPEF) FLAT_TOP_REFERENCE=$(IRQ_SIGNOFF)/timing \
	  FLAT_TOP_FLOW_LOG=$(IRQ_DIR)/final.log FLAT_CHANGE_CELLS=$(IRQ_CHANGE_CELLS)

# flat power at the three loads from the patched bench's gate-level runs; the sum of levels
# beside it is the changed top's own power runs and the tile's, which is not changed, so
# the power runs at two tiles and idle are those of the changed top and of the tile
IRQ_POWER_DIR = build/power/flat_irq
IRQ_POWER_THREADS ?= 4
IRQ_POWER_FULL ?= $(IRQ_SIGNOFF)
IRQ_POWER_PARTIAL ?= build/signoff/irq-power-partial
IRQ_POWER_IDLE ?= build/signoff/irq-power-idle

irq-flat-power:
	@$(MAKE) --no-print-directory flat-power FLAT_POWER_DIR=$(IRQ_POWER_DIR) FLAT_POWER_THREADS=$(IRQ_POWER_THREADS) \
	  FLAT_SDC=$(IRQ_SDC) FLAT_POWER_TOP_NETLIST=$(IRQ_NETLIST) FLAT_POWER_TOP_SPEF=$(IRQ_FINAL)/spmv_cluster_typical.spef \
	  FLAT_POWER_DESIGN=$(ECO_DESIGN) FLAT_POWER_BENCH_DIR=$(ECO_DIR)/tb \
	  POWER_FULL=$(IRQ_POWER_FULL) POWER_PARTIAL=$(IRQ_POWER_PARTIAL) POWER_IDLE=$(IRQ_POWER_IDLE)

irq-level-power:
	signoff run signoff/spmv_cluster_irq.toml --only power -D power_run=test=partial --out $(IRQ_POWER_PARTIAL) -j 4
	signoff run signoff/spmv_cluster_irq.toml --only power -D power_run=test=idle --out $(IRQ_POWER_IDLE) -j 4
	signoff run signoff/spmv_tile.toml --only power -D power_run=test=partial --out $(TILE_POWER_PARTIAL) -j 4
	signoff run signoff/spmv_tile.toml --only power -D power_run=test=idle --out $(TILE_POWER_IDLE) -j 4

# scan shift through all twenty chains of the changed top
irq-top-scan-sim:
	@$(MAKE) --no-print-directory top-scan-sim $(IRQ_OLD_FILES) TOP_CHECK_NETLIST=$(IRQ_NETLIST) \
	  TILE_CHECK_NETLIST=$(IRQ_TILE_NETLIST) TOP_SCAN_DIR=$(IRQ_VERIFY_DIR)/top_scan

# the top's four chains flop by flop as in the released base, the change's flops among them
irq-scan-chains:
	@mkdir -p $(IRQ_VERIFY_DIR)/chains
	@python3 scripts/scan_chains.py $(TOP_FINAL)/spmv_cluster.v --chains 4 --first 16 \
	  --listing $(IRQ_VERIFY_DIR)/chains/spmv_cluster.txt > $(IRQ_VERIFY_DIR)/chains/spmv_cluster.log; base=$$?; \
	 python3 scripts/scan_chains.py $(IRQ_NETLIST) --chains 4 --first 16 \
	  --listing $(IRQ_VERIFY_DIR)/chains/spmv_cluster_irq.txt > $(IRQ_VERIFY_DIR)/chains/spmv_cluster_irq.log; changed=$$?; \
	 cat $(IRQ_VERIFY_DIR)/chains/spmv_cluster_irq.log; \
	 test $$base -eq 0 || { echo "irq-scan-chains: FAIL (the base's chains did not pass)"; cat $(IRQ_VERIFY_DIR)/chains/spmv_cluster.log; exit 1; }; \
	 test $$changed -eq 0 || exit 1; \
	 diff $(IRQ_VERIFY_DIR)/chains/spmv_cluster.txt $(IRQ_VERIFY_DIR)/chains/spmv_cluster_irq.txt > $(IRQ_VERIFY_DIR)/chains/difference.txt \
	  || { echo "irq-scan-chains: FAIL (the chains differ from the base's, see $(IRQ_VERIFY_DIR)/chains/difference.txt)"; exit 1; }; \
	 flops=$$(awk -F, '$$2 == "SDFH" {print $$3}' $(IRQ_CHANGE_CELLS)); \
	 test -n "$$flops" || { echo "irq-scan-chains: FAIL (no flop in $(IRQ_CHANGE_CELLS))"; exit 1; }; \
	 for flop in $$flops; do \
	   awk -v flop=$$flop '/^chain/ {chain = $$2; position = 0; next} {position++} $$1 == flop {print "irq-scan-chains: " flop " is flop " position " of chain " chain; found = 1} END {exit !found}' \
	    $(IRQ_VERIFY_DIR)/chains/spmv_cluster_irq.txt || { echo "irq-scan-chains: FAIL ($$flop on no chain)"; exit 1; }; \
	 done; \
	 echo "irq-scan-chains: every chain holds the base's flops in the base's order PASS"

# a clock gate whose enable is tied high counts as not gating
irq-gated-flops:
	@python3 scripts/gated_flops.py $(IRQ_NETLIST) --level spmv_cluster_irq

irq-vt-share:
	@python3 scripts/vt_share.py $(IRQ_NETLIST)

# the starting figure is the base's, whose outline and placement the change keeps
irq-utilization:
	@python3 scripts/utilization.py $(IRQ_DEF) --synth $(TOP_DIR)/synth.v --level spmv_cluster_irq $(TOP_UTILIZATION) \
	  --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  --lef $(TOP_CHECK_TILE_VIEWS)/spmv_tile.lef

# every check above, the cheap ones first, each run to its end before the target fails;
# the patched copy is written again first, since its constraints and bench are read
IRQ_CHECKS = irq-gated-flops irq-vt-share irq-utilization irq-scan-chains irq-top-scan-sim irq-flat-power irq-flat-timing

irq-checks:
	@$(MAKE) --no-print-directory eco-copy
	@started=$$(date +%s); failed=; \
	 for check in $(IRQ_CHECKS); do \
	   begun=$$(date +%s); \
	   $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	   echo "irq-checks: $$check took $$(( $$(date +%s) - begun )) s"; \
	 done; \
	 echo "irq-checks: $$(( $$(date +%s) - started )) s in all"; \
	 test -z "$$failed" || { echo "irq-checks: FAIL ($${failed# })"; exit 1; }; \
	 echo "irq-checks: every own check of spmv_cluster_irq passed"
