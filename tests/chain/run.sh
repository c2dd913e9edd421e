#!/usr/bin/env bash
# Builds the chain testbench once and runs chains of real nodes against the throughput goal.
# Usage: tests/chain/run.sh [-o BUILD_DIR] [--limit FIGURE] [--long] [RUN ...]
set -u
cd "$(dirname "$0")/../.."

build=build/chain_nodes
limit=
long=0
only=()
while [ $# -gt 0 ]; do
  case $1 in
    -o) build=$2; shift 2 ;;
    --limit) limit=$2; shift 2 ;;
    --long) long=1; shift ;;
    -*) echo "unknown option $1"; exit 2 ;;
    *) only+=("$1"); shift ;;
  esac
done

# name, nodes, D, C, PHY cycles a hop, cycles between the starts of neighbours
runs=(
  "pair_d3 2 3 2 0 0"
  "four_d2 4 2 2 0 0"
  "four_d3_c3_phy4 4 3 3 4 0"
  "pair_d3_c1 2 3 1 0 0"
  "eight_d3_c3_phy4 8 3 3 4 0"
)

if [ $long -eq 1 ]; then
  runs+=(
    "eight_d2 8 2 2 0 0"
    "eight_d2_phy1 8 2 2 1 0"
    "eight_d3_phy4 8 3 2 4 0"
    "eight_d2_c3 8 2 3 0 0"
    "eight_d2_c3_phy1 8 2 3 1 0"
    "eight_d4_c3_phy4 8 4 3 4 0"
    "eight_d3_c4_phy2 8 3 4 2 0"
    "eight_d3_c4_phy4 8 3 4 4 0"
  )
fi
nodes_max=2
for run in "${runs[@]}"; do
  read -r name nodes _ <<< "$run"
  if [ ${#only[@]} -gt 0 ] && [[ " ${only[*]} " != *" $name "* ]]; then
    continue
  fi
  [ "$nodes" -gt $nodes_max ] && nodes_max=$nodes
done

# the sign-off goal of the throughput figure
if [ -z "$limit" ]; then
  limit=$(python3 -c '
import tomllib
with open("signoff/aeq_top.limits.toml", "rb") as f:
    goals = tomllib.load(f)["goal"]
print(next(g["max"] for g in goals if g["figure"] == "bench_subcarrier_cycles"))')
  if [ -z "$limit" ]; then
    echo "no throughput goal in signoff/aeq_top.limits.toml"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
fi

mkdir -p "$build/logs"
if ! verilator --binary --timing -Wno-fatal -j 4 --top-module aeq_nodes_tb -GNODES_MAX=$nodes_max \
     -f tests/chain/chain.f -Mdir "$build/obj" -o Vaeq_nodes_tb > "$build/logs/build.log" 2>&1; then
  tail -n 20 "$build/logs/build.log"
  echo "build failed (log: $build/logs/build.log)"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  read -r name nodes depth bundles phy stagger <<< "$run"
  if [ ${#only[@]} -gt 0 ] && [[ " ${only[*]} " != *" $name "* ]]; then
    continue
  fi

  cases=$build/cases/$name
  log=$build/logs/$name.log
  rm -rf "$cases"
  if ! python3 tests/chain/make_case.py --out "$cases" --nodes "$nodes" --depth "$depth" \
       --bundles "$bundles" --phy "$phy" > "$log" 2>&1; then
    failed=$((failed + 1))
    echo "FAIL $name: the case was not written (log: $log)"
    continue
  fi
  timeout 900 "$build/obj/Vaeq_nodes_tb" +case_dir="$cases" +phy="$phy" +stagger="$stagger" \
    +period_ns=0.678 >> "$log" 2>&1
  status=$?

  # the simulator's own closing report follows the bench's last line
  last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' "$log"; then
    failed=$((failed + 1))
    echo "FAIL $name: $(grep -m 1 '%Error\|BENCH FAIL' "$log" || echo "exit status $status, last line: $last") (log: $log)"
    continue
  fi

  # every node within the goal, and no stall once the first symbol is in
  verdict=$(awk -v limit="$limit" -v nodes="$nodes" '
    /^FIGURE node[0-9]+ subcarrier_cycles / { cycles[$2] = $4 }
    /^FIGURE node[0-9]+ stalls_after_first / { stalls[$2] = $4 }
    END {
      bad = 0
      for (n = 0; n < nodes; n++) {
        key = "node" n
        if (!(key in cycles) || !(key in stalls)) { print "missing figures of " key; exit }
        line = line sprintf(" %s %.2f/%d", key, cycles[key], stalls[key])
        if (cycles[key] > limit) bad = 1
        if (stalls[key] != 0) bad = 1
      }
      print (bad ? "over" : "ok") line
    }' "$log")
  figures=" ${verdict#* }"
  delay=$(grep -m 1 '^head chain delay' "$log" | sed 's/^head chain delay: //; s/ over .*//')
  case $verdict in
    ok*)
      passed=$((passed + 1))
      echo "PASS $name: $nodes nodes, D $depth, C $bundles, $phy cycles a hop; cycles a subcarrier/stalls after the first symbol:$figures (at most $limit/0); head chain delay $delay" ;;
    over*)
      failed=$((failed + 1))
      echo "FAIL $name: $nodes nodes, D $depth, C $bundles, $phy cycles a hop; cycles a subcarrier/stalls after the first symbol:$figures (at most $limit/0); head chain delay $delay" ;;
    *)
      failed=$((failed + 1))
      echo "FAIL $name: $verdict (log: $log)" ;;
  esac
done

if [ $((passed + failed)) -eq 0 ]; then
  echo "no run matches ${only[*]}"
  failed=1
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
