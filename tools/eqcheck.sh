#!/bin/bash
# settings come from tools/verify.mk through the environment
set -u
set -o pipefail

fail() {
  echo "$EQ_TOP eqcheck: FAIL ($*)"
  exit 1
}

for file in "$EQ_NETLIST" "$EQ_FLOW_SYNTH" $EQ_FILES $EQ_MACRO_LIBS; do
  [ -f "$file" ] || fail "missing $file"
done

# eqcheck refuses paths through a link and inputs in its working folder
mkdir -p "$EQ_DIR"
work=$(cd "$EQ_DIR" && pwd -P)
rm -rf "$work/in" "$work/synth" "$work/report.json"
mkdir -p "$work/in" "$work/synth"

# slow corner cells of every flavour, then the SRAMs, as the flow reads them
libraries=$(PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7} tclsh <<'EOF'
source flow/platform.tcl
puts [join [concat [corner_libs slow] $sram_libs] "\n"]
EOF
) || fail "cannot read the library list from flow/platform.tcl"
# eqcheck runs in its own folder and refuses links, so macro views are named by their real paths
for library in $EQ_MACRO_LIBS; do
  libraries="$libraries $(realpath "$library")"
done

# same synthesis as the flow, with stages and hints; the hints fit only an identical netlist
echo "$EQ_TOP eqcheck: synthesis with hints"
SYNTH_TOP=$EQ_TOP SYNTH_OUT=$work/synth SYNTH_FILES="$EQ_FILES" SYNTH_BLACKBOXES="$EQ_BLACKBOXES" \
  SYNTH_MACRO_LIBS="$EQ_MACRO_LIBS" SYNTH_SDC=$EQ_SDC SYNTH_EFFORT=${SYNTH_EFFORT:-medium} \
  HINTS_DIR=$work/in/hints gatesyn tools/eqcheck_synth.tcl > "$work/synth.log" 2>&1 \
  || fail "synthesis with hints, see $work/synth.log"
cmp -s <(grep -v "generated-by" "$work/synth/synth.v") <(grep -v "generated-by" "$EQ_FLOW_SYNTH") \
  || fail "the synthesis with hints differs from $EQ_FLOW_SYNTH; rebuild the level"

# reference without the scan outputs, which only the stitched netlist drives
reference_options=(--top "$EQ_TOP" --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v")
for library in $libraries; do
  reference_options+=(--lib "$library")
done
for box in $EQ_BLACKBOXES; do
  reference_options+=(--blackbox "$box")
done
gatesyn ref "${reference_options[@]}" $EQ_FILES > "$work/ref.log" 2>&1 || fail "reference, see $work/ref.log"

python3 scripts/remove_ports.py "$EQ_NETLIST" "$work/in/netlist.v" --top "$EQ_TOP" --port scan_out \
  || fail "netlist copy without scan_out"

# job file
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQ_TOP'"
  echo "verilog_design2_top: '$EQ_TOP'"
  echo "liberty_files: [$(for library in $libraries; do printf "'%s', " "$library"; done | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock_gates: as_enables"
  echo "hints: ['in/hints']"
  echo "clock: [$(for clock in $EQ_CLOCKS; do printf "'%s', " "$clock"; done | sed 's/, $//')]"
  if [ "$(echo $EQ_CLOCKS | wc -w)" -gt 1 ]; then
    # glitches and crossings between the two clocks are left to timing and the crossing check
    echo "control_rule: off"
  fi
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  echo "threads: ${NUM_THREADS:-4}"
  echo "budget_wall_s: $EQ_BUDGET"
} > "$work/job.yaml"

echo "$EQ_TOP eqcheck: proof (budget $EQ_BUDGET s)"
start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
grep "Verdict" "$work/run.log" | sed 's/.*Verdict: //' | cut -c1-400
[ "$status" -eq 0 ] || fail "exit $status after $seconds s, see $work/run.log"
echo "$EQ_TOP eqcheck: PASS in $seconds s"
