#!/bin/bash
# settings come from tools/eco.mk through the environment
set -u
set -o pipefail

fail() {
  echo "eco-map-equiv: FAIL ($*)"
  exit 1
}

[ -d "$EQ_TABLE" ] || fail "missing table folder $EQ_TABLE"
[ -f "$EQ_BASE_NETLIST" ] || fail "missing base netlist $EQ_BASE_NETLIST"

# eqcheck refuses paths through a link and inputs in its working folder
mkdir -p "$EQ_DIR"
work=$(cd "$EQ_DIR" && pwd -P)
rm -rf "$work/in" "$work/report.json"
mkdir -p "$work/in"

# the spare cells as the table connects them
python3 scripts/eco/table.py spares "$EQ_TABLE" --netlist "$EQ_BASE_NETLIST" -o "$work/in/error_irq_spares.v" \
  || fail "the table does not give a mapping"

libraries=$(PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7} tclsh <<'TCL'
source flow/platform.tcl
puts [join [corner_libs slow] "\n"]
TCL
) || fail "cannot read the library list from flow/platform.tcl"
library_options=()
for library in $libraries; do
  library_options+=(--lib "$library")
done

# golden: the added logic as the patch writes it, with the released registers it reads
gatesyn ref --top error_irq_added "${library_options[@]}" --findings "$work/in/findings.txt" -o "$work/in/ref.v" \
  scripts/eco/error_irq_added.sv > "$work/ref.log" 2>&1 || fail "reference, see $work/ref.log"

# candidate: the released logic around the spares built from RTL, the spares from the table
gatesyn --top error_irq_mapped "${library_options[@]}" --blackbox error_irq_spares --same-polarity \
  -o "$work/in/mapped.v" scripts/eco/error_irq_mapped.sv "$work/in/error_irq_spares.v" > "$work/synth.log" 2>&1 \
  || fail "synthesis of the released logic, see $work/synth.log"

{
  echo "input_paths:"
  echo "  - ['in/ref.v']"
  echo "  - ['in/mapped.v', 'in/error_irq_spares.v']"
  echo "verilog_design1_top: 'error_irq_added'"
  echo "verilog_design2_top: 'error_irq_mapped'"
  echo "liberty_files: [$(for library in $libraries; do printf "'%s', " "$library"; done | sed 's/, $//')]"
  echo "mode: reset"
  echo "reset: {rst_n: 0}"
  echo "reset_cycles: 2"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  echo "threads: ${NUM_THREADS:-2}"
  echo "budget_wall_s: 600"
} > "$work/job.yaml"

(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
grep "Verdict" "$work/run.log" | sed 's/.*Verdict: //' | cut -c1-300
[ "$status" -eq 0 ] || fail "exit $status, see $work/run.log"
echo "eco-map-equiv: PASS, the table's cells equal the patch's added logic"
