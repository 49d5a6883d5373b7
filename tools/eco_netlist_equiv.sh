#!/bin/bash
# settings come from tools/eco.mk through the environment
set -u
set -o pipefail

fail() {
  echo "eco-netlist-equiv: FAIL ($*)"
  exit 1
}

for file in "$EQ_NETLIST" "$EQ_DESIGN" "$EQ_TILE_LIB"; do
  [ -f "$file" ] || fail "missing $file"
done
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$EQ_DESIGN") \
  || fail "cannot read the files of $EQ_DESIGN"
for file in $files; do
  [ -f "$file" ] || fail "missing $file"
done

# eqcheck refuses paths through a link and inputs in its working folder
mkdir -p "$EQ_DIR"
work=$(cd "$EQ_DIR" && pwd -P)
rm -rf "$work/in" "$work/report.json"
mkdir -p "$work/in"

# slow corner cells of every flavour, then the SRAMs and the tile, as the top's proof reads them
libraries=$(PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7} tclsh <<'TCL'
source flow/platform.tcl
puts [join [concat [corner_libs slow] $sram_libs] "\n"]
TCL
) || fail "cannot read the library list from flow/platform.tcl"
libraries="$libraries $(realpath "$EQ_TILE_LIB")"

# reference: the patched RTL without the scan outputs, which only the stitched netlist drives
reference_options=(--top spmv_cluster --remove-port scan_out --blackbox spmv_tile --findings "$work/in/findings.txt" -o "$work/in/ref.v")
for library in $libraries; do
  reference_options+=(--lib "$library")
done
gatesyn ref "${reference_options[@]}" $files > "$work/ref.log" 2>&1 || fail "reference, see $work/ref.log"

python3 scripts/remove_ports.py "$EQ_NETLIST" "$work/in/netlist.v" --top spmv_cluster --port scan_out \
  || fail "netlist copy without scan_out"

hint_line=
if [ -n "${EQ_HINTS:-}" ]; then
  [ -d "$EQ_HINTS" ] || fail "missing hints $EQ_HINTS"
  cp -r "$EQ_HINTS" "$work/in/hints"
  hint_line="hints: ['in/hints']"
fi

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'spmv_cluster'"
  echo "verilog_design2_top: 'spmv_cluster'"
  echo "liberty_files: [$(for library in $libraries; do printf "'%s', " "$library"; done | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock_gates: as_enables"
  [ -n "$hint_line" ] && echo "$hint_line"
  echo "clock: ['core_clk', 'cfg_clk']"
  # glitches and crossings between the two clocks are left to timing and the crossing check
  echo "control_rule: off"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  echo "threads: ${NUM_THREADS:-4}"
  echo "budget_wall_s: $EQ_BUDGET"
} > "$work/job.yaml"

echo "eco-netlist-equiv: proof (budget $EQ_BUDGET s)"
start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
grep "Verdict" "$work/run.log" | sed 's/.*Verdict: //' | cut -c1-400
[ "$status" -eq 0 ] || fail "exit $status after $seconds s, see $work/run.log"
echo "eco-netlist-equiv: PASS in $seconds s, the base netlist with the table applied equals the patched RTL"
