#!/bin/bash
# usage: scripts/throughput.sh OUTPUT_DIR [MIN_PRIMS_PER_CYCLE]
# exit 0 when the bench's workload run passes with the target checked, 1 otherwise
set -u
cd "$(dirname "$0")/.."

out=${1:?output folder}
target=${2:-1.8}
mkdir -p "$out"
rm -f "$out/result.txt"

fail() {
  echo "THROUGHPUT FAIL, $1" | tee "$out/result.txt"
  exit 1
}

mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/bvh_builder.json)
[ "${#design[@]}" -gt 0 ] || fail "no design files read from designs/bvh_builder.json"

if ! verilator --binary --timing -j 2 --threads 1 --assert \
       -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module bvh_builder_tb --timescale 1ns/1ps \
       --Mdir "$out/obj" -o bvh_builder_tb \
       "${design[@]}" tb/models/*.sv tests/models/*.sv tb/bvh_builder_tb.sv > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  fail "build failed (see $out/build.log)"
fi

# the workload run as sign-off runs it, with the target checked by the bench
log=$out/workload.log
timeout 600 "$out/obj/bvh_builder_tb" +test=workload +min_prims_per_cycle="$target" +period_ns=1.176 > "$log" 2>&1
status=$?
grep -E "^workload|^FIGURE prims_per_cycle|^ERROR|^BENCH" "$log"

figure=$(sed -n 's/^FIGURE prims_per_cycle \([0-9.]*\)$/\1/p' "$log")
[ -n "$figure" ] || fail "no prims_per_cycle figure in $log"
[ "$status" -ne 124 ] || fail "the workload run timed out"
# the simulator's own report follows the bench's last line
verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -qE "^BENCH FAIL|^%Error|Assertion failed" "$log"; then
  echo "THROUGHPUT PASS, $figure primitives a cycle against at least $target" | tee "$out/result.txt"
  exit 0
fi
if awk -v figure="$figure" -v target="$target" 'BEGIN { exit !(figure >= target) }'; then
  fail "the workload run failed at $figure primitives a cycle (exit $status, see $log)"
fi
fail "$figure primitives a cycle against at least $target (see $log)"
