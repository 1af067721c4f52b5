FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS PLATFORM_DIR
export TMPDIR := /tmp
export YOSYS_MAX_THREADS := $(THREADS)

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit
PYTHON ?= $(or $(PYTHON_EXE),python3)
TIMED = /usr/bin/time -f "%e s elapsed, %M kB peak" -o

.PHONY: all FORCE
all:
FORCE:

# a stage's stamp is rewritten only when the sha256 of its inputs or its settings change,
# so a stage reruns on content, never on dates alone
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(strip $(1))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

-include flow/bvh_builder.mk
-include flow/top_final.mk
include flow/bvh_lane.mk
include flow/xcheck.mk
include flow/power_up.mk
include flow/throughput.mk
include flow/ci.mk
include flow/scan.mk
include flow/checks.mk
include flow/signoff.mk
include flow/doc.mk
include flow/handoff.mk
