# With both ECO rounds routing the whole top again (TOP_ECO_ROUTE_ALL = TOP_ECO2_ROUTE_ALL = 1) the top is
# routed three times and only the last route's wires reach the layout: the first two give the wires that
# the next round's repair is timed on. Their late passes only clear a few markers (build/top_p3's route:
# 51 markers after pass 14 at 2 h 4 min, 4 after pass 25 at 2 h 37 min, still 4 after pass 51 at
# 4 h 25 min), so those two routes end after TOP_DRT_WIRES_END_ITERATION passes and the last one after
# TOP_DRT_FINAL_END_ITERATION.
TOP_DRT_FINAL_END_ITERATION ?= 64
TOP_DRT_WIRES_END_ITERATION ?= 14
TOP_DRT_END_ITERATION ?= $(if $(and $(filter 1,$(TOP_ECO)),$(filter 1,$(TOP_ECO_ROUTE_ALL))),$(TOP_DRT_WIRES_END_ITERATION),$(TOP_DRT_FINAL_END_ITERATION))
TOP_ECO1_DRT_END_ITERATION ?= $(if $(filter 1,$(TOP_ECO2_ROUTE_ALL)),$(TOP_DRT_WIRES_END_ITERATION),$(TOP_DRT_FINAL_END_ITERATION))
TOP_LANE_LIB_TYPICAL ?= $(dir $(TOP_TREE_LANE_LIB_SLOW))bvh_lane_typical.lib
TOP_LANE_GDS ?= $(dir $(TOP_LANE_LEF))6_final.gds

# settings by stage
top_drt_settings = TOP_DRT_END_ITERATION=$(TOP_DRT_END_ITERATION)
# TOP_ECO = 0 takes the routed database through unchanged, for a first pass whose misses sign-off is to list
TOP_ECO ?= 1
# pins that stopped earlier ECO routes of this build with DRT-1231; their nets are routed again from the start
TOP_ECO_ACCESS ?= flow/top/eco_access.txt
# TOP_ECO_ROUTE_ALL = 1 routes the whole top again after the repair, from the guides (flow/top/eco.tcl says why)
TOP_ECO_ROUTE_ALL ?= 1
top_eco_settings = ECO_CLOCK_SLEW=55 ECO_SETUP_MARGIN=5 ECO_HOLD_REPAIR=1 ECO_HOLD_MARGIN=5 ECO_MAX_TRANSITION=290 \
  ECO_SPREAD_RADIUS=3 TOP_ECO=$(TOP_ECO)
top_final_settings = TOP_FILLERS="$(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))"

# the routed top is timed with the lane views that its tree was balanced on
TOP_FINAL_ENV = $(TOP_ENV) TOP_LANE_LIB_SLOW=$(TOP_TREE_LANE_LIB_SLOW) TOP_LANE_LIB_FAST=$(TOP_TREE_LANE_LIB_FAST) \
  TOP_LANE_LIB_TYPICAL=$(TOP_LANE_LIB_TYPICAL)
TOP_FINAL_OPENROAD = @mkdir -p $(TOP_OUT)/logs $(TOP_OUT)/reports; $(TOP_FINAL_ENV)

.PHONY: top-route top-eco top-final top-gds top-views
top-route: $(TOP_OUT)/5_route.odb
top-eco: $(TOP_OUT)/5_3_eco.odb
top-final: $(TOP_OUT)/6_final.odb
top-gds: $(TOP_OUT)/6_final.gds
top-views: $(TOP_OUT)/stamps/views.done

# detailed route on M1 to M7
$(TOP_STAMPS)/drt.sha: $(TOP_OUT)/5_1_grt.odb flow/top/drt.tcl flow/common/platform.tcl FORCE
	$(call content_stamp,$(top_drt_settings))

$(TOP_OUT)/5_route.odb: $(TOP_STAMPS)/drt.sha
	$(TOP_FINAL_OPENROAD) $(top_drt_settings) $(TIMED) $(TOP_OUT)/logs/5_2_drt.time \
	  openroad -no_init -threads $(THREADS) -exit flow/top/drt.tcl > $(TOP_OUT)/logs/5_2_drt.log 2>&1 \
	  || { tail -20 $(TOP_OUT)/logs/5_2_drt.log; exit 1; }
	@printf '%-32s %s\n' "runtime" "$$(tail -1 $(TOP_OUT)/logs/5_2_drt.time)" >> $(TOP_OUT)/reports/drt_summary.txt
	@cat $(TOP_OUT)/reports/drt_summary.txt

# ECO on the routed top, in two rounds. Each repairs on extracted parasitics after faster flavours and
# splits for the clock tree's leaf drivers. The first (5_3_eco_1) routes the whole top again after its
# repair (TOP_ECO_ROUTE_ALL); the second (5_3_eco) repairs on the first one's routed wires what that route
# moved, and routes again only the nets that it touches.
top_eco_rounds = 5_3_eco_1 5_3_eco
top_eco_1_settings = $(top_eco_settings) ECO_ROUTE_ALL=$(TOP_ECO_ROUTE_ALL) ECO_CLOCK_SPLIT=1 ECO_SPLIT_SUFFIX=_split \
  ECO_DRT_END_ITERATION=$(TOP_ECO1_DRT_END_ITERATION) ECO_MARKERS=$(TOP_OUT)/reports/drt_violations.rpt
# The second round routes the whole top again too (TOP_ECO2_ROUTE_ALL = 1): its incremental route on
# build/bvh_builder's final database stopped in its third pass with DRT-1231 at a scan input of a flop whose
# net it kept (runs/top_routed.rst). Without splits, the whole route moves only data wires along the same
# guides, so the round repairs hold to 10 ps
TOP_ECO2_ROUTE_ALL ?= 1
top_eco_2_settings = $(top_eco_settings) ECO_ROUTE_ALL=$(TOP_ECO2_ROUTE_ALL) ECO_CLOCK_SPLIT=0 ECO_SPLIT_SUFFIX=_split2 \
  ECO_HOLD_MARGIN=10 ECO_DRT_END_ITERATION=$(TOP_DRT_FINAL_END_ITERATION) \
  ECO_MARKERS=$(TOP_OUT)/reports/5_3_eco_1_violations.rpt

# one round: $(1) input database, $(2) output, $(3) settings, $(4) pins without access point to start from.
# Run again, up to three times, while the router stops with DRT-1231 at pins that the session then lists
define top_eco_round
	$(TOP_FINAL_OPENROAD) EXTRACT_DB=$(TOP_OUT)/$(1).odb EXTRACT_SPEF=$(TOP_OUT)/$(1).spef \
	  openroad -no_init -threads $(THREADS) -exit flow/common/extract.tcl > $(TOP_OUT)/logs/$(2)_extract.log 2>&1 \
	  || { tail -20 $(TOP_OUT)/logs/$(2)_extract.log; exit 1; }
	$(TOP_FINAL_OPENROAD) $(3) ECO_INPUT=$(1) ECO_OUTPUT=$(2) $(TIMED) $(TOP_OUT)/logs/$(2)_clocks.time \
	  openroad -no_init -threads $(THREADS) -exit flow/top/eco_clocks.tcl > $(TOP_OUT)/logs/$(2)_clocks.log 2>&1 \
	  || { tail -20 $(TOP_OUT)/logs/$(2)_clocks.log; exit 1; }
	@grep '^eco_clocks:' $(TOP_OUT)/logs/$(2)_clocks.log
	@{ grep -v "^#" $(4) || [ $$? -eq 1 ]; } > $(TOP_OUT)/reports/$(2)_access.txt
	@for try in 1 2 3; do \
	  $(TOP_FINAL_ENV) $(3) ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_LOG=$(TOP_OUT)/logs/$(2).log \
	    ECO_ACCESS=$(TOP_OUT)/reports/$(2)_access.txt $(TIMED) $(TOP_OUT)/logs/$(2).time \
	    openroad -no_init -threads $(THREADS) -exit flow/top/eco.tcl > $(TOP_OUT)/logs/$(2).log 2>&1 && break; \
	  if [ $$try -eq 3 ] || ! grep -q DRT-1231 $(TOP_OUT)/logs/$(2).log; then tail -20 $(TOP_OUT)/logs/$(2).log; exit 1; fi; \
	  cp $(TOP_OUT)/logs/$(2).log $(TOP_OUT)/logs/$(2)_try$$try.log; \
	done
	@cat $(TOP_OUT)/reports/$(2)_summary_before.txt
	@grep '^eco:' $(TOP_OUT)/logs/$(2).log
endef

top_eco_inputs = $(TOP_TREE_LANE_LIB_SLOW) $(TOP_TREE_LANE_LIB_FAST) $(TOP_LANE_LIB_TYPICAL) $(TOP_SDC) flow/top/eco.tcl \
  flow/top/eco_clocks.tcl flow/common/eco.tcl flow/common/eco_access.tcl flow/common/extract.tcl flow/common/platform.tcl
$(TOP_STAMPS)/eco2.sha: $(TOP_OUT)/5_3_eco_1.odb $(top_eco_inputs) FORCE
	$(call content_stamp,$(top_eco_2_settings))

# TOP_ECO_ROUNDS = 1 makes the ECO one round with the second round's settings on the first route's wires:
# no split clock drivers (the split gates of build/bvh_builder's first round clocked their registers 45 ps
# later once routed, and hold missed by 32.2 ps there), hold repaired to 10 ps, and a whole route to the
# end. Its stamp is eco.sha, as the first round's. On build/bvh_builder its whole route (TOP_ECO_ROUTE_ALL = 1)
# took 24 minutes a pass as the first route did, but left 20,550 markers after two passes against 13,808,
# and was stopped; TOP_ECO_ROUTE_ALL = 0 routes only the nets that the repair touches.
TOP_ECO_ROUNDS ?= 2
top_eco_single_settings = $(top_eco_settings) ECO_ROUTE_ALL=$(TOP_ECO_ROUTE_ALL) ECO_CLOCK_SPLIT=0 ECO_SPLIT_SUFFIX=_split \
  ECO_HOLD_MARGIN=10 ECO_DRT_END_ITERATION=$(TOP_DRT_FINAL_END_ITERATION) ECO_MARKERS=$(TOP_OUT)/reports/drt_violations.rpt

ifeq ($(TOP_ECO),0)
$(TOP_STAMPS)/eco.sha: $(TOP_OUT)/5_route.odb FORCE
	$(call content_stamp,TOP_ECO=0)

$(TOP_OUT)/5_3_eco.odb: $(TOP_STAMPS)/eco.sha
	@mkdir -p $(TOP_OUT)/reports
	cp $(TOP_OUT)/5_route.odb $@
	@echo "eco: none, the routed database taken through (TOP_ECO=0)" | tee $(TOP_OUT)/reports/5_3_eco_summary_before.txt
else ifeq ($(TOP_ECO_ROUNDS),1)
$(TOP_STAMPS)/eco.sha: $(TOP_OUT)/5_route.odb $(TOP_ECO_ACCESS) $(top_eco_inputs) FORCE
	$(call content_stamp,$(top_eco_single_settings) TOP_ECO_ROUNDS=1)

$(TOP_OUT)/5_3_eco.odb: $(TOP_STAMPS)/eco.sha
	$(call top_eco_round,5_route,5_3_eco,$(top_eco_single_settings),$(if $(filter 1,$(TOP_ECO_ROUTE_ALL)),/dev/null,$(TOP_ECO_ACCESS)))
else
$(TOP_STAMPS)/eco.sha: $(TOP_OUT)/5_route.odb $(TOP_ECO_ACCESS) $(top_eco_inputs) FORCE
	$(call content_stamp,$(top_eco_1_settings))

# the first round starts from the pins of TOP_ECO_ACCESS only where it keeps wires
$(TOP_OUT)/5_3_eco_1.odb: $(TOP_STAMPS)/eco.sha
	$(call top_eco_round,5_route,5_3_eco_1,$(top_eco_1_settings),$(if $(filter 1,$(TOP_ECO_ROUTE_ALL)),/dev/null,$(TOP_ECO_ACCESS)))

$(TOP_OUT)/5_3_eco.odb: $(TOP_STAMPS)/eco2.sha
	$(call top_eco_round,5_3_eco_1,5_3_eco,$(top_eco_2_settings),/dev/null)
endif

# fill, supplies, final database, DEF, netlist, SDC and parasitics
$(TOP_STAMPS)/final.sha: $(TOP_OUT)/5_3_eco.odb $(TOP_TREE_LANE_LIB_SLOW) $(TOP_TREE_LANE_LIB_FAST) $(TOP_SDC) \
    flow/top/finish.tcl flow/common/platform.tcl FORCE
	$(call content_stamp,$(top_final_settings))

$(TOP_OUT)/6_final.odb: $(TOP_STAMPS)/final.sha
	$(TOP_FINAL_OPENROAD) $(top_final_settings) TOP_FINISH_PART=fill $(TIMED) $(TOP_OUT)/logs/6_1_fill.time \
	  openroad -no_init -threads $(THREADS) -exit flow/top/finish.tcl > $(TOP_OUT)/logs/6_1_fill.log 2>&1 \
	  || { tail -20 $(TOP_OUT)/logs/6_1_fill.log; rm -f $@; exit 1; }
	$(TOP_FINAL_ENV) TOP_FINISH_PART=timing $(TIMED) $(TOP_OUT)/logs/6_2_timing.time \
	  openroad -no_init -threads $(THREADS) -exit flow/top/finish.tcl > $(TOP_OUT)/logs/6_2_timing.log 2>&1 \
	  || { tail -20 $(TOP_OUT)/logs/6_2_timing.log; rm -f $@; exit 1; }
	@{ cat $(TOP_OUT)/reports/final_timing.txt $(TOP_OUT)/reports/final_layout.txt; \
	  for part in 6_1_fill 6_2_timing; do printf '%-30s %s\n' $$part "$$(tail -1 $(TOP_OUT)/logs/$$part.time)"; done; } \
	  > $(TOP_OUT)/reports/final_summary.txt
	@cat $(TOP_OUT)/reports/final_summary.txt

$(TOP_OUT)/6_final.def $(TOP_OUT)/6_final.v $(TOP_OUT)/6_final.spef $(TOP_OUT)/6_final.sdc: $(TOP_OUT)/6_final.odb

# layout with the kit's cells and the lanes' layouts as instances; the SRAMs stay as their abstracts,
# since the kit has no layout for them
top_gds_lefs = $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a \
  asap7sc7p5t_28_SL_1x_220121a fakeram7_256x256,$(TOP_PLATFORM)/lef/$(lef).lef) $(TOP_LANE_LEF)
$(TOP_STAMPS)/gds.sha: $(TOP_OUT)/6_final.def $(TOP_LANE_LEF) $(TOP_LANE_GDS) flow/common/gds.py FORCE
	$(call content_stamp)

$(TOP_OUT)/6_final.gds: $(TOP_STAMPS)/gds.sha
	@mkdir -p $(TOP_OUT)/logs $(TOP_OUT)/reports
	$(TIMED) $(TOP_OUT)/logs/6_gds.time $(PYTHON) flow/common/gds.py $(TOP_OUT)/6_final.def $@ \
	  --lyt $(TOP_PLATFORM)/KLayout/asap7.lyt --abstract fakeram7_256x256 --block $(TOP_LANE_GDS) \
	  $(foreach lef,$(top_gds_lefs),--lef $(lef)) \
	  $(foreach vt,L R SL,--gds $(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  > $(TOP_OUT)/logs/6_gds.log 2>&1 || { tail -20 $(TOP_OUT)/logs/6_gds.log; exit 1; }
	@{ cat $(TOP_OUT)/logs/6_gds.log; printf '%-28s %s\n' "runtime" "$$(tail -1 $(TOP_OUT)/logs/6_gds.time)"; } \
	  > $(TOP_OUT)/reports/gds_summary.txt
	@cat $(TOP_OUT)/reports/gds_summary.txt

# picture of the routed top; doc/images/top_routed.png is a copy of build/bvh_builder's
.PHONY: top-picture
top-picture: $(TOP_OUT)/reports/6_final.png
$(TOP_OUT)/reports/6_final.png: $(TOP_OUT)/6_final.def scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py $< $@ $(foreach lef,$(top_gds_lefs),--lef $(lef))

# hand-off views, each corner in a session of its own
$(TOP_STAMPS)/views.sha: $(TOP_OUT)/6_final.odb $(TOP_OUT)/5_3_eco.odb $(TOP_OUT)/6_final.spef $(TOP_SDC) \
    $(TOP_TREE_LANE_LIB_SLOW) $(TOP_TREE_LANE_LIB_FAST) $(TOP_LANE_LIB_TYPICAL) flow/top/views.tcl flow/common/platform.tcl FORCE
	$(call content_stamp)

$(TOP_OUT)/stamps/views.done: $(TOP_STAMPS)/views.sha
	@mkdir -p $(TOP_OUT)/logs $(TOP_OUT)/reports
	@rm -f $(TOP_OUT)/reports/views_summary.txt
	@for view in lef slow fast typical; do \
	  $(TOP_FINAL_ENV) TOP_VIEW=$$view $(TIMED) $(TOP_OUT)/logs/views_$$view.time \
	    openroad -no_init -threads $(THREADS) -exit flow/top/views.tcl > $(TOP_OUT)/logs/views_$$view.log 2>&1 \
	    || { tail -20 $(TOP_OUT)/logs/views_$$view.log; exit 1; }; \
	  printf '%-8s %s\n' $$view "$$(tail -1 $(TOP_OUT)/logs/views_$$view.time)" >> $(TOP_OUT)/reports/views_summary.txt; \
	done
	@ls -l $(TOP_OUT)/bvh_builder.lef $(TOP_OUT)/bvh_builder_slow.lib $(TOP_OUT)/bvh_builder_fast.lib \
	  $(TOP_OUT)/bvh_builder_typical.lib >> $(TOP_OUT)/reports/views_summary.txt
	@touch $@
	@cat $(TOP_OUT)/reports/views_summary.txt
