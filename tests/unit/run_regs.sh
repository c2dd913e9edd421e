#!/usr/bin/env bash
# Build and run the register file testbench
set -u
cd "$(dirname "$0")/../.."

build=build/regs
mkdir -p "$build"

# The bench is one long initial block. Verilator splits large functions and
# then loses the join of a fork in the split part, so splitting is turned off,
# and the C++ is built without optimization to keep the compile short.
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --output-split-cfuncs 0 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module aeq_regs_tb --Mdir "$build/obj" -o aeq_regs_tb \
  rtl/aeq_pkg.sv rtl/aeq_clock_gate.sv rtl/aeq_regs.sv sim/asap7_cells.sv tests/unit/aeq_regs_tb.sv > "$build/compile.log" 2>&1
if [ $? -ne 0 ]; then
  cat "$build/compile.log"
  echo "0 passed, 1 failed"
  exit 1
fi

"$build/obj/aeq_regs_tb" +verilator+quiet "$@" > "$build/run.log" 2>&1
grep -v -E '^[0-9]+ passed, [0-9]+ failed$|Verilog \$finish' "$build/run.log"
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1)
if [ -z "$result" ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$result"
[ "$(echo "$result" | sed -E 's/.* ([0-9]+) failed/\1/')" -eq 0 ]
