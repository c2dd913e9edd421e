#!/usr/bin/env bash
# Build and run the iterate update testbench
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"
out=build/update
mkdir -p "$out"

verilator --binary --timing --assert -j 4 \
  -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module aeq_update_tb \
  -Mdir "$out/obj" \
  rtl/aeq_pkg.sv \
  rtl/aeq_clock_gate.sv \
  rtl/aeq_update_arith.sv \
  rtl/aeq_update_recip.sv \
  rtl/aeq_update_symbols.sv \
  rtl/aeq_update.sv \
  sim/asap7_cells.sv \
  sim/fakeram_256x128.sv \
  tests/unit/aeq_update_tb.sv \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

"$out/obj/Vaeq_update_tb" +verilator+rand+reset+2 +verilator+seed+7 | tee "$out/run.log"

grep -Eq '^[0-9]+ passed, 0 failed$' "$out/run.log"
