# hand-off views of both levels, gathered from the final builds with a manifest each (scripts/handoff.py):
# GDS, LEF, Liberty at SS, TT and FF, netlist, parasitics, the SDC of both modes, and for the builder
# the bump plan and the IR maps of both levels (make ir-maps). ASAP7 has one extraction rule set, so
# one SPEF serves every corner.
HANDOFF_DIR ?= build/handoff
HANDOFF_LANE ?= $(LANE_DIR)
HANDOFF_TOP ?= $(TOP_OUT)
HANDOFF_IR ?= $(IR_DIR)
handoff = $(PYTHON) scripts/handoff.py

handoff_lane_views = gds:bvh_lane.gds:$(HANDOFF_LANE)/6_final.gds lef:bvh_lane.lef:$(HANDOFF_LANE)/bvh_lane.lef \
  $(foreach c,slow typical fast,lib:bvh_lane_$(c).lib:$(HANDOFF_LANE)/bvh_lane_$(c).lib) \
  netlist:bvh_lane.v:$(HANDOFF_LANE)/6_final.v spef:bvh_lane.spef:$(HANDOFF_LANE)/6_final.spef \
  $(foreach m,func shift,sdc:bvh_lane.$(m).sdc:constraints/bvh_lane.$(m).sdc)
handoff_top_views = gds:bvh_builder.gds:$(HANDOFF_TOP)/6_final.gds lef:bvh_builder.lef:$(HANDOFF_TOP)/bvh_builder.lef \
  $(foreach c,slow typical fast,lib:bvh_builder_$(c).lib:$(HANDOFF_TOP)/bvh_builder_$(c).lib) \
  netlist:bvh_builder.v:$(HANDOFF_TOP)/6_final.v spef:bvh_builder.spef:$(HANDOFF_TOP)/6_final.spef \
  $(foreach m,func shift,sdc:bvh_builder.$(m).sdc:constraints/bvh_builder.$(m).sdc) \
  text:bumps.tcl:$(TOP_BUMPS) png:bump_map.png:$(GRID_PICTURE) \
  $(foreach l,bvh_lane bvh_builder,$(foreach r,VDD VSS,png:ir_$(l)_$(r).png:$(HANDOFF_IR)/$(l)_$(r).png))

.PHONY: handoff handoff-bad
handoff:
	$(handoff) --cell bvh_lane --out $(HANDOFF_DIR) $(handoff_lane_views)
	$(handoff) --cell bvh_builder --out $(HANDOFF_DIR) $(handoff_top_views)

# a set with the typical Liberty missing and a LEF of another cell must fail on both, and hand nothing off
handoff-bad:
	@mkdir -p $(HANDOFF_DIR)/bad
	@sed 's/MACRO bvh_lane/MACRO bvh_other/' $(HANDOFF_LANE)/bvh_lane.lef > $(HANDOFF_DIR)/bad/bvh_lane.lef
	@rm -rf $(HANDOFF_DIR)/bad/out
	@if $(handoff) --cell bvh_lane --out $(HANDOFF_DIR)/bad/out \
	    $(subst $(HANDOFF_LANE)/bvh_lane_typical.lib,$(HANDOFF_DIR)/bad/none.lib,$(subst $(HANDOFF_LANE)/bvh_lane.lef,$(HANDOFF_DIR)/bad/bvh_lane.lef,$(handoff_lane_views))) \
	    > $(HANDOFF_DIR)/bad.log 2>&1; then cat $(HANDOFF_DIR)/bad.log; echo "handoff-bad: the bad set was handed off"; exit 1; fi
	@cat $(HANDOFF_DIR)/bad.log
	@grep -q "^FAIL bvh_lane bvh_lane.lef: .* has no \"MACRO bvh_lane\"" $(HANDOFF_DIR)/bad.log \
	  && grep -q "^FAIL bvh_lane bvh_lane_typical.lib: .* is missing" $(HANDOFF_DIR)/bad.log \
	  && grep -q "^handoff: 2 failures" $(HANDOFF_DIR)/bad.log && [ ! -e $(HANDOFF_DIR)/bad/out/bvh_lane ] \
	  || { echo "handoff-bad: the script failed, but not on the two faults"; exit 1; }
	@echo "handoff-bad: rejected as expected"
