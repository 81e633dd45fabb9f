# ============================================================================
# targets.mk: lane partition flow targets
# ============================================================================

LANE_RTL := $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv))

.PHONY: synth-lane floorplan-lane place-lane cts-lane views-lane image-lane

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
	$(call stage,atu_lane,cts,$(call CLOCK_INPUTS,atu_lane),atu_lane/place,do-cts)

views-lane: place-lane
	$(call stage,atu_lane,views,$(call VIEW_INPUTS,atu_lane),atu_lane/place,\
	    run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/views.tcl RUN_LOG_NAME_STEM=views_slow CORNERS=slow,\
	    $(call orfs,atu_lane) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/views.tcl RUN_LOG_NAME_STEM=views_fast CORNERS=fast && \
	    $(call orfs,atu_lane) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/views.tcl RUN_LOG_NAME_STEM=views_typical CORNERS=typical \
	        'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES)')

image-lane: place-lane
	$(call image,atu_lane,160)

