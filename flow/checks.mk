CHECKS_DIR ?= build/checks
CHECKS_LANE_RUN ?= build/signoff/bvh_lane
CHECKS_TOP_RUN ?= build/signoff/bvh_builder

.PHONY: flat-timing flat-timing-bad targets targets-bad ir-maps ir-maps-bad cell-breakdown cell-breakdown-bad

# flat timing: one sta session a mode and corner, both corners of a mode side by side, then the summary
FLAT_DIR ?= $(CHECKS_DIR)/flat
FLAT_LANE_RUN ?= $(CHECKS_LANE_RUN)
FLAT_TOP_RUN ?= $(CHECKS_TOP_RUN)
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
flat_env = PLATFORM_DIR=$(PLATFORM_DIR) FLAT_LANE_RUN=$(FLAT_LANE_RUN) FLAT_TOP_RUN=$(FLAT_TOP_RUN) \
  FLAT_MODES="$(FLAT_MODES)" FLAT_CORNERS="$(FLAT_CORNERS)"
flat_sta = sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.result
	@for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(flat_env) FLAT_DIR=$(FLAT_DIR) FLAT_MODE=$$mode FLAT_CORNER=$$corner $(flat_sta) \
	      > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 & \
	  done; \
	  wait; \
	done
	@grep -h "^flat .*:\|^FAIL" $(FLAT_DIR)/*.log || true
	$(flat_env) FLAT_DIR=$(FLAT_DIR) FLAT_STEP=summary $(flat_sta)

# the script must fail on lanes whose parasitics hold their clock net alone, and on a clock with 500 ps less setup time
flat-timing-bad:
	@mkdir -p $(FLAT_DIR)/bad_spef $(FLAT_DIR)/bad_clock
	@rm -f $(FLAT_DIR)/bad_spef/*.result $(FLAT_DIR)/bad_clock/*.result
	@$(flat_env) FLAT_DIR=$(FLAT_DIR)/bad_spef FLAT_MODE=func FLAT_CORNER=SS FLAT_LANE_SPEF=tests/cases/flat_timing_clock_net.spef \
	  $(flat_sta) > $(FLAT_DIR)/bad_spef/func_SS.log 2>&1 & \
	$(flat_env) FLAT_DIR=$(FLAT_DIR)/bad_clock FLAT_MODE=func FLAT_CORNER=SS FLAT_EXTRA_SDC=tests/cases/flat_timing_tight.sdc \
	  $(flat_sta) > $(FLAT_DIR)/bad_clock/func_SS.log 2>&1 & \
	wait
	@if $(flat_env) FLAT_DIR=$(FLAT_DIR)/bad_spef FLAT_STEP=summary FLAT_MODES=func FLAT_CORNERS=SS $(flat_sta) \
	    > $(FLAT_DIR)/bad_spef/summary.log 2>&1; then \
	  echo "flat-timing-bad: passed with the lanes' parasitics left out"; exit 1; fi
	@grep "^FAIL flat func SS" $(FLAT_DIR)/bad_spef/summary.log
	@grep -q "^FAIL flat func SS: .*drivers without parasitics" $(FLAT_DIR)/bad_spef/summary.log \
	  || { echo "flat-timing-bad: the missing lane parasitics were not caught"; exit 1; }
	@if $(flat_env) FLAT_DIR=$(FLAT_DIR)/bad_clock FLAT_STEP=summary FLAT_MODES=func FLAT_CORNERS=SS $(flat_sta) \
	    > $(FLAT_DIR)/bad_clock/summary.log 2>&1; then \
	  echo "flat-timing-bad: passed with 500 ps less setup time"; exit 1; fi
	@grep "^FAIL flat func SS" $(FLAT_DIR)/bad_clock/summary.log
	@grep -q "^FAIL flat func SS: setup slack -" $(FLAT_DIR)/bad_clock/summary.log \
	  || { echo "flat-timing-bad: the tightened clock gave no negative setup slack"; exit 1; }
	@echo "flat-timing-bad: both bad inputs rejected"

# SLVT share, lane utilisation and channels; placed or routed databases can be given instead
TARGETS_DIR ?= $(CHECKS_DIR)/targets
TARGETS_LANE_DB ?= build/bvh_lane/6_final.odb
TARGETS_TOP_DB ?= build/bvh_builder/6_final.odb
TARGETS_UTILISATION_DB ?= build/bvh_lane/3_place.odb
targets_check = openroad -no_init -threads 1 -exit scripts/check_targets.tcl

targets:
	TARGETS_LANE_DB=$(TARGETS_LANE_DB) TARGETS_TOP_DB=$(TARGETS_TOP_DB) TARGETS_UTILISATION_DB=$(TARGETS_UTILISATION_DB) \
	  $(targets_check)
	TARGETS_LANE_DB=$(TARGETS_LANE_DB) TARGETS_TOP_DB=$(TARGETS_TOP_DB) $(targets_check) | grep "utilisation" || true

# the check must reject a lane with its RVT cells swapped to SLVT and a top with one channel widened
targets-bad:
	@mkdir -p $(TARGETS_DIR)/bad
	BAD_LANE_SOURCE=$(TARGETS_LANE_DB) BAD_LANE_TARGET=$(TARGETS_DIR)/bad/lane.odb \
	  BAD_TOP_SOURCE=$(TARGETS_TOP_DB) BAD_TOP_TARGET=$(TARGETS_DIR)/bad/top.odb \
	  openroad -no_init -threads 1 -exit tests/cases/targets_bad.tcl > $(TARGETS_DIR)/bad/make_bad.log 2>&1 \
	  || { tail -5 $(TARGETS_DIR)/bad/make_bad.log; exit 1; }
	@if TARGETS_LANE_DB=$(TARGETS_DIR)/bad/lane.odb TARGETS_TOP_DB=$(TARGETS_DIR)/bad/top.odb $(targets_check) \
	    > $(TARGETS_DIR)/bad/check.log 2>&1; then \
	  cat $(TARGETS_DIR)/bad/check.log; echo "targets-bad: the check passed bad databases"; exit 1; fi
	@grep "^FAIL" $(TARGETS_DIR)/bad/check.log
	@grep -q "^FAIL lane: SLVT .*above 32 %" $(TARGETS_DIR)/bad/check.log \
	  && grep -q "^FAIL top: SLVT .*above 32 %" $(TARGETS_DIR)/bad/check.log \
	  && grep -q "^FAIL top: channel u_lane2 to u_lane3 .*outside 0 to 12 um" $(TARGETS_DIR)/bad/check.log \
	  || { echo "targets-bad: the check failed, but not on the SLVT cells and the widened channel"; exit 1; }
	@echo "targets-bad: rejected as expected"

# IR maps and drops of both levels from their sign-off runs
IR_DIR ?= build/ir
IR_LANE_RUN ?= $(CHECKS_LANE_RUN)
IR_TOP_RUN ?= $(CHECKS_TOP_RUN)

ir-maps:
	$(PYTHON) scripts/ir_report.py --lane-run $(IR_LANE_RUN) --top-run $(IR_TOP_RUN) --out $(IR_DIR)

# a lane that drops 2 % on VDD must miss its share and the combined limit, and nothing else
ir-maps-bad:
	@mkdir -p $(IR_DIR)/bad
	@if $(PYTHON) scripts/ir_report.py --lane-run tests/cases/ir_drop/lane --top-run tests/cases/ir_drop/top \
	    --out $(IR_DIR)/bad > $(IR_DIR)/bad.log 2>&1; then \
	  cat $(IR_DIR)/bad.log; echo "ir-maps-bad: the large drop passed"; exit 1; fi
	@grep "^FAIL" $(IR_DIR)/bad.log
	@grep -q "^FAIL bvh_lane VDD: .*above its share" $(IR_DIR)/bad.log \
	  && grep -q "^FAIL VDD: lane and top together" $(IR_DIR)/bad.log \
	  && grep -q "^ir_report: 2 failures" $(IR_DIR)/bad.log \
	  || { echo "ir-maps-bad: the script failed, but not on the lane's drop alone"; exit 1; }
	@# a top map without a lane's row leaves the notch probe undecided, which must fail
	@mkdir -p $(IR_DIR)/bad_notch/top/ir
	@for rail in VDD VSS; do grep -v '^u_lane3,' tests/cases/ir_drop/top/ir/$$rail.voltage.csv > $(IR_DIR)/bad_notch/top/ir/$$rail.voltage.csv; done
	@if $(PYTHON) scripts/ir_report.py --lane-run tests/cases/ir_drop/lane --top-run $(IR_DIR)/bad_notch/top \
	    --out $(IR_DIR)/bad_notch > $(IR_DIR)/bad_notch.log 2>&1; then \
	  cat $(IR_DIR)/bad_notch.log; echo "ir-maps-bad: a top map without lane 3 passed the notch probe"; exit 1; fi
	@grep -q "^FAIL notch VDD: the top's map has no row for lane 3" $(IR_DIR)/bad_notch.log \
	  && grep -q "^FAIL notch VSS: the top's map has no row for lane 3" $(IR_DIR)/bad_notch.log \
	  || { cat $(IR_DIR)/bad_notch.log; echo "ir-maps-bad: the notch probe did not name the missing lane"; exit 1; }
	@echo "ir-maps-bad: rejected as expected"

# the top's instances by class, at global route unless other databases are given
BREAKDOWN_DIR ?= $(CHECKS_DIR)/cell_breakdown
BREAKDOWN_DBS ?= build/bvh_builder/5_1_grt.odb
breakdown_run = openroad -no_init -no_splash -threads 1 -exit

cell-breakdown:
	@mkdir -p $(BREAKDOWN_DIR)
	@BREAKDOWN_DBS="$(BREAKDOWN_DBS)" $(breakdown_run) scripts/cell_breakdown.tcl > $(BREAKDOWN_DIR)/cell_breakdown.txt 2>&1; \
	  status=$$?; cat $(BREAKDOWN_DIR)/cell_breakdown.txt; exit $$status

# the script must fail on a database that is not there, and on a real one once its hold-buffer rule is taken out
cell-breakdown-bad:
	@mkdir -p $(BREAKDOWN_DIR)/bad
	@rm -f $(BREAKDOWN_DIR)/bad/missing.odb
	@if BREAKDOWN_DBS=$(BREAKDOWN_DIR)/bad/missing.odb $(breakdown_run) scripts/cell_breakdown.tcl \
	    > $(BREAKDOWN_DIR)/bad/missing.log 2>&1; then \
	  cat $(BREAKDOWN_DIR)/bad/missing.log; echo "cell-breakdown-bad: passed without a database"; exit 1; fi
	@grep "^FAIL" $(BREAKDOWN_DIR)/bad/missing.log
	@grep -q "^FAIL cannot read $(BREAKDOWN_DIR)/bad/missing.odb" $(BREAKDOWN_DIR)/bad/missing.log \
	  || { echo "cell-breakdown-bad: the missing database was not the failure"; exit 1; }
	@grep -q "^rule hold " scripts/cell_breakdown.tcl || { echo "cell-breakdown-bad: no hold rule to take out"; exit 1; }
	@sed "/^rule hold /d" scripts/cell_breakdown.tcl > $(BREAKDOWN_DIR)/bad/without_hold_rule.tcl
	@if BREAKDOWN_DBS=$(firstword $(BREAKDOWN_DBS)) $(breakdown_run) $(BREAKDOWN_DIR)/bad/without_hold_rule.tcl \
	    > $(BREAKDOWN_DIR)/bad/without_hold_rule.log 2>&1; then \
	  cat $(BREAKDOWN_DIR)/bad/without_hold_rule.log; echo "cell-breakdown-bad: passed without the hold rule"; exit 1; fi
	@grep "^FAIL" $(BREAKDOWN_DIR)/bad/without_hold_rule.log
	@grep -q "^FAIL .*: [0-9]* instances fit no class, such as hold[0-9]" $(BREAKDOWN_DIR)/bad/without_hold_rule.log \
	  || { echo "cell-breakdown-bad: the hold buffers were not left unclassified"; exit 1; }
	@echo "cell-breakdown-bad: rejected as expected"

# the top's M4 against the drawn abstract of the 256x256 SRAM, in place of the deck's M4.S.2 markers there
MACRO_SPACING_DIR ?= $(CHECKS_DIR)/macro_spacing
MACRO_SPACING_GDS ?= build/bvh_builder/6_final.gds
macro_spacing = $(PYTHON) scripts/check_macro_spacing.py --lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef

.PHONY: macro-spacing macro-spacing-bad

macro-spacing:
	$(macro_spacing) $(MACRO_SPACING_GDS)

# one M4 rectangle 30 nm west of a free pin must be the only violation, and the 500 MB copy is removed after the run
macro-spacing-bad:
	@mkdir -p $(MACRO_SPACING_DIR)/bad
	$(macro_spacing) $(MACRO_SPACING_GDS) --plant $(MACRO_SPACING_DIR)/bad/planted.gds
	@if $(macro_spacing) $(MACRO_SPACING_DIR)/bad/planted.gds > $(MACRO_SPACING_DIR)/bad/check.log 2>&1; then \
	  rm -f $(MACRO_SPACING_DIR)/bad/planted.gds; cat $(MACRO_SPACING_DIR)/bad/check.log; \
	  echo "macro-spacing-bad: passed with an M4 rectangle 30 nm from a pin"; exit 1; fi
	@rm -f $(MACRO_SPACING_DIR)/bad/planted.gds
	@grep "^FAIL" $(MACRO_SPACING_DIR)/bad/check.log
	@grep -q "^FAIL .*: top M4 edge .* 30.0 nm from signal pin" $(MACRO_SPACING_DIR)/bad/check.log \
	  && grep -q "^check_macro_spacing: 1 violation$$" $(MACRO_SPACING_DIR)/bad/check.log \
	  || { echo "macro-spacing-bad: the check failed, but not on the planted rectangle alone"; exit 1; }
	@echo "macro-spacing-bad: rejected as expected"

# the builder's hand-off views as a user reads them: the abstract in a test die beside the notch, each corner's
# Liberty model against flat timing of both netlists at that corner, and the layout against the abstract
VIEWS_DIR ?= $(CHECKS_DIR)/views
VIEWS_TOP_RUN ?= build/bvh_builder
VIEWS_LANE_RUN ?= build/bvh_lane
VIEWS_CORNERS ?= slow fast typical
views_lef_env = VIEWS_LEF=$(VIEWS_TOP_RUN)/bvh_builder.lef VIEWS_LANE_LEF=$(VIEWS_LANE_RUN)/bvh_lane.lef \
  VIEWS_NETLIST=$(VIEWS_TOP_RUN)/6_final.v VIEWS_BUMPS=flow/top/bumps.tcl
views_lef = openroad -no_init -threads 1 -exit scripts/check_views_lef.tcl
views_lib_env = VIEWS_TOP_NETLIST=$(VIEWS_TOP_RUN)/6_final.v VIEWS_TOP_SPEF=$(VIEWS_TOP_RUN)/6_final.spef \
  VIEWS_LANE_NETLIST=$(VIEWS_LANE_RUN)/6_final.v VIEWS_LANE_SPEF=$(VIEWS_LANE_RUN)/6_final.spef
views_lib = sta -no_init -no_splash -threads $(THREADS) -exit scripts/check_views_lib.tcl
views_gds = $(PYTHON) scripts/check_views_gds.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt

.PHONY: views-lef views-lef-bad views-lib views-lib-bad views-gds views-gds-bad

views-lef:
	@mkdir -p $(VIEWS_DIR)/lef
	@$(views_lef_env) VIEWS_DIR=$(VIEWS_DIR)/lef $(views_lef) > $(VIEWS_DIR)/lef/check.log 2>&1; \
	  status=$$?; grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components" $(VIEWS_DIR)/lef/check.log; exit $$status

# M3 obstructed over the notch, ring_clk on the east edge and VSS gone must each be reported
views-lef-bad:
	@mkdir -p $(VIEWS_DIR)/lef_bad
	BAD_SOURCE=$(VIEWS_TOP_RUN)/bvh_builder.lef BAD_TARGET=$(VIEWS_DIR)/lef_bad/bvh_builder.lef \
	  openroad -no_init -exit tests/cases/views_bad_lef.tcl > $(VIEWS_DIR)/lef_bad/make_bad.log 2>&1 \
	  || { tail -5 $(VIEWS_DIR)/lef_bad/make_bad.log; exit 1; }
	@if $(views_lef_env) VIEWS_LEF=$(VIEWS_DIR)/lef_bad/bvh_builder.lef VIEWS_DIR=$(VIEWS_DIR)/lef_bad $(views_lef) \
	    > $(VIEWS_DIR)/lef_bad/check.log 2>&1; then \
	  cat $(VIEWS_DIR)/lef_bad/check.log; echo "views-lef-bad: the check passed a broken abstract"; exit 1; fi
	@grep "^FAIL" $(VIEWS_DIR)/lef_bad/check.log
	@grep -q "^FAIL lef: .*obstructions reach into the notch, first M3" $(VIEWS_DIR)/lef_bad/check.log \
	  && grep -q "^FAIL lef: .*ring_clk off the west edge" $(VIEWS_DIR)/lef_bad/check.log \
	  && grep -q "^FAIL lef: no VSS pin" $(VIEWS_DIR)/lef_bad/check.log \
	  && grep -q "^check_views_lef: 3 failures" $(VIEWS_DIR)/lef_bad/check.log \
	  || { echo "views-lef-bad: the check failed, but not on the three faults alone"; exit 1; }
	@echo "views-lef-bad: rejected as expected"

# one session at a time, since the flat one takes about 4 GB
views-lib:
	@mkdir -p $(VIEWS_DIR)/lib
	@for corner in $(VIEWS_CORNERS); do \
	  VIEWS_DIR=$(VIEWS_DIR)/lib VIEWS_CORNER=$$corner VIEWS_STEP=model VIEWS_LIB=$(VIEWS_TOP_RUN)/bvh_builder_$$corner.lib \
	    $(views_lib) > $(VIEWS_DIR)/lib/$${corner}_model.log 2>&1; \
	  $(views_lib_env) VIEWS_DIR=$(VIEWS_DIR)/lib VIEWS_CORNER=$$corner VIEWS_STEP=flat \
	    $(views_lib) > $(VIEWS_DIR)/lib/$${corner}_flat.log 2>&1; \
	  grep -h "^views lib\|^FAIL" $(VIEWS_DIR)/lib/$${corner}_model.log $(VIEWS_DIR)/lib/$${corner}_flat.log; \
	done
	VIEWS_DIR=$(VIEWS_DIR)/lib VIEWS_STEP=summary VIEWS_CORNERS="$(VIEWS_CORNERS)" $(views_lib)

# the slow model read as the typical one must miss flat timing at TT on the clock-to-output delays, which
# the good models meet within 1 ps
views-lib-bad:
	@mkdir -p $(VIEWS_DIR)/lib_bad
	@rm -f $(VIEWS_DIR)/lib_bad/*.ports
	@VIEWS_DIR=$(VIEWS_DIR)/lib_bad VIEWS_CORNER=typical VIEWS_STEP=model VIEWS_LIB=$(VIEWS_TOP_RUN)/bvh_builder_slow.lib \
	  $(views_lib) > $(VIEWS_DIR)/lib_bad/typical_model.log 2>&1 || { tail -5 $(VIEWS_DIR)/lib_bad/typical_model.log; exit 1; }
	@$(views_lib_env) VIEWS_DIR=$(VIEWS_DIR)/lib_bad VIEWS_CORNER=typical VIEWS_STEP=flat \
	  $(views_lib) > $(VIEWS_DIR)/lib_bad/typical_flat.log 2>&1 || { tail -5 $(VIEWS_DIR)/lib_bad/typical_flat.log; exit 1; }
	@if VIEWS_DIR=$(VIEWS_DIR)/lib_bad VIEWS_STEP=summary VIEWS_CORNERS=typical $(views_lib) \
	    > $(VIEWS_DIR)/lib_bad/summary.log 2>&1; then \
	  cat $(VIEWS_DIR)/lib_bad/summary.log; echo "views-lib-bad: the slow model passed at TT"; exit 1; fi
	@cat $(VIEWS_DIR)/lib_bad/summary.log
	@grep -q "^FAIL typical: .* more output_late slacks differ by over" $(VIEWS_DIR)/lib_bad/summary.log \
	  || { echo "views-lib-bad: the check failed, but not on the clock-to-output delays"; exit 1; }
	@echo "views-lib-bad: rejected as expected"

# the lane's Liberty models against flat timing of the lane's netlist, as views-lib does for the builder
VIEWS_LANE_CORNERS ?= slow fast typical
views_lane_lib_env = VIEWS_CELL=bvh_lane VIEWS_LANE_NETLIST=$(VIEWS_LANE_RUN)/6_final.v VIEWS_LANE_SPEF=$(VIEWS_LANE_RUN)/6_final.spef

.PHONY: views-lane-lib views-lane-lib-bad

views-lane-lib:
	@mkdir -p $(VIEWS_DIR)/lane_lib
	@for corner in $(VIEWS_LANE_CORNERS); do \
	  $(views_lane_lib_env) VIEWS_DIR=$(VIEWS_DIR)/lane_lib VIEWS_CORNER=$$corner VIEWS_STEP=model \
	    VIEWS_LIB=$(VIEWS_LANE_RUN)/bvh_lane_$$corner.lib $(views_lib) > $(VIEWS_DIR)/lane_lib/$${corner}_model.log 2>&1; \
	  $(views_lane_lib_env) VIEWS_DIR=$(VIEWS_DIR)/lane_lib VIEWS_CORNER=$$corner VIEWS_STEP=flat \
	    $(views_lib) > $(VIEWS_DIR)/lane_lib/$${corner}_flat.log 2>&1; \
	  grep -h "^views lib\|^FAIL" $(VIEWS_DIR)/lane_lib/$${corner}_model.log $(VIEWS_DIR)/lane_lib/$${corner}_flat.log; \
	done
	VIEWS_CELL=bvh_lane VIEWS_DIR=$(VIEWS_DIR)/lane_lib VIEWS_STEP=summary VIEWS_CORNERS="$(VIEWS_LANE_CORNERS)" $(views_lib)

# Without its sdf_cond labels the fast model's two arcs an output read as one, the latest, so the check must
# fail at FF on the earliest clock-to-output.
views-lane-lib-bad:
	@mkdir -p $(VIEWS_DIR)/lane_lib_bad
	@rm -f $(VIEWS_DIR)/lane_lib_bad/*.ports
	@grep -q 'sdf_cond : "early";' $(VIEWS_LANE_RUN)/bvh_lane_fast.lib \
	  || { echo "views-lane-lib-bad: the fast model has no earliest arc to take out"; exit 1; }
	@sed '/sdf_cond : "early";/d' $(VIEWS_LANE_RUN)/bvh_lane_fast.lib > $(VIEWS_DIR)/lane_lib_bad/bvh_lane_fast.lib
	@$(views_lane_lib_env) VIEWS_DIR=$(VIEWS_DIR)/lane_lib_bad VIEWS_CORNER=fast VIEWS_STEP=model \
	  VIEWS_LIB=$(VIEWS_DIR)/lane_lib_bad/bvh_lane_fast.lib $(views_lib) > $(VIEWS_DIR)/lane_lib_bad/fast_model.log 2>&1 \
	  || { tail -5 $(VIEWS_DIR)/lane_lib_bad/fast_model.log; exit 1; }
	@$(views_lane_lib_env) VIEWS_DIR=$(VIEWS_DIR)/lane_lib_bad VIEWS_CORNER=fast VIEWS_STEP=flat \
	  $(views_lib) > $(VIEWS_DIR)/lane_lib_bad/fast_flat.log 2>&1 || { tail -5 $(VIEWS_DIR)/lane_lib_bad/fast_flat.log; exit 1; }
	@if VIEWS_CELL=bvh_lane VIEWS_DIR=$(VIEWS_DIR)/lane_lib_bad VIEWS_STEP=summary VIEWS_CORNERS=fast $(views_lib) \
	    > $(VIEWS_DIR)/lane_lib_bad/summary.log 2>&1; then \
	  cat $(VIEWS_DIR)/lane_lib_bad/summary.log; echo "views-lane-lib-bad: the model without earliest arcs passed"; exit 1; fi
	@cat $(VIEWS_DIR)/lane_lib_bad/summary.log
	@grep -q "^FAIL fast: .* more output_early slacks differ by over" $(VIEWS_DIR)/lane_lib_bad/summary.log \
	  || { echo "views-lane-lib-bad: the check failed, but not on the earliest clock-to-output"; exit 1; }
	@echo "views-lane-lib-bad: rejected as expected"

views-gds:
	$(views_gds) $(VIEWS_TOP_RUN)/6_final.gds $(VIEWS_TOP_RUN)/bvh_builder.lef

# M2 in the notch and ring_clk's metal gone must each be reported; the 500 MB copy is removed after the run
views-gds-bad:
	@mkdir -p $(VIEWS_DIR)/gds_bad
	$(PYTHON) tests/cases/views_bad_gds.py $(VIEWS_TOP_RUN)/6_final.gds $(VIEWS_DIR)/gds_bad/bad.gds
	@if $(views_gds) $(VIEWS_DIR)/gds_bad/bad.gds $(VIEWS_TOP_RUN)/bvh_builder.lef > $(VIEWS_DIR)/gds_bad/check.log 2>&1; then \
	  rm -f $(VIEWS_DIR)/gds_bad/bad.gds; cat $(VIEWS_DIR)/gds_bad/check.log; \
	  echo "views-gds-bad: the check passed a broken layout"; exit 1; fi
	@rm -f $(VIEWS_DIR)/gds_bad/bad.gds
	@grep "^FAIL" $(VIEWS_DIR)/gds_bad/check.log
	@grep -q "^FAIL gds: .*layers draw in the notch:.* 20/0: 1 shapes" $(VIEWS_DIR)/gds_bad/check.log \
	  && grep -q "^FAIL gds: .*pin shapes of the LEF not drawn, first ring_clk on M4" $(VIEWS_DIR)/gds_bad/check.log \
	  || { echo "views-gds-bad: the check failed, but not on the two faults"; exit 1; }
	@echo "views-gds-bad: rejected as expected"

# markers of one detailed-route pass by rule and layer, mapped over the top's macros
DRC_MAP_DIR ?= $(CHECKS_DIR)/drc_map
DRC_MAP_REPORT ?= build/bvh_builder/reports/drt_violations.rpt-0.rpt
DRC_MAP_DB ?= build/bvh_builder/5_1_grt.odb
DRC_MAP_WIDTH ?= $(TOP_DIE_WIDTH)
DRC_MAP_HEIGHT ?= $(TOP_DIE_HEIGHT)
drc_map = $(PYTHON) scripts/drc_marker_map.py

.PHONY: drc-map drc-map-bad

drc-map:
	@mkdir -p $(DRC_MAP_DIR)
	MAP_DB=$(DRC_MAP_DB) MAP_BOXES=$(DRC_MAP_DIR)/boxes.txt \
	  openroad -no_init -no_splash -threads 1 -exit scripts/instance_boxes.tcl
	$(drc_map) $(DRC_MAP_REPORT) $(DRC_MAP_DIR)/markers.png --width $(DRC_MAP_WIDTH) --height $(DRC_MAP_HEIGHT) \
	  --boxes $(DRC_MAP_DIR)/boxes.txt $(if $(DRC_MAP_EXPECT),--expect $(DRC_MAP_EXPECT))

# the script must map the hand-written report, and fail on a cut-off one, an empty one and a wrong count
drc-map-bad:
	@mkdir -p $(DRC_MAP_DIR)/bad
	@$(drc_map) tests/cases/drc_markers_small.rpt $(DRC_MAP_DIR)/bad/small.png --width 20 --height 20 --expect 8 \
	  > $(DRC_MAP_DIR)/bad/small.log 2>&1 \
	  || { cat $(DRC_MAP_DIR)/bad/small.log; echo "drc-map-bad: the good report was rejected"; exit 1; }
	@if $(drc_map) tests/cases/drc_markers_bad.rpt $(DRC_MAP_DIR)/bad/cut_off.png --width 20 --height 20 \
	    > $(DRC_MAP_DIR)/bad/cut_off.log 2>&1; then \
	  cat $(DRC_MAP_DIR)/bad/cut_off.log; echo "drc-map-bad: the cut-off report passed"; exit 1; fi
	@grep "^FAIL" $(DRC_MAP_DIR)/bad/cut_off.log
	@grep -q "^FAIL tests/cases/drc_markers_bad.rpt:9: cannot parse" $(DRC_MAP_DIR)/bad/cut_off.log \
	  || { echo "drc-map-bad: the cut-off report failed, but not on its last line"; exit 1; }
	@: > $(DRC_MAP_DIR)/bad/empty.rpt
	@if $(drc_map) $(DRC_MAP_DIR)/bad/empty.rpt $(DRC_MAP_DIR)/bad/empty.png --width 20 --height 20 \
	    > $(DRC_MAP_DIR)/bad/empty.log 2>&1; then \
	  cat $(DRC_MAP_DIR)/bad/empty.log; echo "drc-map-bad: the empty report passed"; exit 1; fi
	@grep -q "^FAIL $(DRC_MAP_DIR)/bad/empty.rpt holds no marker" $(DRC_MAP_DIR)/bad/empty.log \
	  || { cat $(DRC_MAP_DIR)/bad/empty.log; echo "drc-map-bad: the empty report failed for another reason"; exit 1; }
	@if $(drc_map) tests/cases/drc_markers_small.rpt $(DRC_MAP_DIR)/bad/count.png --width 20 --height 20 --expect 9 \
	    > $(DRC_MAP_DIR)/bad/count.log 2>&1; then \
	  cat $(DRC_MAP_DIR)/bad/count.log; echo "drc-map-bad: 8 markers passed for 9"; exit 1; fi
	@grep -q "^FAIL .* lists 8 markers, where 9 were expected" $(DRC_MAP_DIR)/bad/count.log \
	  || { cat $(DRC_MAP_DIR)/bad/count.log; echo "drc-map-bad: the wrong count failed for another reason"; exit 1; }
	@echo "drc-map-bad: rejected as expected"
