#!/bin/sh
cd "$(dirname "$0")/../.."
PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 EXTRACT_DB=${PROBE_BUILD:-build/top_a}/5_route.odb EXTRACT_SPEF=${PROBE_DIR:-build/dev_topwires}/route.spef \
  /usr/bin/time -v openroad -no_init -threads 2 -exit flow/common/extract.tcl > ${PROBE_DIR:-build/dev_topwires}/extract.log 2>&1
