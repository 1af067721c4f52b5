LANE_DIR ?= build/bvh_lane
LANE_RTL ?= $(wildcard rtl/*_pkg.sv) rtl/bvh_lane.sv
LANE_RTL_DIR ?= rtl
LANE_SDC ?= constraints/bvh_lane.flow.sdc
LANE_FUNC_SDC ?= constraints/bvh_lane.func.sdc
LANE_COMMON = flow/common/platform.tcl flow/common/scan.tcl flow/common/vt_share.tcl

# settings by stage
lane_synth_settings = CLOCK_PERIOD=1176 KEEP_MIN_COST=500
lane_floorplan_settings = LANE_UTILISATION=0.53 LANE_CHANNEL=6
# an M5 strap blocks five tracks and an M6 strap seven: about 5% of the M5 tracks and 13% of the M6 tracks
lane_pdn_settings = LANE_M5_STRAP="0.12 10.368" LANE_M6_STRAP="0.288 6.912"
lane_place_settings = LANE_PLACE_DENSITY=0.55 LANE_PLACE_MODES="-timing_driven"
lane_ir_settings = LANE_ACTIVITY=0.1
lane_cts_settings = LANE_CTS_BUFFER=BUFx12_ASAP7_75t_L LANE_CTS_DELAY_BUFFER=BUFx2_ASAP7_75t_L \
  LANE_CTS_CLUSTER_SIZE=16 LANE_CTS_CLUSTER_DIAMETER=20 LANE_SETUP_MARGIN=10 LANE_HOLD_MARGIN=10
lane_grt_settings = LANE_LAYER_ADJUSTMENT=0.25 LANE_SETUP_MARGIN=5 LANE_HOLD_MARGIN=10 LANE_SLEW_MARGIN=10
lane_drt_settings = LANE_DRT_END_ITERATION=64
# a third round on build/lane_v1 moved setup from -0.016 ps to -12.0 ps at a clock-gate enable and left the slew
# misses at FF, so the lane takes two
LANE_ECO_ROUNDS = 2
# the ECO leaves 10 ps of hold in the lane: flat timing across the hierarchy reads hold inside a block
# 4 to 6 ps worse than the block alone (the sign-off command's closing notes, ASAP7 at size)
# the ECO repairs slew to 288 ps, a tenth inside the Liberty limit of 320 ps. It leaves 10 ps of setup: on
# build/lane_v1 the second round repaired a clock-gate enable to +5.9 ps, and its own hold repair and re-route
# brought it to -0.016 ps at sign-off
lane_eco_settings = ECO_SETUP_MARGIN=10 ECO_HOLD_REPAIR=1 ECO_HOLD_MARGIN=10 ECO_DRT_END_ITERATION=64 LANE_ECO_ROUNDS=$(LANE_ECO_ROUNDS) \
  ECO_MAX_TRANSITION=288
lane_final_settings = LANE_FILLERS="$(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))"

.PHONY: lane-synth lane-floorplan lane-place lane-views lane-ir lane-early
.PHONY: lane-cts lane-route lane-eco lane-final lane-gds lane-views-final lane-signoff
all: lane-place lane-views lane-ir
all: lane-gds lane-views-final
lane-synth: $(LANE_DIR)/1_synth.v
lane-floorplan: $(LANE_DIR)/2_floorplan.odb
lane-place: $(LANE_DIR)/3_place.odb $(LANE_DIR)/reports/place_summary.txt
lane-views: $(LANE_DIR)/bvh_lane.lef $(LANE_DIR)/bvh_lane_place_slow.lib $(LANE_DIR)/bvh_lane_place_fast.lib \
  $(LANE_DIR)/bvh_lane_place_typical.lib
lane-ir: $(LANE_DIR)/reports/ir_drop.txt
lane-cts: $(LANE_DIR)/4_cts.odb
lane-route: $(LANE_DIR)/5_route.odb
lane-eco: $(LANE_DIR)/5_3_eco.odb
lane-final: $(LANE_DIR)/6_final.odb
lane-gds: $(LANE_DIR)/6_final.gds
lane-views-final: $(LANE_DIR)/stamps/views_final.done

lane_env = env LANE_DIR=$(LANE_DIR) LANE_SDC=$(LANE_SDC)
lane_openroad = @mkdir -p $(LANE_DIR)/logs $(LANE_DIR)/reports; $(lane_env)

# synthesis
# the lane's own modules; the top's files do not reach its netlist
LANE_MODULES = bvh_load_port bvh_loader bvh_split_length bvh_climber bvh_box_merge bvh_bank_arbiter \
  bvh_read_crossbar bvh_node_state bvh_emitter bvh_sram_64x256 bvh_clock_gate
$(LANE_DIR)/stamps/synth.sha: $(LANE_RTL) $(foreach module,$(LANE_MODULES),$(LANE_RTL_DIR)/$(module).sv) flow/lane/synth.tcl flow/common/platform.tcl FORCE
	$(call content_stamp,$(lane_synth_settings))

$(LANE_DIR)/1_synth.v: $(LANE_DIR)/stamps/synth.sha
	@mkdir -p $(LANE_DIR)/logs $(LANE_DIR)/reports
	$(lane_env) LANE_RTL="$(LANE_RTL)" RTL_DIR=$(LANE_RTL_DIR) $(lane_synth_settings) \
	  $(TIMED) $(LANE_DIR)/logs/1_synth.time $(YOSYS) -c flow/lane/synth.tcl -q -l $(LANE_DIR)/logs/1_synth.log

# floorplan and power grid
$(LANE_DIR)/stamps/floorplan.sha: $(LANE_DIR)/1_synth.v flow/lane/floorplan.tcl $(LANE_COMMON) FORCE
	$(call content_stamp,$(lane_floorplan_settings))

$(LANE_DIR)/2_1_floorplan.odb: $(LANE_DIR)/stamps/floorplan.sha
	$(lane_openroad) $(lane_floorplan_settings) \
	  $(TIMED) $(LANE_DIR)/logs/2_1_floorplan.time $(OPENROAD) flow/lane/floorplan.tcl > $(LANE_DIR)/logs/2_1_floorplan.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/2_1_floorplan.log; exit 1; }

$(LANE_DIR)/stamps/pdn.sha: $(LANE_DIR)/2_1_floorplan.odb flow/lane/pdn.tcl $(LANE_SDC) FORCE
	$(call content_stamp,$(lane_pdn_settings))

$(LANE_DIR)/2_floorplan.odb: $(LANE_DIR)/stamps/pdn.sha
	$(lane_openroad) $(lane_pdn_settings) \
	  $(TIMED) $(LANE_DIR)/logs/2_2_pdn.time $(OPENROAD) flow/lane/pdn.tcl > $(LANE_DIR)/logs/2_2_pdn.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/2_2_pdn.log; exit 1; }
	cp $(LANE_SDC) $(LANE_DIR)/2_floorplan.sdc

# placement, with the scan chains stitched after global placement
$(LANE_DIR)/stamps/place.sha: $(LANE_DIR)/2_floorplan.odb $(LANE_SDC) flow/lane/place.tcl $(LANE_COMMON) FORCE
	$(call content_stamp,$(lane_place_settings))

$(LANE_DIR)/3_place.odb: $(LANE_DIR)/stamps/place.sha
	$(lane_openroad) $(lane_place_settings) \
	  $(TIMED) $(LANE_DIR)/logs/3_place.time $(OPENROAD) flow/lane/place.tcl > $(LANE_DIR)/logs/3_place.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/3_place.log; exit 1; }

$(LANE_DIR)/stamps/report.sha: $(LANE_DIR)/3_place.odb $(LANE_SDC) flow/lane/report.tcl scripts/layout_picture.py $(LANE_COMMON) FORCE
	$(call content_stamp)

$(LANE_DIR)/reports/place_summary.txt: $(LANE_DIR)/stamps/report.sha
	$(lane_openroad) $(TIMED) $(LANE_DIR)/logs/3_report.time $(OPENROAD) flow/lane/report.tcl > $(LANE_DIR)/logs/3_report.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/3_report.log; exit 1; }
	$(PYTHON) scripts/layout_picture.py $(LANE_DIR)/3_place.def $(LANE_DIR)/reports/3_place.png \
	  $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram7_64x256,--lef $(PLATFORM_DIR)/lef/$(lef).lef)
	@sed -n '/Final congestion report/,/^Total/p' $(LANE_DIR)/logs/3_report.log >> $@
	@for stage in 1_synth 2_1_floorplan 2_2_pdn 3_place 3_report; do \
	  printf '%-14s %s\n' $$stage "$$(tail -1 $(LANE_DIR)/logs/$$stage.time)"; done >> $@
	@cat $@

# abstract after the grid, timing models from the placed lane, one corner a session
$(LANE_DIR)/stamps/lef.sha: $(LANE_DIR)/2_floorplan.odb flow/lane/views.tcl FORCE
	$(call content_stamp)

$(LANE_DIR)/bvh_lane.lef: $(LANE_DIR)/stamps/lef.sha
	$(lane_openroad) LANE_VIEW=lef $(OPENROAD) flow/lane/views.tcl > $(LANE_DIR)/logs/views_lef.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/views_lef.log; exit 1; }

$(LANE_DIR)/stamps/models.sha: $(LANE_DIR)/3_place.odb $(LANE_SDC) flow/lane/views.tcl FORCE
	$(call content_stamp)

$(LANE_DIR)/bvh_lane_place_slow.lib: $(LANE_DIR)/stamps/models.sha
	$(lane_openroad) LANE_VIEW=slow $(OPENROAD) flow/lane/views.tcl > $(LANE_DIR)/logs/views_slow.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/views_slow.log; exit 1; }

$(LANE_DIR)/bvh_lane_place_fast.lib: $(LANE_DIR)/stamps/models.sha
	$(lane_openroad) LANE_VIEW=fast $(OPENROAD) flow/lane/views.tcl > $(LANE_DIR)/logs/views_fast.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/views_fast.log; exit 1; }

# only the top's early constraint check reads the typical one
$(LANE_DIR)/bvh_lane_place_typical.lib: $(LANE_DIR)/stamps/models.sha
	$(lane_openroad) LANE_VIEW=typical $(OPENROAD) flow/lane/views.tcl > $(LANE_DIR)/logs/views_typical.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/views_typical.log; exit 1; }

# first static IR map on the lane's own grid
$(LANE_DIR)/stamps/ir.sha: $(LANE_DIR)/3_place.odb $(LANE_SDC) flow/lane/ir.tcl FORCE
	$(call content_stamp,$(lane_ir_settings))

$(LANE_DIR)/reports/ir_drop.txt: $(LANE_DIR)/stamps/ir.sha
	$(lane_openroad) $(lane_ir_settings) $(OPENROAD) flow/lane/ir.tcl > $(LANE_DIR)/logs/ir.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/ir.log; exit 1; }
	@cat $@

lane-early: $(LANE_DIR)/3_place.odb
	@test -f signoff/bvh_lane.toml || { echo "lane-early: signoff/bvh_lane.toml is missing"; exit 1; }
	signoff run signoff/bvh_lane.toml --early $(LANE_DIR)/3_place.odb

# clock tree, with timing repair at both corners once the port budgets follow the tree
$(LANE_DIR)/stamps/cts.sha: $(LANE_DIR)/3_place.odb $(LANE_SDC) $(LANE_FUNC_SDC) flow/lane/cts.tcl flow/lane/clocks.tcl $(LANE_COMMON) FORCE
	$(call content_stamp,$(lane_cts_settings))

# port skew and clock pin slew of the registers, one corner a session
lane_clocks = for corner in slow typical fast; do \
	  $(lane_env) CLOCK_SDC=$(LANE_FUNC_SDC) CLOCK_CORNER=$$corner $(1) $(OPENROAD) flow/lane/clocks.tcl \
	    > $(LANE_DIR)/logs/$(2)_clocks_$$corner.log 2>&1 || { tail -20 $(LANE_DIR)/logs/$(2)_clocks_$$corner.log; exit 1; }; \
	  head -3 $(LANE_DIR)/reports/$(2)_clocks_$$corner.txt; \
	done

$(LANE_DIR)/4_cts.odb: $(LANE_DIR)/stamps/cts.sha
	$(lane_openroad) $(lane_cts_settings) \
	  $(TIMED) $(LANE_DIR)/logs/4_cts.time $(OPENROAD) flow/lane/cts.tcl > $(LANE_DIR)/logs/4_cts.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/4_cts.log; exit 1; }
	@cat $(LANE_DIR)/reports/cts_summary.txt
	@$(call lane_clocks,CLOCK_INPUT=4_cts,4_cts)

# global route, then detailed route in a session of its own
$(LANE_DIR)/stamps/grt.sha: $(LANE_DIR)/4_cts.odb $(LANE_SDC) flow/lane/grt.tcl $(LANE_COMMON) FORCE
	$(call content_stamp,$(lane_grt_settings))

$(LANE_DIR)/5_1_grt.odb: $(LANE_DIR)/stamps/grt.sha
	$(lane_openroad) $(lane_grt_settings) \
	  $(TIMED) $(LANE_DIR)/logs/5_1_grt.time $(OPENROAD) flow/lane/grt.tcl > $(LANE_DIR)/logs/5_1_grt.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/5_1_grt.log; exit 1; }
	@cat $(LANE_DIR)/reports/grt_summary.txt

$(LANE_DIR)/stamps/drt.sha: $(LANE_DIR)/5_1_grt.odb flow/lane/drt.tcl $(LANE_COMMON) FORCE
	$(call content_stamp,$(lane_drt_settings))

$(LANE_DIR)/5_route.odb: $(LANE_DIR)/stamps/drt.sha
	$(lane_openroad) $(lane_drt_settings) \
	  $(TIMED) $(LANE_DIR)/logs/5_2_drt.time $(OPENROAD) flow/lane/drt.tcl > $(LANE_DIR)/logs/5_2_drt.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/5_2_drt.log; exit 1; }
	@cat $(LANE_DIR)/reports/drt_summary.txt

# ECO on the routed lane: repair on extracted parasitics, and the touched nets routed again
$(LANE_DIR)/stamps/eco.sha: $(LANE_DIR)/5_route.odb $(LANE_SDC) flow/lane/eco.tcl flow/common/eco.tcl flow/common/extract.tcl $(LANE_COMMON) FORCE
	$(call content_stamp,$(lane_eco_settings))

# one ECO round, run again while its router stops with DRT-1231 at pins that the round then lists
lane_eco = rm -f $(LANE_DIR)/reports/$(2)_access.txt; \
	for try in 1 2 3; do \
	  $(lane_env) $(lane_eco_settings) ECO_INPUT=$(1) ECO_LOG=$(LANE_DIR)/logs/$(2).log \
	    ECO_ACCESS=$(LANE_DIR)/reports/$(2)_access.txt \
	    $(TIMED) $(LANE_DIR)/logs/$(2).time $(OPENROAD) flow/lane/eco.tcl > $(LANE_DIR)/logs/$(2).log 2>&1 && break; \
	  if [ $$try -eq 3 ] || ! grep -q DRT-1231 $(LANE_DIR)/logs/$(2).log; then tail -20 $(LANE_DIR)/logs/$(2).log; exit 1; fi; \
	  cp $(LANE_DIR)/logs/$(2).log $(LANE_DIR)/logs/$(2)_try$$try.log; \
	done

# Each round after the first repairs what the one before moved when it routed its nets again: after one round
# the bank clock trunks came back on other layers and left a bank input 19.4 ps short of hold at FF
$(LANE_DIR)/5_3_eco.odb: $(LANE_DIR)/stamps/eco.sha
	$(lane_openroad) EXTRACT_DB=$(LANE_DIR)/5_route.odb EXTRACT_SPEF=$(LANE_DIR)/5_route.spef \
	  $(OPENROAD) flow/common/extract.tcl > $(LANE_DIR)/logs/5_3_extract.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/5_3_extract.log; exit 1; }
	@$(call lane_eco,5_route,5_3_eco)
	@cat $(LANE_DIR)/reports/eco_summary_before.txt
	@grep '^eco:' $(LANE_DIR)/logs/5_3_eco.log
	@for round in $$(seq 2 $(LANE_ECO_ROUNDS)); do \
	  input=5_3_eco_$$((round - 1)); \
	  mv $(LANE_DIR)/5_3_eco.odb $(LANE_DIR)/$$input.odb; \
	  $(lane_env) EXTRACT_DB=$(LANE_DIR)/$$input.odb EXTRACT_SPEF=$(LANE_DIR)/$$input.spef \
	    $(OPENROAD) flow/common/extract.tcl > $(LANE_DIR)/logs/5_3_extract_$$round.log 2>&1 \
	    || { tail -20 $(LANE_DIR)/logs/5_3_extract_$$round.log; exit 1; }; \
	  $(call lane_eco,$$input,5_3_eco_$${round}); \
	  echo "round $$round"; cat $(LANE_DIR)/reports/eco_summary_before.txt; grep '^eco:' $(LANE_DIR)/logs/5_3_eco_$$round.log; \
	done

# fill, final database, DEF, netlist, parasitics and SDC
$(LANE_DIR)/stamps/final.sha: $(LANE_DIR)/5_3_eco.odb $(LANE_SDC) $(LANE_FUNC_SDC) flow/lane/finish.tcl flow/lane/clocks.tcl $(LANE_COMMON) FORCE
	$(call content_stamp,$(lane_final_settings))

$(LANE_DIR)/6_final.odb: $(LANE_DIR)/stamps/final.sha
	$(lane_openroad) $(lane_final_settings) \
	  $(TIMED) $(LANE_DIR)/logs/6_final.time $(OPENROAD) flow/lane/finish.tcl > $(LANE_DIR)/logs/6_final.log 2>&1 \
	  || { tail -20 $(LANE_DIR)/logs/6_final.log; exit 1; }
	@cat $(LANE_DIR)/reports/final_summary.txt
	@$(call lane_clocks,CLOCK_INPUT=6_final CLOCK_SPEF=$(LANE_DIR)/6_final.spef,6_final)

$(LANE_DIR)/6_final.def $(LANE_DIR)/6_final.v $(LANE_DIR)/6_final.spef $(LANE_DIR)/6_final.sdc: $(LANE_DIR)/6_final.odb

# layout with the kit's cells as instances; the banks stay as their abstracts, since the kit has no layout for them
lane_gds_lefs = asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram7_64x256
$(LANE_DIR)/stamps/gds.sha: $(LANE_DIR)/6_final.def flow/common/gds.py FORCE
	$(call content_stamp)

$(LANE_DIR)/6_final.gds: $(LANE_DIR)/stamps/gds.sha
	@mkdir -p $(LANE_DIR)/logs
	$(TIMED) $(LANE_DIR)/logs/6_gds.time $(PYTHON) flow/common/gds.py $(LANE_DIR)/6_final.def $@ \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --abstract fakeram7_64x256 \
	  $(foreach lef,$(lane_gds_lefs),--lef $(PLATFORM_DIR)/lef/$(lef).lef) \
	  $(foreach vt,L R SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  > $(LANE_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(LANE_DIR)/logs/6_gds.log; exit 1; }
	$(PYTHON) scripts/layout_picture.py $(LANE_DIR)/6_final.def $(LANE_DIR)/reports/6_final.png \
	  $(foreach lef,$(lane_gds_lefs),--lef $(PLATFORM_DIR)/lef/$(lef).lef)

# hand-off timing views of the routed lane, each corner in a session of its own; the top reads these
# files, so each is written under a temporary name and moved into place whole
$(LANE_DIR)/stamps/views_final.sha: $(LANE_DIR)/6_final.odb $(LANE_DIR)/6_final.spef $(LANE_SDC) flow/lane/views.tcl FORCE
	$(call content_stamp)

$(LANE_DIR)/stamps/views_final.done: $(LANE_DIR)/stamps/views_final.sha
	@for view in slow fast typical; do \
	  $(lane_env) THREADS=$(THREADS) LANE_VIEW=$$view LANE_VIEW_SOURCE=final $(OPENROAD) flow/lane/views.tcl \
	    > $(LANE_DIR)/logs/views_final_$$view.log 2>&1 || { tail -20 $(LANE_DIR)/logs/views_final_$$view.log; exit 1; }; \
	done
	@touch $@

$(LANE_DIR)/bvh_lane_slow.lib $(LANE_DIR)/bvh_lane_fast.lib $(LANE_DIR)/bvh_lane_typical.lib: $(LANE_DIR)/stamps/views_final.done ;

# full sign-off of the routed lane
lane-signoff: $(LANE_DIR)/6_final.gds $(LANE_DIR)/6_final.odb
	signoff run signoff/bvh_lane.toml -j $(THREADS)
