#!/usr/bin/env bash
# Build and run the iterate update testbench with hold checks of its gated registers
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"
out=build/update_hold
mkdir -p "$out"

verilator --binary --timing --assert -j 2 \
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
  tests/unit/aeq_update_hold.sv \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

"$out/obj/Vaeq_update_tb" +verilator+rand+reset+2 +verilator+seed+7 | tee "$out/run.log"

# Every group must report, must have held at least once and never changed.
groups=19
reports=$(grep -cE '^hold .*: [0-9]+ cycles held, [0-9]+ changed$' "$out/run.log" || true)
idle=$(grep -cE '^hold .*: 0 cycles held' "$out/run.log" || true)
changed=$(grep -E '^hold .*: [0-9]+ cycles held, [0-9]+ changed$' "$out/run.log" | grep -cvE ', 0 changed$' || true)
echo "hold checks: $reports of $groups groups reported, $idle never held, $changed changed while held"
[ "$reports" -eq "$groups" ] && [ "$idle" -eq 0 ] && [ "$changed" -eq 0 ]
grep -Eq '^[0-9]+ passed, 0 failed$' "$out/run.log"
