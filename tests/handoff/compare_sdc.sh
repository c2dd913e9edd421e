#!/usr/bin/env bash
# Hand-off SDC of one level and mode timed against the project's constraints
#
# usage: compare_sdc.sh LEVEL MODE HANDOFF_SDC FOLDER
# with DESIGN, LIBS, NETLIST, SPEF, SDC and THREADS in the environment

set -uo pipefail
level=$1 mode=$2 handoff=$3 folder=$4
here=$(dirname "$0")
tolerance=1.0

fail() {
  echo "hand-off SDC of $level, $mode: FAIL, $*"
  exit 1
}

for file in "$handoff" "$SDC" "$NETLIST" "$SPEF"; do
  [ -s "$file" ] || fail "no input file $file"
done
mkdir -p "$folder"

# Each side in a session of its own, both at once on one thread each.
run_side() {
  CHECK_SDC=$2 SIGNOFF_MODE=$mode sta -no_init -no_splash -threads 1 -exit "$here/sdc_slack.tcl" \
    > "$folder/${level}_${mode}_$1.log" 2>&1
}
run_side project "$SDC" & project=$!
run_side handoff "$handoff" & handoff_run=$!
wait $project || fail "the session on $SDC stopped, see $folder/${level}_${mode}_project.log"
wait $handoff_run || fail "the session on $handoff stopped, see $folder/${level}_${mode}_handoff.log"

# The hand-off SDC must read, and time, without a word from the timer.
complaints=$(sed -n '/^constraints: begin/,$p' "$folder/${level}_${mode}_handoff.log" | grep -E '^(Warning|Error)')
if [ -n "$complaints" ]; then
  echo "$complaints" | head -5
  fail "$(echo "$complaints" | wc -l) warnings or errors from reading $handoff alone"
fi

# worst slack, whole block and port paths
awk -v tolerance=$tolerance -v level=$level -v mode=$mode '
  $1 == "slack" { side = (FILENAME ~ /_project\.log$/) ? "project" : "handoff"; value[side, $2] = $3; names[$2] = 1 }
  END {
    printf "hand-off SDC of %s, %s mode, worst slack in ps, within %.1f\n", level, mode, tolerance
    printf "  %-14s %10s %10s %8s  %s\n", "figure", "project", "hand-off", "diff", "verdict"
    count = split("setup input_setup output_setup hold input_hold output_hold", order, " ")
    for (position = 1; position <= count; position++) {
      name = order[position]; seen[name] = 1
      a = value["project", name]; b = value["handoff", name]
      if (a == "" || b == "") { verdict = "FAIL"; difference = "-" }
      else if (a == "none" || b == "none") { verdict = (a == b) ? "within" : "FAIL"; difference = "-" }
      else { difference = sprintf("%+.3f", b - a); verdict = (b - a <= tolerance && a - b <= tolerance) ? "within" : "FAIL" }
      printf "  %-14s %10s %10s %8s  %s\n", name, a, b, difference, verdict
      if (verdict == "FAIL") failed = 1
    }
    for (name in names) if (!(name in seen)) { print "  unknown figure " name; failed = 1 }
    exit failed
  }' "$folder/${level}_${mode}_project.log" "$folder/${level}_${mode}_handoff.log" \
  || fail "slack differs or is missing"
echo "hand-off SDC of $level, $mode: PASS"
