#!/bin/bash
# usage: scripts/power_up.sh OUTPUT_DIR [POWER_UP_OLD_RESET]
# exit 0 pass, 1 build failure or a failed run; one line per run in OUTPUT_DIR/results.txt
set -u
cd "$(dirname "$0")/.."

out=${1:?output folder}
variant=${2:-}
mkdir -p "$out"
rm -f "$out/results.txt"

fail() {
  echo "power_up: FAIL, $1"
  exit 1
}

# design files in the order the design lists them
mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/bvh_builder.json)
[ "${#design[@]}" -gt 0 ] || fail "no design files read from designs/bvh_builder.json"

# the variant puts back the lane reset register that only sampled the main reset
case "$variant" in
  "") ;;
  POWER_UP_OLD_RESET)
    python3 - rtl/bvh_builder.sv "$out/bvh_builder.sv" <<'EOF' || fail "lane reset register not found in rtl/bvh_builder.sv"
import re, sys
text = open(sys.argv[1]).read()
pattern = (r"always_ff @\(posedge clk or negedge \w+\)\s*if \(!\w+\)\s*lane_rst_n\[lane\] <= 1'b0;"
           r"\s*else\s*lane_rst_n\[lane\] <= [^;]+;")
text, count = re.subn(pattern, "always_ff @(posedge clk) lane_rst_n[lane] <= rst_main_n;", text)
if count != 1:
    sys.exit(1)
open(sys.argv[2], "w").write(text)
EOF
    for index in "${!design[@]}"; do
      [ "${design[$index]}" = rtl/bvh_builder.sv ] && design[$index]=$out/bvh_builder.sv
    done
    ;;
  *)
    fail "unknown variant $variant"
    ;;
esac

SECONDS=0

# --x-initial unique leaves the power-up state to the run's +verilator+rand+reset
if ! verilator --binary --timing -j 2 --threads 1 --assert --x-initial unique --x-assign unique \
       -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module bvh_builder_tb --timescale 1ns/1ps \
       --Mdir "$out/obj" -o bvh_builder_tb \
       "${design[@]}" tb/models/*.sv tests/models/*.sv tests/power_up/lane_reset_monitor.sv tb/bvh_builder_tb.sv > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  fail "build failed (see $out/build.log)"
fi
echo "power_up: built in $SECONDS s"

runs=0
passed=0

run() {
  local name=$1
  shift
  local log=$out/$name.log
  timeout "${POWER_UP_TIMEOUT:-600}" "$out/obj/bvh_builder_tb" +test=power_up "$@" > "$log" 2>&1
  local status=$?
  local misses
  misses=$(sed -n 's/^power_up: \([0-9]*\) clk edges.*/\1/p' "$log")

  # a run stopped early still shows each miss it met as a bench error
  [ -n "$misses" ] || misses=$(grep -c "^ERROR.*lane rst_n .* at a clk edge with rst_n low" "$log")

  local assertion=no
  grep -q "Assertion failed.*bvh_lane\.sv\|bvh_lane\.sv.*Assertion failed" "$log" && assertion=yes

  local verdict=FAIL
  local reason
  if [ "$assertion" = yes ]; then
    reason=lane_assertion
  elif [ "$misses" -gt 0 ]; then
    reason=misses
  elif [ "$status" -eq 124 ]; then
    reason=timeout
  elif [ "$status" -ne 0 ]; then
    reason=exit_$status
  elif grep -q "%Error\|Assertion failed" "$log"; then
    reason=simulator_error
  elif ! grep -q "^power_up: " "$log"; then
    reason=no_power_up_line
  elif ! grep -q "^BENCH PASS" "$log"; then
    reason=bench_fail
  else
    verdict=PASS
    reason=none
    passed=$((passed + 1))
  fi
  runs=$((runs + 1))
  echo "$name $verdict misses=$misses lane_assertion=$assertion reason=$reason" | tee -a "$out/results.txt"
}

for seed in $(seq 1 10); do
  run "seed_$seed" +verilator+rand+reset+2 +verilator+seed+$seed
done
run zeros +verilator+rand+reset+0
run ones +verilator+rand+reset+1

if [ "$passed" -ne "$runs" ]; then
  echo "POWER_UP FAIL, $passed of $runs runs passed in $SECONDS s (see $out)"
  exit 1
fi
echo "POWER_UP PASS, $passed of $runs runs in $SECONDS s"
