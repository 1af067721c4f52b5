#!/bin/sh
# run.sh SCRIPT [ENV=VALUE ...]; logs go to build/dev_rc/<variant or script>.log
script=$1
shift
cd "$(dirname "$0")/../.." && mkdir -p build/dev_rc
log=build/dev_rc/$(basename $script .tcl).log
for setting in "$@"; do case $setting in RC_VARIANT=*) log=build/dev_rc/${setting#RC_VARIANT=}.log;; esac; done
env PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 LANE_DIR=build/bvh_lane LANE_SDC=constraints/bvh_lane.flow.sdc "$@" \
  /usr/bin/time -f "%e s elapsed, %M kB peak" openroad -no_init -exit -threads 2 scripts/rc_probe/$script > $log 2>&1
