# ============================================================================
# flow.mk: physical design targets for both levels
# ============================================================================

FLOW_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD_FLOW ?= $(FLOW_ROOT)/build/flow
FLOW_HOME  ?= /opt/orfs/flow
NUM_CORES  ?= 4

# The platform sets its own list over any in a design file, so it goes on
# the command line. DFFHQx4 and DFFLQx4 have no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# The partition's views that the top's synthesis and placement read: those
# of its global route (grt-views, the default), of its placement
# (placed-views, for CI's synthesis) or of its detailed route (views). The
# top's clock tree and later stages read the routed views whatever this
# names.
LANE_VIEWS_STAGE ?= grt-views
LANE_FINAL_DIR   := $(BUILD_FLOW)/atu_lane/results/asap7/atu_lane/base
LANE_VIEW_DIR     = $(if $(filter views,$(LANE_VIEWS_STAGE)),$(LANE_FINAL_DIR),$(BUILD_FLOW)/atu_lane/$(LANE_VIEWS_STAGE))

# The platform's targets of one stage have no order among themselves, so
# its make runs one job at a time even under make -j: under make -j4 signoff
# the top's fill-cell step started beside its detailed route and found no
# routed database.
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
       WORK_HOME=$(BUILD_FLOW)/$(1) NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS='$(DONT_USE)' \
       LANE_VIEWS=$(LANE_VIEW_DIR)

# ============================================================================
# Content stamps
# ============================================================================

# A stage runs again when the content of its inputs, the stamp of the stage
# before it or the tools change. File dates are not looked at, so a fresh
# checkout rebuilds nothing that it already has.
# $(call stage,BLOCK,STAGE,INPUTS,EARLIER STAGES,ORFS TARGETS[,EXTRA COMMAND])
# Earlier stages are named BLOCK/STAGE.
define stage
	@stamps=$(BUILD_FLOW)/$(1)/stamps; mkdir -p $$stamps; \
	digest=$$(cd $(FLOW_ROOT) && { sha256sum $(sort $(3)); \
	          $(foreach earlier,$(4),cat $(BUILD_FLOW)/$(dir $(earlier))stamps/$(notdir $(earlier)).sha;) \
	          echo '$(DONT_USE)'; \
	          openroad -version; yosys -V; } | sha256sum | cut -c1-64); \
	if [ "$$digest" = "$$(cat $$stamps/$(2).sha 2>/dev/null)" ]; then \
	    echo "$(1) $(2): inputs unchanged"; \
	else \
	    rm -f $$stamps/$(2).sha; start=$$(date +%s); \
	    $(call orfs,$(1)) $(5) $(if $(6),&& $(6)) || exit 1; \
	    echo "$(1) $(2): $$(( $$(date +%s) - start )) s" | tee -a $(BUILD_FLOW)/$(1)/times.txt; \
	    echo $$digest > $$stamps/$(2).sha; \
	fi
endef

check = $(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/$(2).tcl RUN_LOG_NAME_STEM=$(3)

# One session of a threshold-voltage round (route_vt.tcl), with one corner
# and one mode's constraints loaded
# $(call vt_pass,COMMAND,LOG NAME,CORNER,PASS,SDC NAME,LAYOUT IN[,LAYOUT OUT])
vt_pass = $(1) RUN_LOG_NAME_STEM=5_5_vt_$(2) CORNERS=$(3) ECO_PASS=$(4) \
          ECO_SDC=$(FLOW_ROOT)/constraints/$(5).sdc ECO_DB_IN=$(6)$(if $(7), ECO_DB_OUT=$(7))

# Layout picture, about 1200 pixels wide, of the placed database unless
# IMAGE_DB names another stage
# $(call image,BLOCK,HEIGHT IN PIXELS,EXTRA LEF FILES)
KIT_LEF  := $(FLOW_HOME)/platforms/asap7/lef
IMAGE_DB ?= 3_place
image = $(call orfs,$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/image.tcl RUN_LOG_NAME_STEM=image \
            DEF_FILE=$(BUILD_FLOW)/$(1)/$(1).def IMAGE_DB=$(IMAGE_DB) && \
        LEF_FILES="$(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
                   $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(3)" \
        DEF_FILE=$(BUILD_FLOW)/$(1)/$(1).def IMAGE_FILE=$(BUILD_FLOW)/$(1)/$(1).png \
        IMAGE_WIDTH=1200 IMAGE_HEIGHT=$(2) klayout -b -r $(FLOW_ROOT)/flow/lib/image.py

LIB_INPUTS   := flow/lib/orfs.mk
SYNTH_INPUTS  = $(LIB_INPUTS) flow/lib/synth.tcl flow/lib/clock_gate_map.v \
                flow/lib/scan.tcl flow/lib/scan_replace.tcl \
                flow/$(1)/config.mk constraints/$(1)_func.sdc
PLAN_INPUTS   = $(LIB_INPUTS) flow/$(1)/floorplan.tcl flow/$(1)/setup.tcl \
                flow/lib/done.tcl
PLACE_INPUTS  = $(LIB_INPUTS) flow/$(1)/setup.tcl flow/lib/scan.tcl \
                flow/lib/scan_stitch.tcl flow/lib/check_place.tcl flow/lib/check_legal.tcl \
                $(wildcard flow/$(1)/place.tcl flow/$(1)/place_done.tcl)
CLOCK_INPUTS  = $(LIB_INPUTS) flow/$(1)/setup.tcl flow/$(1)/clock.tcl \
                flow/$(1)/eco.tcl constraints/$(1)_func.sdc
VIEW_INPUTS   = $(LIB_INPUTS) flow/lib/views.tcl constraints/$(1)_func.sdc

PLACE_STEPS  := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
LEGAL_STEPS  := do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

include $(FLOW_ROOT)/flow/atu_lane/targets.mk
include $(FLOW_ROOT)/flow/atu/targets.mk
