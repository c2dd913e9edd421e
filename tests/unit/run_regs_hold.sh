#!/usr/bin/env bash
# Build and run the register file testbench for held AXI registers
set -u
cd "$(dirname "$0")/../.."

build=build/regs_hold
mkdir -p "$build"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module aeq_regs_hold_tb --Mdir "$build/obj" -o aeq_regs_hold_tb \
  rtl/aeq_pkg.sv rtl/aeq_clock_gate.sv rtl/aeq_regs.sv sim/asap7_cells.sv \
  tests/unit/aeq_regs_hold_tb.sv > "$build/compile.log" 2>&1
if [ $? -ne 0 ]; then
  cat "$build/compile.log"
  echo "0 passed, 1 failed"
  exit 1
fi

"$build/obj/aeq_regs_hold_tb" +verilator+quiet "$@" > "$build/run.log" 2>&1
grep -v -E '^[0-9]+ passed, [0-9]+ failed$|Verilog \$finish' "$build/run.log"
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1)
if [ -z "$result" ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$result"
[ "$(echo "$result" | sed -E 's/.* ([0-9]+) failed/\1/')" -eq 0 ]
