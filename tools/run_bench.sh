#!/bin/bash
# usage: run_bench.sh LOG FILE_LIST TOP [OPTIONS AND PLUSARGS]
# The simulator's own messages go to LOG.stderr, because its late warnings would otherwise
# follow the bench's last line, which must be BENCH PASS.
set -u
log=$1
file_list=$2
top=$3
shift 3

mkdir -p "$(dirname "$log")"
if [ ! -f "$file_list" ]; then
  echo "FAIL $top $*: no file list $file_list"
  exit 1
fi

start=$(date +%s)
timeout "${BENCH_TIMEOUT:-300}" poppy sim -f "$file_list" --top "$top" --seed "${BENCH_SEED:-1}" "$@" > "$log" 2> "$log.stderr"
status=$?
seconds=$(( $(date +%s) - start ))

last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
verdict=PASS
if [ "$status" -ne 0 ]; then
  verdict="FAIL (exit $status)"
elif [ "$last" != "BENCH PASS" ]; then
  verdict="FAIL (last line: $last)"
elif grep -q "BENCH FAIL\|^ERROR\|Assertion\|assertion failed" "$log" "$log.stderr"; then
  verdict="FAIL (error in log)"
fi

echo "$verdict $top $* (${seconds} s, $log)"
[ "$verdict" = PASS ]
