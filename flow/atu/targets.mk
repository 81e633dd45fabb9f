# ============================================================================
# targets.mk: top level flow targets
# ============================================================================

TOP_RTL := $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))

.PHONY: synth-top floorplan-top place-top cts-top route-top final-top image-top

# The top is synthesized and placed against the partition's views named by
# LANE_VIEWS_STAGE (flow.mk), so that it need not wait for the partition's
# detailed route.
synth-top: $(LANE_VIEWS_STAGE)-lane
	$(call stage,atu,synth,$(TOP_RTL) $(call SYNTH_INPUTS,atu),atu_lane/$(LANE_VIEWS_STAGE),do-yosys-canonicalize do-yosys do-1_synth,\
	    $(call check,atu,scan_replace,1_3_scan))

floorplan-top: synth-top
	$(call stage,atu,floorplan,$(call PLAN_INPUTS,atu),atu/synth,do-floorplan)

place-top: floorplan-top
	$(call stage,atu,place,$(call PLACE_INPUTS,atu),atu/floorplan,$(PLACE_STEPS),\
	    $(call check,atu,check_place,3_3_check) && \
	    $(call orfs,atu) $(LEGAL_STEPS) && \
	    $(call check,atu,check_legal,3_5_check))

# From the clock tree on, the top reads the routed partition's views: the
# tree is balanced to the partition's routed latency, since views from an
# earlier stage can give a latency some tens of picoseconds off. The top's
# database holds the abstract it was floorplanned with, so the routed
# partition's abstract must be the same file, or the top is laid against
# the wrong blockages and pins.
TOP_CLOCK_INPUTS := $(call CLOCK_INPUTS,atu) flow/atu/config.mk \
                    $(LANE_FINAL_DIR)/atu_lane_slow.lib $(LANE_FINAL_DIR)/atu_lane_fast.lib

cts-top: place-top views-lane
	@if ! cmp $(LANE_VIEW_DIR)/atu_lane.lef $(LANE_FINAL_DIR)/atu_lane.lef; then \
	    echo "cts-top: the routed partition's abstract differs from $(LANE_VIEW_DIR)/atu_lane.lef"; \
	    exit 1; \
	fi
	$(call stage,atu,cts,$(TOP_CLOCK_INPUTS),atu/place,LANE_VIEWS=$(LANE_FINAL_DIR) do-cts)

# Global routing with its repair and antenna repair, then detailed routing
# and fill cells. The final stage merges the partition's layout, so its GDS
# and abstract are inputs there, and ends with each mode's constraints
# resolved on the routed tree.
TOP_LANE     := $(LANE_FINAL_DIR)
ROUTE_INPUTS := $(LIB_INPUTS) flow/atu/config.mk flow/atu/setup.tcl flow/atu/route.tcl \
                flow/atu/route_repair.tcl
FINAL_INPUTS := $(LIB_INPUTS) flow/atu/config.mk flow/atu/setup.tcl flow/atu/final.tcl \
                flow/lib/handoff.tcl constraints/atu_func.sdc constraints/atu_shift.sdc \
                $(TOP_LANE)/6_final.gds $(TOP_LANE)/atu_lane.lef

route-top: cts-top
	$(call stage,atu,grt,$(ROUTE_INPUTS),atu/cts,LANE_VIEWS=$(LANE_FINAL_DIR) do-5_1_grt)
	$(call stage,atu,route,$(ROUTE_INPUTS),atu/grt,\
	    LANE_VIEWS=$(LANE_FINAL_DIR) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

final-top: route-top
	$(call stage,atu,final,$(FINAL_INPUTS),atu/route,\
	    LANE_VIEWS=$(TOP_LANE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,\
	    $(call check,atu,handoff,handoff_func) MODE=func LANE_VIEWS=$(TOP_LANE) && \
	    $(call check,atu,handoff,handoff_shift) MODE=shift LANE_VIEWS=$(TOP_LANE))

image-top: place-top
	$(call image,atu,620,$(KIT_LEF)/fakeram7_256x32.lef $(KIT_LEF)/fakeram_256x64.lef \
	    $(KIT_LEF)/fakeregfile_64x64.lef $(LANE_VIEW_DIR)/atu_lane.lef)
