# ============================================================================
# targets.mk: lane partition flow targets
# ============================================================================

LANE_RTL := $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv))

LANE_CLOCK_INPUTS := $(call CLOCK_INPUTS,atu_lane) flow/atu_lane/config.mk \
                     flow/lib/port_buffers.tcl flow/lib/fanout_tree.tcl flow/lib/gate_tree.tcl \
                     flow/lib/scan.tcl flow/lib/chain_ends.tcl
LANE_ROUTE_INPUTS := $(LIB_INPUTS) flow/atu_lane/config.mk flow/atu_lane/setup.tcl \
                     flow/atu_lane/route.tcl constraints/atu_lane_func.sdc
LANE_ECO_INPUTS   := $(LIB_INPUTS) flow/atu_lane/config.mk flow/atu_lane/setup.tcl \
                     flow/lib/route_rcx.tcl flow/atu_lane/route_eco.tcl \
                     flow/atu_lane/route_fresh.tcl \
                     constraints/atu_lane_func.sdc constraints/atu_lane_shift.sdc
LANE_FINAL_INPUTS := $(LIB_INPUTS) flow/atu_lane/config.mk flow/atu_lane/setup.tcl \
                     flow/lib/handoff.tcl constraints/atu_lane_func.sdc constraints/atu_lane_shift.sdc


.PHONY: placed-views-lane grt-views-lane synth-lane floorplan-lane place-lane cts-lane grt-lane route-lane eco-lane \
        vt-lane final-lane views-lane image-lane

synth-lane:
	$(call stage,atu_lane,synth,$(LANE_RTL) $(call SYNTH_INPUTS,atu_lane),,do-yosys-canonicalize do-yosys do-1_synth,\
	    $(call check,atu_lane,scan_replace,1_3_scan))

floorplan-lane: synth-lane
	$(call stage,atu_lane,floorplan,$(call PLAN_INPUTS,atu_lane),atu_lane/synth,do-floorplan)

place-lane: floorplan-lane
	$(call stage,atu_lane,place,$(call PLACE_INPUTS,atu_lane),atu_lane/floorplan,$(PLACE_STEPS),\
	    $(call check,atu_lane,check_place,3_3_check) && \
	    $(call orfs,atu_lane) $(LEGAL_STEPS) && \
	    $(call check,atu_lane,check_legal,3_5_check))

cts-lane: place-lane
	$(call stage,atu_lane,cts,$(LANE_CLOCK_INPUTS),atu_lane/place,do-cts)

# Global routing with its repair and antenna repair, then detailed
# routing, each stamped so that a change restarts only its own stage
grt-lane: cts-lane
	$(call stage,atu_lane,grt,$(LANE_ROUTE_INPUTS),atu_lane/cts,do-5_1_grt)

route-lane: grt-lane
	$(call stage,atu_lane,route,$(LANE_ROUTE_INPUTS),atu_lane/grt,\
	    do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Clock and timing ECO on the routed layout (5_3_fillcell.odb): extraction,
# then one session for each mode, which edit, place and route globally
# what changed, then a detailed route of the whole block from its guides
# (route_fresh.tcl). Only if the router's last pass leaves no violation is
# the result copied to 5_route.odb, the final stage's input; otherwise
# 5_route.odb is put back to the detailed route and the stage fails. The
# router's check in a later session (drt::check_drc) is no gate: it found
# 114 marks, 18 between two nets, on lane-route-4, whose layout sign-off's
# drc and routing checks pass. The threshold-voltage round (vt-lane)
# follows it on the way to final-lane.
LANE_RESULTS_DIR := $(BUILD_FLOW)/atu_lane/results/asap7/atu_lane/base
LANE_LOG_DIR     := $(BUILD_FLOW)/atu_lane/logs/asap7/atu_lane/base

define eco_check
left=$$(sed -n 's/.*DRT-0199\]   Number of violations = \([0-9]*\).*/\1/p' \
    $(LANE_LOG_DIR)/5_4_eco_route.log | tail -1); \
echo "atu_lane eco: $${left:-no count of} violations after the route"; \
if [ "$$left" = 0 ]; then \
    cp $(LANE_RESULTS_DIR)/5_4_eco_route.odb $(LANE_RESULTS_DIR)/5_route.odb; \
    exit 0; \
fi; \
cp $(LANE_RESULTS_DIR)/5_3_fillcell.odb $(LANE_RESULTS_DIR)/5_route.odb; \
echo "atu_lane eco: 5_route.odb is the detailed route again"; \
exit 1
endef

eco-lane: route-lane
	$(call stage,atu_lane,eco,$(LANE_ECO_INPUTS),atu_lane/route,\
	    run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/route_rcx.tcl RUN_LOG_NAME_STEM=5_4_rcx,\
	    $(call orfs,atu_lane) run RUN_SCRIPT=$(FLOW_ROOT)/flow/atu_lane/route_eco.tcl RUN_LOG_NAME_STEM=5_4_eco_shift MODE=shift && \
	    $(call orfs,atu_lane) run RUN_SCRIPT=$(FLOW_ROOT)/flow/atu_lane/route_eco.tcl RUN_LOG_NAME_STEM=5_4_eco_func MODE=func && \
	    $(call orfs,atu_lane) run RUN_SCRIPT=$(FLOW_ROOT)/flow/atu_lane/route_fresh.tcl RUN_LOG_NAME_STEM=5_4_eco_route && \
	    ( $(eco_check) ))

# Threshold-voltage round on the ECO layout (route_vt.tcl), with no new
# wiring: extraction of 5_4_eco_route.odb, then hold in shift and in the
# functional mode at the fast corner (LVT data cells on paths below 2 ps
# become RVT, then the capture leaf of a path that still misses becomes
# LVT; data cells of hold paths below 6 ps are kept RVT), then setup in the
# functional mode at the slow corner (RVT cells on paths below 3 ps become
# LVT), and last each mode's hold at the fast corner once more, as a
# report only. It writes 5_route.odb, the final stage's input. lane-eco-3's layout missed by 11 ps or less after its
# full route, where the ECO had been judged on the parasitics before it.
LANE_VT_INPUTS := $(LIB_INPUTS) flow/atu_lane/config.mk flow/atu_lane/setup.tcl \
                  flow/lib/route_vt.tcl flow/lib/read_views.tcl constraints/atu_lane_func.sdc constraints/atu_lane_shift.sdc
LANE_VT        := $(call orfs,atu_lane) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/route_vt.tcl \
                  ECO_SETUP_MARGIN=3 ECO_HOLD_MARGIN=2 ECO_PROTECT=6 ECO_HOLD_LEAVES=1

vt-lane: eco-lane
	$(call stage,atu_lane,vt,$(LANE_VT_INPUTS),atu_lane/eco,\
	    run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/route_vt.tcl RUN_LOG_NAME_STEM=5_5_vt_rcx ECO_PASS=rcx \
	        ECO_DB_IN=5_4_eco_route.odb,\
	    $(call vt_pass,$(LANE_VT),hold_shift,fast,hold,atu_lane_shift,5_4_eco_route.odb,5_5_vt_1.odb) && \
	    $(call vt_pass,$(LANE_VT),hold_func,fast,hold,atu_lane_func,5_5_vt_1.odb,5_5_vt_2.odb) && \
	    $(call vt_pass,$(LANE_VT),setup_func,slow,setup,atu_lane_func,5_5_vt_2.odb,5_route.odb) && \
	    $(call vt_pass,$(LANE_VT),check_shift,fast,check,atu_lane_shift,5_route.odb) && \
	    $(call vt_pass,$(LANE_VT),check_func,fast,check,atu_lane_func,5_route.odb))

# Fill, extraction and final report (6_final.odb, .v, .spef), the GDS, and
# each mode's constraints resolved on the routed tree. It reads the ECO and
# its threshold-voltage round (lane-eco-4 passed every timing, slew and
# clock item of sign-off), or with LANE_FINAL_FROM=route the detailed
# route alone.
LANE_FINAL_FROM ?= vt

final-lane: $(LANE_FINAL_FROM)-lane
	$(call stage,atu_lane,final,$(LANE_FINAL_INPUTS),atu_lane/$(LANE_FINAL_FROM),\
	    do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,\
	    $(call check,atu_lane,handoff,handoff_func) MODE=func && \
	    $(call check,atu_lane,handoff,handoff_shift) MODE=shift)

views-lane: final-lane
	$(call stage,atu_lane,views,$(call VIEW_INPUTS,atu_lane),atu_lane/final,\
	    run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/views.tcl RUN_LOG_NAME_STEM=views_slow CORNERS=slow,\
	    $(call orfs,atu_lane) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/views.tcl RUN_LOG_NAME_STEM=views_fast CORNERS=fast && \
	    $(call orfs,atu_lane) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/views.tcl RUN_LOG_NAME_STEM=views_typical CORNERS=typical \
	        'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES)')

# Views from the globally routed partition, which the top is synthesized
# and placed against (LANE_VIEWS_STAGE in flow.mk), so that the top's
# placement runs beside the partition's detailed route. They go to a folder
# of their own; the top's clock tree, later stages and sign-off read the
# routed views.
GRT_VIEW_INPUTS := $(call VIEW_INPUTS,atu_lane)
GRT_VIEW_DIR    := $(BUILD_FLOW)/atu_lane/grt-views

grt-views-lane: grt-lane
	$(call stage,atu_lane,grt-views,$(GRT_VIEW_INPUTS),atu_lane/grt,\
	    run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/views.tcl RUN_LOG_NAME_STEM=grt_views_slow CORNERS=slow \
	        VIEW_STAGE=grt VIEW_DIR=$(GRT_VIEW_DIR),\
	    $(call orfs,atu_lane) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/views.tcl RUN_LOG_NAME_STEM=grt_views_fast CORNERS=fast \
	        VIEW_STAGE=grt VIEW_DIR=$(GRT_VIEW_DIR))

# Early views from the placed partition, for a top synthesis that must not
# wait for the partition's routing (CI). Their clock tree paths are zero.
PLACED_VIEW_INPUTS := $(LIB_INPUTS) flow/lib/views_placed.tcl constraints/atu_lane_func.sdc
PLACED_VIEW_DIR    := $(BUILD_FLOW)/atu_lane/placed-views

placed-views-lane: place-lane
	$(call stage,atu_lane,placed-views,$(PLACED_VIEW_INPUTS),atu_lane/place,\
	    run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/views_placed.tcl RUN_LOG_NAME_STEM=placed_views_slow CORNERS=slow \
	        VIEW_DIR=$(PLACED_VIEW_DIR),\
	    $(call orfs,atu_lane) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/views_placed.tcl RUN_LOG_NAME_STEM=placed_views_fast \
	        CORNERS=fast VIEW_DIR=$(PLACED_VIEW_DIR) && \
	    $(call orfs,atu_lane) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/views_placed.tcl RUN_LOG_NAME_STEM=placed_views_typical \
	        CORNERS=typical VIEW_DIR=$(PLACED_VIEW_DIR) 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES)')

image-lane: place-lane
	$(call image,atu_lane,160)

