#!/usr/bin/env bash
# Model-check the chain links with rumur; exits non-zero on any error
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MURPHI_BUILD:-$root/build/chain/murphi}
threads=${MURPHI_THREADS:-4}
mkdir -p "$out"

if ! command -v rumur > /dev/null; then
  echo "rumur not found (Debian package rumur)" >&2
  exit 2
fi

passed=0
failed=0

# check NAME MODEL EXPECT [SED_EXPR...]
# EXPECT is "pass", or the error text that the variant must stop on.
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source="$out/$name.m"
  sed "$@" "$here/$model" > "$source"
  rumur --quiet --threads "$threads" --deadlock-detection stuck \
    --output "$out/$name.c" "$source"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  local status=0
  local start=$SECONDS
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  local took=$((SECONDS - start))
  local verdict
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
      verdict=ok
    else
      verdict=FAILED
    fi
  else
    if [ $status -ne 0 ] && [ $status -ne 124 ] && grep -qF "$expect" "$out/$name.log"; then
      verdict=ok
    else
      verdict=FAILED
    fi
  fi
  local states
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -1 || true)
  printf '%-32s %-6s %4ss  %s\n' "$name" "$verdict" "$took" "${states:-no summary}"
  if [ "$verdict" = ok ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -A3 'error trace for the error' "$out/$name.log" | head -4 || true
  fi
}

const() {
  echo "s/^  $1: [A-Za-z0-9]*;/  $1: $2;/"
}

# message level, and the variants that must fail
check messages chain_messages.m pass -e ''
check messages_init_at_reset_end chain_messages.m "credit arrived at a node in reset" \
  -e "$(const INIT_AT_START false)"
check messages_count_after_start chain_messages.m "credits conserved\" failed" \
  -e "$(const COUNT_BEFORE_START false)"
check messages_pass_waits_for_stall chain_messages.m "deadlock" \
  -e "$(const PASS_IGNORES_STALL false)"

# cycle level, every role
check pipeline_single chain_pipeline.m pass -e "$(const ROLE 0)"
check pipeline_head chain_pipeline.m pass -e "$(const ROLE 1)"
check pipeline_middle_reduce chain_pipeline.m pass -e "$(const ROLE 2)" -e "$(const SIDES 1)"
check pipeline_middle_return chain_pipeline.m pass -e "$(const ROLE 2)" -e "$(const SIDES 2)"
check pipeline_tail chain_pipeline.m pass -e "$(const ROLE 3)"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
