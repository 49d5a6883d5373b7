#!/bin/bash
# usage: mutant_equiv.sh JOB OUT_DIR
# Proves the RTL unit of JOB, with the mutant's edits applied to copies, equal to the same unit
# as written. The unit as written is eqcheck's golden (gatesyn ref), the mutant its candidate,
# synthesized with stages for hints. Only eqcheck's exit 0 passes.
set -u
set -o pipefail

job=$1
out=$2
name=$(basename "$job" .txt)

fail() {
  echo "mutant $name: FAIL ($*)"
  exit 1
}

[ -f "$job" ] || fail "missing $job"

# job keys: unit, files, clocks, reset (port, level, ticks), hold (port=value ...), budget, then
# edits as 'edit FILE', 'find TEXT', 'replace TEXT' with \n for a line break
unit=$(sed -n 's/^unit //p' "$job")
files=$(sed -n 's/^files //p' "$job")
clocks=$(sed -n 's/^clocks //p' "$job")
reset=$(sed -n 's/^reset //p' "$job")
holds=$(sed -n 's/^hold //p' "$job")
budget=$(sed -n 's/^budget //p' "$job")
[ -n "$unit" ] && [ -n "$files" ] && [ -n "$clocks" ] && [ -n "$reset" ] && [ -n "$budget" ] \
  || fail "$job lacks unit, files, clocks, reset or budget"
grep -q "^edit " "$job" || fail "$job has no edit"

mkdir -p "$out"
work=$(cd "$out" && pwd -P)
rm -rf "$work/in" "$work/mutant" "$work/report.json" "$work/run.log" "$work/eqcheck.log" "$work/difference.vcd"
mkdir -p "$work/in" "$work/mutant"

# mutant copies, each edit on the copy of the one before; 'edit FILE as NAME' adds the copy under
# a name of its own beside the file as written, for a change in one instance only
mutant_files=" $files "
copy=
while IFS= read -r line; do
  case "$line" in
    "edit "*)
      read -r edited as_word copy_name <<< "${line#edit }"
      [ -f "$edited" ] || fail "no file $edited"
      copy="$work/mutant/${copy_name:-$(basename "$edited")}"
      [ -f "$copy" ] || cp "$edited" "$copy"
      if [ "$as_word" = as ]; then
        case "$mutant_files" in *" $copy "*) ;; *) mutant_files="$mutant_files$copy " ;; esac
      else
        mutant_files=${mutant_files/ $edited / $copy }
      fi
      ;;
    "find "*) find_text=${line#find } ;;
    "replace "*)
      [ -n "$copy" ] || fail "replace before edit"
      python3 scripts/edit_copy.py "$copy" "$copy.next" --find "$find_text" --replace "${line#replace }" > /dev/null \
        || fail "edit of $copy"
      mv "$copy.next" "$copy"
      ;;
  esac
done < "$job"
[ "$mutant_files" != " $files " ] || fail "no file was edited"

libraries=$(PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7} tclsh <<'EOF'
source flow/platform.tcl
puts [join [concat [corner_libs slow] $sram_libs] "\n"]
EOF
) || fail "cannot read the library list from flow/platform.tcl"
library_options=()
for library in $libraries; do
  library_options+=(--lib "$library")
done

gatesyn ref --top "$unit" "${library_options[@]}" --findings "$work/in/golden.findings" -o "$work/in/golden.v" $files \
  > "$work/golden.log" 2>&1 || fail "golden reference, see $work/golden.log"
gatesyn --top "$unit" "${library_options[@]}" --same-polarity --registers keep --threads "${NUM_THREADS:-4}" \
  --stages "$work/in/stages" -o "$work/in/mutant.v" $mutant_files > "$work/synth.log" 2>&1 \
  || fail "synthesis of the mutant, see $work/synth.log"
# the golden's boxes serve both, so a macro pin that the mutant changes is compared
gatesyn ref --top "$unit" "${library_options[@]}" -o "$work/in/mutant_ref.v" $mutant_files > "$work/mutant_ref.log" 2>&1 \
  || fail "mutant reference, see $work/mutant_ref.log"
cmp -s <(grep -v generated-by "$work/in/golden.v.boxes") <(grep -v generated-by "$work/in/mutant_ref.v.boxes") \
  || fail "the mutant has other boxes than the golden"

read -r reset_port reset_level reset_ticks <<< "$reset"
{
  echo "input_paths:"
  echo "  - ['in/golden.v', 'in/golden.v.boxes']"
  echo "  - ['in/mutant.v', 'in/golden.v.boxes']"
  echo "verilog_design1_top: '$unit'"
  echo "verilog_design2_top: '$unit'"
  echo "liberty_files: [$(for library in $libraries; do printf "'%s', " "$library"; done | sed 's/, $//')]"
  echo "mode: reset"
  echo "reset: {$reset_port: $reset_level}"
  echo "reset_cycles: $reset_ticks"
  echo "coarse_cells: true"
  echo "clock_gates: as_enables"
  echo "hints: ['in/stages']"
  echo "clock: [$(for clock in $clocks; do printf "'%s', " "$clock"; done | sed 's/, $//')]"
  if [ -n "$holds" ]; then
    echo "constants: {$(for hold in $holds; do printf "'%s': %s, " "${hold%%=*}" "${hold#*=}"; done | sed 's/, $//')}"
  fi
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  echo "trace_vcd: 'difference.vcd'"
  echo "threads: ${NUM_THREADS:-4}"
  echo "budget_wall_s: $budget"
} > "$work/job.yaml"

start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -h "Verdict" "$work/run.log" | tail -n 1 | sed 's/.*Verdict: //' | cut -c1-300)
[ -n "$verdict" ] || verdict="no verdict in $work/run.log"
echo "mutant $name: $verdict"
[ "$status" -eq 0 ] || fail "exit $status after $seconds s"
echo "mutant $name: PASS, equivalent in $seconds s"
