#!/usr/bin/env bash
# Builds the reset testbench and runs each of its runs.
# Usage: tests/reset/run.sh [-f FILE_LIST]
set -u
cd "$(dirname "$0")/../.."

file_list=tests/reset/reset.f
if [ "${1:-}" = "-f" ]; then
  file_list=$2
  shift 2
fi

build=build/reset
mkdir -p "$build/logs"

runs=(handshakes loads)

if ! verilator --binary --timing -Wno-fatal -j 4 --top-module aeq_reset_tb -f "$file_list" \
     -Mdir "$build/obj" -o Vaeq_reset_tb > "$build/logs/build.log" 2>&1; then
  tail -n 20 "$build/logs/build.log"
  echo "build failed (log: $build/logs/build.log)"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  log="$build/logs/$run.log"
  timeout 600 "$build/obj/Vaeq_reset_tb" "+test=$run" > "$log" 2>&1
  status=$?

  last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "RESET PASS $run" ] && ! grep -q 'RESET FAIL\|%Error' "$log"; then
    passed=$((passed + 1))
    echo "PASS $run"
  else
    failed=$((failed + 1))
    echo "FAIL $run: $(grep -m 1 '%Error\|RESET FAIL' "$log" || echo "exit $status, $last")"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
