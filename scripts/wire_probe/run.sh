#!/bin/sh
# usage: run.sh route|grt script.tcl log
cd "$(dirname "$0")/../.."
PROBE_MODE=$1 PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 TOP_OUT=${PROBE_BUILD:-build/top_a} \
  TOP_LANE_LIB_SLOW=build/bvh_lane/bvh_lane_slow.lib TOP_LANE_LIB_FAST=build/bvh_lane/bvh_lane_fast.lib \
  TOP_LANE_LIB_TYPICAL=build/bvh_lane/bvh_lane_typical.lib TOP_SDC=constraints/bvh_builder.flow.sdc \
  /usr/bin/time -v openroad -no_init -threads 2 -exit $2 > $3 2>&1
