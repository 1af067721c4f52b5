#!/bin/sh
cd "$(dirname "$0")/../.." && mkdir -p build/dev_rc
env PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 LANE_DIR=build/bvh_lane \
  EXTRACT_DB=build/bvh_lane/5_route.odb EXTRACT_SPEF=build/dev_rc/lane_route.spef \
  /usr/bin/time -f "%e s elapsed, %M kB peak" \
  openroad -no_init -exit -threads 2 flow/common/extract.tcl > build/dev_rc/extract.log 2>&1
