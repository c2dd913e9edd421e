#!/usr/bin/env bash
# Builds the top-level testbench and runs each of its runs.
# Usage: tests/run_bench.sh [-f FILE_LIST] [TEST ...], with BENCH_PLUSARGS added to every run
set -u
cd "$(dirname "$0")/.."

file_list=tb/bench.f
if [ "${1:-}" = "-f" ]; then
  file_list=$2
  shift 2
fi

build=build/bench
mkdir -p "$build/logs"

runs=(
  "+test=single"
  "+test=head"
  "+test=tail"
  "+test=workload"
  "+test=stalls +seed=1"
  "+test=backpressure +seed=2"
  "+test=links +seed=3"
  "+test=burst_end +seed=4"
  "+test=axi +seed=5"
  "+test=events +seed=7"
  "+test=resets +seed=8"
  "+test=bursts +seed=9"
  "+test=tile_pins +seed=10"
)

if ! verilator --binary --timing -Wno-fatal -j 4 --top-module aeq_tb -f "$file_list" \
     -Mdir "$build/obj" -o Vaeq_tb > "$build/logs/build.log" 2>&1; then
  tail -n 20 "$build/logs/build.log"
  echo "build failed (log: $build/logs/build.log)"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
start=$(date +%s%N)
for run in "${runs[@]}"; do
  test_name=${run#+test=}
  test_name=${test_name%% *}
  if [ $# -gt 0 ] && [[ " $* " != *" $test_name "* ]]; then
    continue
  fi

  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  # shellcheck disable=SC2086
  "$build/obj/Vaeq_tb" $run ${BENCH_PLUSARGS:-} +period_ns=0.678 > "$log" 2>&1
  status=$?

  # the simulator's own closing report follows the bench's last line
  last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    passed=$((passed + 1))
    figure=$(grep '^FIGURE' "$log" | tr '\n' ' ')
    echo "PASS $name $figure"
  else
    failed=$((failed + 1))
    echo "FAIL $name: $(grep -m 1 '%Error\|BENCH FAIL' "$log" || echo "$last")"
  fi
done
elapsed_ms=$((($(date +%s%N) - start) / 1000000))
echo "runs took $((elapsed_ms / 1000)).$((elapsed_ms % 1000 / 100)) s"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
