#!/usr/bin/env bash
# Build and run the sequencer testbench
set -u
cd "$(dirname "$0")/../.."

build=build/seq
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module aeq_sequencer_tb --Mdir "$build/obj" -o aeq_sequencer_tb \
  rtl/aeq_pkg.sv rtl/aeq_clock_gate.sv rtl/aeq_sequencer.sv \
  sim/asap7_cells.sv sim/fakeram_256x64.sv sim/fakeram_256x128.sv \
  tests/unit/aeq_sequencer_tb.sv > "$build/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  cat "$build/compile.log"
  echo "0 passed, 1 failed"
  exit 1
fi

"$build/obj/aeq_sequencer_tb" +verilator+rand+reset+2 "$@" | tee "$build/run.log"
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1)
if [ -z "$result" ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
failed=$(echo "$result" | sed -E 's/.* ([0-9]+) failed/\1/')
[ "$failed" -eq 0 ]
