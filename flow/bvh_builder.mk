THREADS ?= 3
FLOW_HOME ?= /opt/orfs/flow

TOP_OUT := build/bvh_builder
TOP_STAMPS := $(TOP_OUT)/stamps
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7

TOP_PACKAGES = $(wildcard rtl/*_pkg.sv)
TOP_RTL_FILES ?= $(TOP_PACKAGES) $(filter-out $(TOP_PACKAGES),$(wildcard rtl/*.sv))
TOP_LANE_LEF ?= build/bvh_lane/bvh_lane.lef
TOP_LANE_LIB_SLOW ?= build/bvh_lane/bvh_lane_place_slow.lib
TOP_LANE_LIB_FAST ?= build/bvh_lane/bvh_lane_place_fast.lib
# placement reads the placed lane's views; the tree and every later stage read the routed lane's,
# since the tree is balanced on their clock-tree path
TOP_TREE_LANE_LIB_SLOW ?= build/bvh_lane/bvh_lane_slow.lib
TOP_TREE_LANE_LIB_FAST ?= build/bvh_lane/bvh_lane_fast.lib
TOP_SDC := constraints/bvh_builder.flow.sdc
TOP_BUMPS := flow/top/bumps.tcl

# outline: W = 1.5 H, both on the lanes' 1.728 um and 8.64 um origin grids
TOP_DIE_WIDTH := 829.44
TOP_DIE_HEIGHT := 552.96
TOP_PERIOD_PS := 1176

TOP_ENV = TMPDIR=/tmp THREADS=$(THREADS) PLATFORM_DIR=$(TOP_PLATFORM) TOP_OUT=$(TOP_OUT) \
  TOP_RTL_FILES="$(TOP_RTL_FILES)" TOP_PERIOD_PS=$(TOP_PERIOD_PS) \
  TOP_LANE_LEF=$(TOP_LANE_LEF) TOP_LANE_LIB_SLOW=$(TOP_LANE_LIB_SLOW) \
  TOP_DIE_WIDTH=$(TOP_DIE_WIDTH) TOP_DIE_HEIGHT=$(TOP_DIE_HEIGHT) TOP_SDC=$(TOP_SDC) TOP_BUMPS=$(TOP_BUMPS)
TOP_OPENROAD = $(TOP_ENV) openroad -no_init -threads $(THREADS) -exit

.PHONY: all top-synth top-floorplan top-place top-early bumps check-floorplan check-floorplan-bad top-force
.PHONY: top-cts top-grt
all: top-place

top-synth: $(TOP_OUT)/1_synth.v
top-floorplan: $(TOP_OUT)/2_floorplan.odb
top-place: $(TOP_OUT)/reports/3_place.png
top-cts: $(TOP_OUT)/4_cts.odb
top-grt: $(TOP_OUT)/5_1_grt.odb

# A stage reruns when the sha256 of its inputs changes: each stamp is rewritten only then.
# Argument 1 lists the input files, argument 2 the settings that are not in a file.
define top_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

top-force: ;

$(TOP_STAMPS)/synth.sha: top-force
	$(call top_stamp,$(TOP_RTL_FILES) flow/top/synth.tcl flow/common/platform.tcl,$(TOP_RTL_FILES) $(TOP_PERIOD_PS))

$(TOP_OUT)/1_synth.v: $(TOP_STAMPS)/synth.sha
	@mkdir -p $(TOP_OUT)/logs $(TOP_OUT)/reports
	$(TOP_ENV) yosys -c flow/top/synth.tcl > $(TOP_OUT)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(TOP_OUT)/logs/1_synth.log; exit 1; }

$(TOP_STAMPS)/floorplan.sha: $(TOP_OUT)/1_synth.v $(TOP_LANE_LEF) $(TOP_LANE_LIB_SLOW) top-force
	$(call top_stamp,$(TOP_OUT)/1_synth.v $(TOP_LANE_LEF) $(TOP_LANE_LIB_SLOW) $(TOP_SDC) \
	  flow/top/floorplan.tcl flow/common/platform.tcl flow/common/scan.tcl,$(TOP_DIE_WIDTH) $(TOP_DIE_HEIGHT))

$(TOP_OUT)/2_1_floorplan.odb: $(TOP_STAMPS)/floorplan.sha
	$(TOP_OPENROAD) flow/top/floorplan.tcl > $(TOP_OUT)/logs/2_1_floorplan.log 2>&1 \
	  || { tail -20 $(TOP_OUT)/logs/2_1_floorplan.log; exit 1; }

$(TOP_STAMPS)/pdn.sha: $(TOP_OUT)/2_1_floorplan.odb $(TOP_BUMPS) top-force
	$(call top_stamp,$(TOP_OUT)/2_1_floorplan.odb $(TOP_BUMPS) flow/top/pdn.tcl,)

$(TOP_OUT)/2_floorplan.odb: $(TOP_STAMPS)/pdn.sha
	$(TOP_OPENROAD) flow/top/pdn.tcl > $(TOP_OUT)/logs/2_2_pdn.log 2>&1 \
	  || { tail -20 $(TOP_OUT)/logs/2_2_pdn.log; exit 1; }
	cp $(TOP_SDC) $(TOP_OUT)/2_floorplan.sdc

top_place_settings = TOP_CROSS_DRIVER=BUFx8_ASAP7_75t_L TOP_CROSS_REPEATER=BUFx8_ASAP7_75t_L TOP_CROSS_RECEIVER=BUFx6f_ASAP7_75t_L \
  TOP_CROSS_PIN_BUFFER=BUFx4_ASAP7_75t_L TOP_CROSS_REPEATERS=2 TOP_STRIP_GROUP=$(TOP_STRIP_GROUP)
# TOP_STRIP_GROUP = 1 holds the load-bus stage and merge node of lanes 4 and 5 in the north-west strip
TOP_STRIP_GROUP ?= 1

$(TOP_STAMPS)/place.sha: $(TOP_OUT)/2_floorplan.odb top-force
	$(call top_stamp,$(TOP_OUT)/2_floorplan.odb $(TOP_LANE_LIB_SLOW) $(TOP_SDC) \
	  flow/top/place.tcl flow/top/strip_group.tcl flow/top/crossing.tcl flow/top/scan_stitch.tcl flow/common/platform.tcl flow/common/scan.tcl,$(top_place_settings))

$(TOP_OUT)/3_place.odb: $(TOP_STAMPS)/place.sha
	$(top_place_settings) $(TOP_OPENROAD) flow/top/place.tcl > $(TOP_OUT)/logs/3_place.log 2>&1 \
	  || { tail -20 $(TOP_OUT)/logs/3_place.log; exit 1; }

# settings by stage
# registers a clock gate copy or leaf buffer drives at most (flow/top/cts.tcl); copies of 32 in u_centre and
# the pair queues left their clock pins up to 89 ps at TT on build/bvh_builder's routed wires, against 60 ps
TOP_CTS_GATE_GROUP ?= 24
top_cts_settings = TOP_CTS_BUFFER=BUFx12_ASAP7_75t_L TOP_CTS_DELAY_BUFFER=BUFx2_ASAP7_75t_L \
  TOP_CTS_CLUSTER_SIZE=16 TOP_CTS_CLUSTER_DIAMETER=20 TOP_CTS_LANE_BUFFER=BUFx16f_ASAP7_75t_L TOP_CTS_LANE_STEP=100 \
  TOP_CTS_GATE_CELL=ICGx4_ASAP7_75t_R TOP_CTS_LEAF_BUFFER=BUFx6f_ASAP7_75t_L TOP_CTS_GATE_GROUP=$(TOP_CTS_GATE_GROUP) TOP_CTS_GATE_REACH=25 TOP_CTS_NDR=root_only \
  TOP_CTS_RESET_ADVANCE=40 \
  TOP_SETUP_MARGIN=10 TOP_HOLD_MARGIN=10 TOP_REPAIR_TNS=20
# setup and slew are repaired with margins for the routed wires (flow/top/grt.tcl says why); build/top_p3
# had neither (TOP_GRT_SETUP_MARGIN=0 TOP_GRT_SLEW_MARGIN=0). On the lane's routed wires, slew at the pins
# that went over the limit was a median 1.18 times its global-route estimate, but with 20% kept here the
# first repair_design had not finished after 35 minutes on one thread (against a few minutes with none),
# so slew keeps the lane's 10%.
TOP_GRT_SETUP_MARGIN ?= 40
TOP_GRT_SLEW_MARGIN ?= 10
# wire capacitance per layer against the platform's, as layer and factor pairs, or none (flow/top/grt.tcl)
TOP_GRT_WIRE_CAP ?= none
top_grt_settings = TOP_LAYER_ADJUSTMENT=0.1 TOP_GRT_SLEW_MARGIN=$(TOP_GRT_SLEW_MARGIN) TOP_GRT_SETUP_MARGIN=$(TOP_GRT_SETUP_MARGIN) \
  TOP_GRT_WIRE_CAP="$(TOP_GRT_WIRE_CAP)" \
  TOP_GRT_REPAIR_TNS=10 TOP_GRT_MAX_PASSES=5 TOP_GRT_HOLD_REPAIR=1 TOP_GRT_HOLD_MARGIN=5
TOP_TREE_ENV = $(TOP_ENV) TOP_LANE_LIB_SLOW=$(TOP_TREE_LANE_LIB_SLOW) TOP_LANE_LIB_FAST=$(TOP_TREE_LANE_LIB_FAST)

# clock tree, with timing repair at both corners once the port budgets follow the tree
$(TOP_STAMPS)/cts.sha: $(TOP_OUT)/3_place.odb top-force
	$(call top_stamp,$(TOP_OUT)/3_place.odb $(TOP_TREE_LANE_LIB_SLOW) $(TOP_TREE_LANE_LIB_FAST) $(TOP_SDC) \
	  flow/top/cts.tcl flow/common/platform.tcl,$(top_cts_settings))

$(TOP_OUT)/4_cts.odb: $(TOP_STAMPS)/cts.sha
	$(TOP_TREE_ENV) $(top_cts_settings) $(TIMED) $(TOP_OUT)/logs/4_cts.time \
	  openroad -no_init -threads $(THREADS) -exit flow/top/cts.tcl > $(TOP_OUT)/logs/4_cts.log 2>&1 \
	  || { tail -20 $(TOP_OUT)/logs/4_cts.log; exit 1; }
	@cat $(TOP_OUT)/reports/cts_summary.txt

# global route on M1 to M7, timed on its parasitics
$(TOP_STAMPS)/grt.sha: $(TOP_OUT)/4_cts.odb top-force
	$(call top_stamp,$(TOP_OUT)/4_cts.odb $(TOP_TREE_LANE_LIB_SLOW) $(TOP_TREE_LANE_LIB_FAST) $(TOP_SDC) \
	  flow/top/grt.tcl flow/common/platform.tcl,$(top_grt_settings))

$(TOP_OUT)/5_1_grt.odb: $(TOP_STAMPS)/grt.sha
	$(TOP_TREE_ENV) $(top_grt_settings) $(TIMED) $(TOP_OUT)/logs/5_1_grt.time \
	  openroad -no_init -threads $(THREADS) -exit flow/top/grt.tcl > $(TOP_OUT)/logs/5_1_grt.log 2>&1 \
	  || { tail -20 $(TOP_OUT)/logs/5_1_grt.log; exit 1; }
	@sed -n '/Final congestion report/,/^Total/p' $(TOP_OUT)/logs/5_1_grt.log >> $(TOP_OUT)/reports/grt_summary.txt
	@cat $(TOP_OUT)/reports/grt_summary.txt

# bump plan: the committed Tcl plan and the feed points for IR analysis and sign-off
TOP_POWER_SOURCES := signoff/bvh_builder.bumps.toml
bumps: $(TOP_BUMPS) $(TOP_POWER_SOURCES)

$(TOP_STAMPS)/bumps.sha: top-force
	$(call top_stamp,scripts/bump_map.py,$(TOP_DIE_WIDTH) $(TOP_DIE_HEIGHT))

$(TOP_BUMPS) $(TOP_POWER_SOURCES) $(TOP_OUT)/bumps/VDD.vsrc $(TOP_OUT)/bumps/VSS.vsrc &: $(TOP_STAMPS)/bumps.sha
	python3 scripts/bump_map.py --width $(TOP_DIE_WIDTH) --height $(TOP_DIE_HEIGHT) \
	  --tcl $(TOP_BUMPS) --vsrc-dir $(TOP_OUT)/bumps --toml $(TOP_POWER_SOURCES)

$(TOP_STAMPS)/report.sha: $(TOP_OUT)/3_place.odb $(TOP_OUT)/bumps/VDD.vsrc $(TOP_OUT)/bumps/VSS.vsrc top-force
	$(call top_stamp,$(TOP_OUT)/3_place.odb $(TOP_OUT)/bumps/VDD.vsrc $(TOP_OUT)/bumps/VSS.vsrc \
	  $(TOP_LANE_LIB_SLOW) $(TOP_SDC) flow/top/report.tcl scripts/ir_map.py flow/common/platform.tcl flow/common/vt_share.tcl,)

$(TOP_OUT)/reports/3_place.png: $(TOP_STAMPS)/report.sha
	QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) flow/top/report.tcl > $(TOP_OUT)/logs/3_report.log 2>&1 \
	  || { tail -20 $(TOP_OUT)/logs/3_report.log; exit 1; }
	python3 scripts/ir_map.py $(TOP_OUT)/reports/3_place_ir_VDD.csv $(TOP_OUT)/reports/3_place_ir_VDD.png \
	  --width $(TOP_DIE_WIDTH) --height $(TOP_DIE_HEIGHT) --bin 2
	python3 scripts/ir_map.py $(TOP_OUT)/reports/3_place_ir_VSS.csv $(TOP_OUT)/reports/3_place_ir_VSS.png \
	  --width $(TOP_DIE_WIDTH) --height $(TOP_DIE_HEIGHT) --bin 2 --ground
	@sed -n '/Final congestion report/,/^Total/p' $(TOP_OUT)/logs/3_report.log >> $(TOP_OUT)/reports/summary.txt
	@cat $(TOP_OUT)/reports/summary.txt

# the placed top, with the placed lane's views so that the lane boundaries are judged too
TOP_EARLY_LANE_DIR = $(patsubst %/,%,$(dir $(TOP_LANE_LIB_SLOW)))
TOP_EARLY_OUT ?= build/signoff/bvh_builder.early
top-early: $(TOP_OUT)/3_place.odb $(TOP_LANE_LIB_SLOW) $(TOP_LANE_LIB_FAST) $(TOP_EARLY_LANE_DIR)/bvh_lane_place_typical.lib
	@test -f signoff/bvh_builder.toml || { echo "top-early: signoff/bvh_builder.toml is missing"; exit 1; }
	signoff run signoff/bvh_builder.toml --early $(TOP_OUT)/3_place.odb -D lane=$(TOP_EARLY_LANE_DIR) \
	  -D lane_views=bvh_lane_place --out $(TOP_EARLY_OUT)

# CI: floorplan and scan targets on both placed levels
TOP_CHECK_LANE_DB ?= build/bvh_lane/3_place.odb
TOP_CHECK_LANE_CHAINS ?= build/bvh_lane/reports/scan_chains.txt
TOP_CHECK = CHECK_LANE_DB=$(TOP_CHECK_LANE_DB) CHECK_LANE_CHAINS=$(TOP_CHECK_LANE_CHAINS) \
  CHECK_TOP_CHAINS=$(TOP_OUT)/reports/scan_chains.txt CHECK_BUMPS=$(TOP_BUMPS) \
  openroad -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl

check-floorplan:
	CHECK_TOP_DB=$(TOP_OUT)/3_place.odb $(TOP_CHECK)

# the check must reject a copy of the top with lane 1 mirrored and lane 4 moved off its grid
check-floorplan-bad: $(TOP_OUT)/3_place.odb
	@mkdir -p $(TOP_OUT)/check_bad
	BAD_SOURCE=$(TOP_OUT)/3_place.odb BAD_TARGET=$(TOP_OUT)/check_bad/3_place.odb \
	  openroad -no_init -exit scripts/make_bad_floorplan.tcl > $(TOP_OUT)/check_bad/make_bad.log 2>&1
	@if CHECK_TOP_DB=$(TOP_OUT)/check_bad/3_place.odb $(TOP_CHECK) > $(TOP_OUT)/check_bad/check.log; then \
	  cat $(TOP_OUT)/check_bad/check.log; echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; fi
	@grep "^FAIL" $(TOP_OUT)/check_bad/check.log
	@grep -q "off the 1.728 x 8.64 um grid" $(TOP_OUT)/check_bad/check.log && grep -q "off the top's tracks" $(TOP_OUT)/check_bad/check.log \
	  || { echo "check-floorplan-bad: the check failed, but not on the moved and mirrored lanes"; exit 1; }
	@echo "check-floorplan-bad: rejected as expected"
