#!/bin/bash
# settings come from tools/eco.mk through the environment
set -u

fail() {
  echo "eco-netlist-sim: FAIL ($*)"
  exit 1
}

for file in "$SIM_NETLIST" "$SIM_TILE_NETLIST" "$SIM_DESIGN"; do
  [ -f "$file" ] || fail "missing $file"
done
rm -rf "$SIM_DIR/rtl" "$SIM_DIR/netlist"
mkdir -p "$SIM_DIR/rtl" "$SIM_DIR/netlist"

python3 scripts/cell_models.py "$SIM_DIR/cells.v" > /dev/null || fail "cell models"
design_list() {
  python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))
for key in sys.argv[2].split("."): value = value[key]
print("\n".join(value))' "$SIM_DESIGN" "$1"
}
{ ls tb/models/*.sv; design_list files; design_list bench.files; } > "$SIM_DIR/rtl.f" || fail "cannot read $SIM_DESIGN"
{ printf '%s\n' "$SIM_DIR/cells.v" tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv "$SIM_TILE_NETLIST" "$SIM_NETLIST"
  design_list bench.files; } > "$SIM_DIR/netlist.f" || fail "cannot read $SIM_DESIGN"
plusargs=$(design_list bench.plusargs) || fail "no bench runs in $SIM_DESIGN"
[ -n "$plusargs" ] || fail "no bench runs in $SIM_DESIGN"

# each bench run on the patched RTL and on the netlist, which must print the same lines; a run
# may fail on the released bench's own checks of the new bits, but never on an assertion
echo "$plusargs" | xargs -P "${NUM_THREADS:-4}" -I{} sh -c '
  run=$(echo "$1" | sed "s/^+test=//; s/[^A-Za-z0-9_]/_/g")
  BENCH_TIMEOUT=600 tools/run_bench.sh "$0/rtl/$run.log" "$0/rtl.f" spmv_cluster_tb "$1" > "$0/rtl/$run.verdict" 2>&1
  BENCH_TIMEOUT=1800 tools/run_bench.sh "$0/netlist/$run.log" "$0/netlist.f" spmv_cluster_tb -nospecify --threads 1 \
    --build-threads 1 "$1" > "$0/netlist/$run.verdict" 2>&1
  true' "$SIM_DIR" {}

failed=0
for plusarg in $plusargs; do
  run=$(echo "$plusarg" | sed "s/^+test=//; s/[^A-Za-z0-9_]/_/g")
  rtl=$SIM_DIR/rtl/$run.log
  netlist=$SIM_DIR/netlist/$run.log
  if [ ! -s "$rtl" ] || [ ! -s "$netlist" ]; then
    echo "$plusarg: no log"; failed=1; continue
  fi
  if grep -qi "assert" "$rtl" "$rtl.stderr"; then
    echo "$plusarg: an assertion failed on the RTL"; failed=1; continue
  fi
  if ! grep -q "^BENCH PASS\|^BENCH FAIL" "$rtl" || ! grep -q "^BENCH PASS\|^BENCH FAIL" "$netlist"; then
    echo "$plusarg: a run did not finish ($(cat "$SIM_DIR/rtl/$run.verdict") / $(cat "$SIM_DIR/netlist/$run.verdict"))"; failed=1; continue
  fi
  if cmp -s "$rtl" "$netlist"; then
    echo "$plusarg: same $(wc -l < "$rtl") lines, $(tail -n 1 "$rtl")"
  else
    echo "$plusarg: the netlist prints other lines than the RTL:"
    diff "$rtl" "$netlist" | head -n 6
    failed=1
  fi
done
[ "$failed" -eq 0 ] || fail "see $SIM_DIR"
echo "eco-netlist-sim: PASS, every bench run prints the same lines on the netlist as on the patched RTL"
