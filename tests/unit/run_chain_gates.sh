#!/usr/bin/env bash
# Run the chain interface testbench with the clock gate check bound in
set -u
cd "$(dirname "$0")/../.."

build=build/chain_gates
mkdir -p "$build"

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module aeq_chain_tb --Mdir "$build/obj" -o aeq_chain_tb \
  rtl/aeq_pkg.sv rtl/aeq_clock_gate.sv rtl/aeq_chain.sv sim/asap7_cells.sv \
  tests/unit/aeq_chain_tb.sv tests/unit/aeq_chain_gate_check.sv > "$build/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  cat "$build/compile.log"
  echo "0 passed, 1 failed"
  exit 1
fi

"$build/obj/aeq_chain_tb" +verilator+rand+reset+2 +verilator+seed+11 "$@" | tee "$build/run.log"

# both the bench and the gate check must report
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1)
gates=$(grep -E '^gate check: .* [0-9]+ mismatches$' "$build/run.log" | tail -n 1)
if [ -z "$result" ] || [ -z "$gates" ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
failed=$(echo "$result" | sed -E 's/.* ([0-9]+) failed/\1/')
mismatches=$(echo "$gates" | sed -E 's/.* ([0-9]+) mismatches$/\1/')
if [ "$failed" -ne 0 ] || [ "$mismatches" -ne 0 ]; then
  echo "gate check FAIL"
  exit 1
fi
echo "gate check PASS"
