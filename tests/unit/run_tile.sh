#!/usr/bin/env bash
# Build and run the tile testbench; prints "N passed, N failed"
set -euo pipefail

cd "$(dirname "$0")/../.."
build=build/tile
mkdir -p "$build"

# Registers without a reset start from random values, so the run also shows
# that the reset covers every register that needs one.
# The testbench builds its word stream in loops that must not be unrolled, or
# the C++ grows past what compiles in reasonable time.
verilator --binary --timing -j 4 --build-jobs 4 \
  --top-module aeq_tile_tb -Mdir "$build/obj" \
  --unroll-count 4 -CFLAGS -O1 \
  --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style \
  rtl/aeq_pkg.sv \
  sim/asap7_cells.sv \
  sim/fakeram_256x64.sv \
  rtl/aeq_clock_gate.sv \
  rtl/aeq_sram_256x64.sv \
  rtl/aeq_lane.sv \
  rtl/aeq_tile.sv \
  tests/unit/aeq_tile_tb.sv \
  > "$build/build.log" 2>&1 || { cat "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }

log="$build/run.log"
status=0
"$build/obj/Vaeq_tile_tb" +verilator+rand+reset+2 +verilator+seed+"${SEED:-1}" +seed="${SEED:-1}" > "$log" 2>&1 || status=$?
grep -v "^- " "$log" | grep -v "^\[" || true

if [ "$status" -ne 0 ] || ! grep -Eq "^[0-9]+ passed, 0 failed$" "$log"; then
  grep -Eq "^[0-9]+ passed, [0-9]+ failed$" "$log" || echo "0 passed, 1 failed"
  exit 1
fi
