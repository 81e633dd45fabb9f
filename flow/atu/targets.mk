# ============================================================================
# targets.mk: top level flow targets
# ============================================================================

TOP_RTL := $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))

.PHONY: synth-top floorplan-top place-top cts-top image-top

synth-top: views-lane
	$(call stage,atu,synth,$(TOP_RTL) $(call SYNTH_INPUTS,atu),atu_lane/views,do-yosys-canonicalize do-yosys do-1_synth,\
	    $(call check,atu,scan_replace,1_3_scan))

floorplan-top: synth-top
	$(call stage,atu,floorplan,$(call PLAN_INPUTS,atu),atu/synth,do-floorplan)

place-top: floorplan-top
	$(call stage,atu,place,$(call PLACE_INPUTS,atu),atu/floorplan,$(PLACE_STEPS),\
	    $(call check,atu,check_place,3_3_check) && \
	    $(call orfs,atu) $(LEGAL_STEPS) && \
	    $(call check,atu,check_legal,3_5_check))

cts-top: place-top
	$(call stage,atu,cts,$(call CLOCK_INPUTS,atu),atu/place,do-cts)

image-top: place-top
	$(call image,atu,620,$(KIT_LEF)/fakeram7_256x32.lef $(KIT_LEF)/fakeram_256x64.lef \
	    $(KIT_LEF)/fakeregfile_64x64.lef $(BUILD_FLOW)/atu_lane/results/asap7/atu_lane/base/atu_lane.lef)
