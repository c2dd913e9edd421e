#!/usr/bin/env bash
# Build and run the chain interface testbench
set -u
cd "$(dirname "$0")/../.."

build=build/chain
mkdir -p "$build"

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module aeq_chain_tb --Mdir "$build/obj" -o aeq_chain_tb \
  rtl/aeq_pkg.sv rtl/aeq_clock_gate.sv rtl/aeq_chain.sv sim/asap7_cells.sv \
  tests/unit/aeq_chain_tb.sv > "$build/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  cat "$build/compile.log"
  echo "0 passed, 1 failed"
  exit 1
fi

"$build/obj/aeq_chain_tb" +verilator+rand+reset+2 +verilator+seed+11 "$@" | tee "$build/run.log"
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1)
if [ -z "$result" ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
failed=$(echo "$result" | sed -E 's/.* ([0-9]+) failed/\1/')
[ "$failed" -eq 0 ]
