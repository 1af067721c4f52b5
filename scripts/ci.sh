#!/usr/bin/env bash
# the landing checks: function sign-off, cases, four-state reset, and the flow through placement with its own checks
set -u
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
threads=${THREADS:-6}
jobs=${CI_JOBS:-8}
failed=0
passed=0

# a step passes on exit 0 and, for signoff, on a verdict other than FAIL or ERROR
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1 && ! grep -qE '^SIGNOFF (FAIL|ERROR)' "$out/$name.log"; then
    echo "PASS  $name ($((SECONDS - start)) s)"
    echo pass > "$out/$name.result"
  else
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -15 "$out/$name.log" | sed 's/^/      /'
    echo fail > "$out/$name.result"
  fi
}

# An own check with a row of its name in signoff/pending is a listed miss: it passes here while the
# check fails, and fails once the check passes, so that the row is removed
listed_step() {
  local name=$1
  shift
  if ! grep -qE "^$name[[:space:]]" signoff/pending; then
    step "$name" "$@"
    return
  fi
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "FAIL  $name ($((SECONDS - start)) s), passes while signoff/pending lists it as a miss"
    echo fail > "$out/$name.result"
  else
    echo "MISS  $name ($((SECONDS - start)) s), listed in signoff/pending, last lines of $out/$name.log:"
    tail -3 "$out/$name.log" | sed 's/^/      /'
    echo pass > "$out/$name.result"
  fi
}

function_checks() {
  step cases python3 model/make_cases.py --check
  step tree python3 model/check_tree.py
  step function_top signoff run signoff/bvh_builder.toml --only lock,design,bench,mutants,coverage -j "$jobs" --out "$out/signoff_top"
  step function_lane signoff run signoff/bvh_lane.toml --only lock,design,bench,coverage -j "$jobs" --out "$out/signoff_lane"
  step xcheck make xcheck XCHECK_DIR="$out/xcheck"
  step xcheck_bad make xcheck-bad XCHECK_DIR="$out/xcheck"
  step power_up make power-up POWER_UP_DIR="$out/power_up"
  step power_up_bad make power-up-bad POWER_UP_DIR="$out/power_up"
  listed_step throughput make throughput THROUGHPUT_DIR="$out/throughput"
  step drc_map_bad make drc-map-bad DRC_MAP_DIR="$out/drc_map"
  step ir_maps_bad make ir-maps-bad IR_DIR="$out/ir"
}

flow_checks() {
  step lane_place make THREADS="$threads" build/bvh_lane/3_place.odb
  step lane_stage env CHECK_DB=build/bvh_lane/3_place.odb openroad -no_init -exit flow/common/check_stage.tcl
  step lane_stage_bad make check-stage-bad
  step lane_scan make THREADS="$threads" scan-shift-lane SCAN_DIR="$out/scan"
  step lane_scan_bad make THREADS="$threads" scan-shift-bad SCAN_DIR="$out/scan"
  step lane_early signoff run signoff/bvh_lane.toml --early build/bvh_lane/3_place.odb --out "$out/early_lane"
  step top_synth make THREADS="$threads" top-synth
  step top_place make THREADS="$threads" build/bvh_builder/3_place.odb
  step top_early make THREADS="$threads" top-early TOP_EARLY_OUT="$out/early_top"
  step floorplan make check-floorplan
  step floorplan_bad make check-floorplan-bad
}

function_checks > "$out/function.txt" 2>&1 &
function_pid=$!
flow_checks
wait $function_pid
cat "$out/function.txt"

passed=$(grep -l pass "$out"/*.result | wc -l)
failed=$(grep -l fail "$out"/*.result | wc -l)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
