#!/usr/bin/env bash
# Hand-off SDC of one level and mode timed against the project's constraints
#
# usage: compare_sdc.sh LEVEL MODE HANDOFF_SDC FOLDER
# with DESIGN, LIBS, LEFS, NETLIST, SPEF and SDC in the environment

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

# Each side in a session of its own, both at once on one thread each. The
# hand-off SDC is read in OpenSTA alone, as a chip team's timer reads it.
# The project's constraints are read in OpenROAD, where sign-off reads
# them: they pick their reference registers from the mean clock arrival
# of the sinks as that timer sees them, and the hand-off SDC names the
# registers so picked. Read in OpenSTA alone, the same constraints can
# pick a neighbour, 1 ps earlier at the top in shift mode on the layout
# of 460b7b4, while the two timers gave both registers the same arrivals.
run_side() {
  CHECK_SDC=$3 SIGNOFF_MODE=$mode $1 -no_init -no_splash -threads 1 -exit "$here/sdc_slack.tcl" \
    > "$folder/${level}_${mode}_$2.log" 2>&1
}
run_side openroad project "$SDC" & project=$!
run_side sta handoff "$handoff" & handoff_run=$!
wait $project || fail "the session on $SDC stopped, see $folder/${level}_${mode}_project.log"
wait $handoff_run || fail "the session on $handoff stopped, see $folder/${level}_${mode}_handoff.log"

# The hand-off SDC must read, and time, without a word from the timer.
complaints=$(sed -n '/^constraints: begin/,$p' "$folder/${level}_${mode}_handoff.log" | grep -E '^(Warning|Error)')
if [ -n "$complaints" ]; then
  echo "$complaints" | head -5
  fail "$(echo "$complaints" | wc -l) warnings or errors from reading $handoff alone"
fi

# worst slack, the block's clocked paths and its port paths; the worst of
# all paths is shown beside them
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
    # All paths, bounds from block pins included: shown, not compared.
    count = split("all_setup all_hold", shown, " ")
    for (position = 1; position <= count; position++) {
      name = shown[position]; seen[name] = 1
      a = value["project", name]; b = value["handoff", name]
      if (a == "" || b == "") { print "  missing figure " name; failed = 1; continue }
      printf "  %-14s %10s %10s %8s  %s\n", name, a, b, "-", "shown (bounds from block pins count only here)"
    }
    for (name in names) if (!(name in seen)) { print "  unknown figure " name; failed = 1 }
    exit failed
  }' "$folder/${level}_${mode}_project.log" "$folder/${level}_${mode}_handoff.log" \
  || fail "slack differs or is missing"
echo "hand-off SDC of $level, $mode: PASS"
