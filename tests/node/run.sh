#!/usr/bin/env bash
# Builds the node testbench once and runs each of its runs.
# Usage: tests/node/run.sh [-f FILE_LIST] [-o BUILD_DIR] [TEST ...]
set -u
cd "$(dirname "$0")/../.."

file_list=tests/node/node.f
build=build/node
while [ $# -gt 0 ]; do
  case $1 in
    -f) file_list=$2; shift 2 ;;
    -o) build=$2; shift 2 ;;
    *) break ;;
  esac
done

# test, the figure it must report, case folder, extra plusargs
runs=(
  "idle idle_beats_outstanding tests/cases/single_c1"
  "idle_ready idle_beats_outstanding tests/cases/single_c1"
  "estimate_load stalls_past_start $build/cases/head4_c3 +chain_delay=1"
  "chain_depth stalls_past_start $build/cases/head8_d2"
)

mkdir -p "$build/logs"

# Cases that the committed set lacks come from the reference model: a head at C = 3, and the
# head of eight nodes at D = 2 with no PHY cycle a hop (39 cycles of chain delay).
if ! python3 tests/node/make_case.py --out "$build/cases" --name head4_c3 --bundles 3 --symbols 1 \
       > "$build/logs/cases.log" 2>&1 \
   || ! python3 tests/round_trip/make_case.py --out "$build/cases" --name head8_d2 --depth 2 --phy 0 \
       >> "$build/logs/cases.log" 2>&1; then
  cat "$build/logs/cases.log"
  echo "cases not written"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

if ! verilator --binary --timing -Wno-fatal -j 4 --top-module aeq_node_tb -f "$file_list" \
     -Mdir "$build/obj" -o Vaeq_node_tb > "$build/logs/build.log" 2>&1; then
  tail -n 20 "$build/logs/build.log"
  echo "build failed (log: $build/logs/build.log)"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  read -r name figure case_dir extra <<< "$run"
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
    continue
  fi

  log="$build/logs/$name.log"
  # shellcheck disable=SC2086
  timeout 1200 "$build/obj/Vaeq_node_tb" +test="$name" +case_dir="$case_dir" $extra +period_ns=0.678 > "$log" 2>&1
  status=$?

  last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log" \
     && grep -q "^FIGURE $figure " "$log"; then
    passed=$((passed + 1))
    echo "PASS $name $(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 '%Error\|BENCH FAIL' "$log" || echo "$last")
    [ $status -eq 124 ] && reason="timed out"
    grep -q "^FIGURE $figure " "$log" || reason="$reason, no figure $figure"
    echo "FAIL $name: $reason (log: $log)"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
