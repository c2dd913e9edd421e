#!/usr/bin/env bash
# Runs the top-level testbench on the head of the longest chain and checks its throughput.
# Usage: tests/round_trip/run.sh [-o BUILD_DIR] [--depth D] [--phy CYCLES] [--delay CYCLES] [--limit FIGURE]
set -u
cd "$(dirname "$0")/../.."

build=build/round_trip
depth=3
phy=4
delay=
limit=
while [ $# -gt 0 ]; do
  case $1 in
    -o) build=$2; shift 2 ;;
    --depth) depth=$2; shift 2 ;;
    --phy) phy=$2; shift 2 ;;
    --delay) delay=$2; shift 2 ;;
    --limit) limit=$2; shift 2 ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
done

# the sign-off goal of the throughput figure
if [ -z "$limit" ]; then
  limit=$(python3 -c '
import tomllib
with open("signoff/aeq_top.limits.toml", "rb") as f:
    goals = tomllib.load(f)["goal"]
print(next(g["max"] for g in goals if g["figure"] == "bench_subcarrier_cycles"))')
fi

mkdir -p "$build/logs"
if ! verilator --binary --timing -Wno-fatal -j 4 --top-module aeq_tb -f tb/bench.f \
     -Mdir "$build/obj" -o Vaeq_tb > "$build/logs/build.log" 2>&1; then
  tail -n 20 "$build/logs/build.log"
  echo "build failed (log: $build/logs/build.log)"
  exit 1
fi

# The testbench reads tests/cases/NAME from its working directory, so the case
# is written under a run folder of its own and the testbench runs there.
name=head8_d${depth}
run_dir=$build/run
rm -rf "$run_dir/tests/cases/$name"
case_args=(--out "$run_dir/tests/cases" --name "$name" --depth "$depth" --phy "$phy")
[ -n "$delay" ] && case_args+=(--delay "$delay")
if ! python3 tests/round_trip/make_case.py "${case_args[@]}"; then
  echo "FAIL round_trip: the case was not written"
  exit 1
fi

log=$(realpath "$build/logs")/$name.log
binary=$(realpath "$build/obj/Vaeq_tb")
(cd "$run_dir" && "$binary" +test=workload +case="$name" +period_ns=0.678 > "$log" 2>&1)
status=$?

last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' "$log"; then
  echo "FAIL round_trip $name: $(grep -m 1 '%Error\|BENCH FAIL' "$log" || echo "$last") (log: $log)"
  exit 1
fi

grep '^steady state' "$log"
figure=$(awk '/^FIGURE subcarrier_cycles/ {print $3}' "$log")
if [ -z "$figure" ]; then
  echo "FAIL round_trip $name: no throughput figure (log: $log)"
  exit 1
fi
if awk -v figure="$figure" -v limit="$limit" 'BEGIN {exit !(figure > limit)}'; then
  echo "FAIL round_trip $name: FIGURE subcarrier_cycles $figure, over $limit"
  exit 1
fi
echo "PASS round_trip $name: FIGURE subcarrier_cycles $figure, at most $limit"
