# ============================================================================
# targets.mk: top level flow targets
# ============================================================================

TOP_RTL := $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))

.PHONY: synth-top floorplan-top place-top cts-top route-top eco-top fix-top final-top views-top image-top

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
TOP_CLOCK_INPUTS := $(call CLOCK_INPUTS,atu) flow/atu/config.mk flow/atu/clock_balance.tcl flow/atu/clock_strip.tcl \
                    flow/lib/port_buffers.tcl flow/lib/fanout_tree.tcl flow/lib/gate_tree.tcl \
                    flow/lib/repeaters.tcl \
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
                flow/lib/handoff.tcl flow/lib/net_names.tcl constraints/atu_func.sdc constraints/atu_shift.sdc \
                $(TOP_LANE)/6_final.gds $(TOP_LANE)/atu_lane.lef

route-top: cts-top
	$(call stage,atu,grt,$(ROUTE_INPUTS),atu/cts,LANE_VIEWS=$(LANE_FINAL_DIR) do-5_1_grt)
	$(call stage,atu,route,$(ROUTE_INPUTS) flow/atu/route_detail.tcl,atu/grt,\
	    LANE_VIEWS=$(LANE_FINAL_DIR) PRE_DETAIL_ROUTE_TCL=$(FLOW_ROOT)/flow/atu/route_detail.tcl \
	    do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# ECO on the routed layout. route_eco.tcl repairs slew with scan_en free and
# hold in each mode, with both corners and the partitions' view of both
# modes loaded, and routes the changed nets beside the old wiring
# (5_4_eco_route.odb). A threshold-voltage round (route_vt.tcl) follows:
# extraction in a session of its own, then hold at the fast corner in each
# mode, then functional setup at the slow corner, each with one corner and
# one mode loaded as in sign-off, and each mode's hold once more as a
# report. A path that still misses hold after its data cells are RVT gets
# an LVT capture leaf, and the hold passes keep the data cells of every
# hold path under 20 ps from the setup pass: in top-final-3, setup ran
# first and its LVT cells left a walk table scan input at -11.5 ps at FF,
# which no swap could mend. It writes 5_route.odb, which fix-top reads.
# The margins cover the few picoseconds by which sign-off and flat timing
# read worse than the flow. The final stage reads fix-top's layout; with
# TOP_FINAL_FROM=eco it reads the ECO's, and with TOP_FINAL_FROM=route the
# detailed route alone.
TOP_FINAL_FROM ?= fix
TOP_ECO_INPUTS := $(LIB_INPUTS) flow/atu/config.mk flow/atu/setup.tcl flow/lib/route_vt.tcl \
                  flow/lib/read_views.tcl flow/atu/route_eco.tcl \
                  constraints/atu_func.sdc constraints/atu_shift.sdc
TOP_ECO        := $(call orfs,atu) LANE_VIEWS=$(LANE_FINAL_DIR) run \
                  RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/route_vt.tcl ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=5 \
                  ECO_HOLD_LEAVES=1 ECO_PROTECT=20

TOP_ROUTE_ECO  := $(call orfs,atu) LANE_VIEWS=$(LANE_FINAL_DIR) run \
                  RUN_SCRIPT=$(FLOW_ROOT)/flow/atu/route_eco.tcl CORNERS='slow fast' ECO_HOLD_MARGIN=5

# The ECO's detailed route, in a new session after each stop at a pin
# without access point (route_eco.tcl lists that pin's net, whose wires the
# next session removes), at most five sessions. Each stopped session's log
# is kept as 5_4_eco_route_stop_N.log.
TOP_RESULTS_DIR := $(BUILD_FLOW)/atu/results/asap7/atu/base
TOP_LOG_DIR     := $(BUILD_FLOW)/atu/logs/asap7/atu/base
define TOP_ECO_ROUTE
( rm -f $(TOP_RESULTS_DIR)/5_4_eco_unrouted.txt; \
for attempt in 1 2 3 4 5; do \
    listed=$$(cat $(TOP_RESULTS_DIR)/5_4_eco_unrouted.txt 2>/dev/null | wc -l); \
    $(TOP_ROUTE_ECO) RUN_LOG_NAME_STEM=5_4_eco_route STEP=route && break; \
    cp $(TOP_LOG_DIR)/5_4_eco_route.log $(TOP_LOG_DIR)/5_4_eco_route_stop_$$attempt.log; \
    now=$$(cat $(TOP_RESULTS_DIR)/5_4_eco_unrouted.txt 2>/dev/null | wc -l); \
    if [ $$now -le $$listed ] || [ $$attempt = 5 ]; then exit 1; fi; \
    echo "atu eco: route session $$attempt stopped at a pin without access point; again"; \
done )
endef

eco-top: route-top
	$(call stage,atu,eco,$(TOP_ECO_INPUTS),atu/route,\
	    LANE_VIEWS=$(LANE_FINAL_DIR) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/route_vt.tcl RUN_LOG_NAME_STEM=5_4_eco_rcx \
	        ECO_PASS=rcx ECO_DB_IN=5_3_fillcell.odb,\
	    $(TOP_ROUTE_ECO) RUN_LOG_NAME_STEM=5_4_eco_shift STEP=shift && \
	    $(TOP_ROUTE_ECO) RUN_LOG_NAME_STEM=5_4_eco_func STEP=func && \
	    $(TOP_ECO_ROUTE) && \
	    $(call orfs,atu) LANE_VIEWS=$(LANE_FINAL_DIR) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/route_vt.tcl \
	        RUN_LOG_NAME_STEM=5_5_vt_rcx ECO_PASS=rcx ECO_DB_IN=5_4_eco_route.odb && \
	    $(call vt_pass,$(TOP_ECO),hold_func,fast,hold,atu_func,5_4_eco_route.odb,5_5_vt_1.odb) && \
	    $(call vt_pass,$(TOP_ECO),hold_shift,fast,hold,atu_shift,5_5_vt_1.odb,5_5_vt_2.odb) && \
	    $(call vt_pass,$(TOP_ECO),setup,slow,setup,atu_func,5_5_vt_2.odb,5_route.odb) && \
	    $(call vt_pass,$(TOP_ECO),check_func,fast,check,atu_func,5_route.odb) && \
	    $(call vt_pass,$(TOP_ECO),check_shift,fast,check,atu_shift,5_route.odb))

# The last ECO on the routed layout (route_fix.tcl): cells on functional
# paths below 3 ps of setup slack, and drivers of pins over their slew
# limit, take larger cells of their family, timed on the ECO route's
# extraction; the resized cells are legalized, and their nets and the
# signal nets that the ECO route's last marks name are routed again beside
# the rest. That route visits the whole block and can move wires that no
# edit touched: in lane-fix-trial-1 it took hold at FF from +6.2 to -1.8 ps
# on two scan chain links. So the layout is extracted again and the
# threshold-voltage round's hold passes run once more, each mode at the
# fast corner, with reports of both modes after them. It rewrites
# 5_route.odb, the final stage's input.
TOP_FIX_INPUTS := $(LIB_INPUTS) flow/atu/config.mk flow/atu/setup.tcl flow/atu/route_fix.tcl \
                  flow/lib/read_views.tcl flow/lib/route_vt.tcl constraints/atu_func.sdc \
                  constraints/atu_shift.sdc

fix-top: eco-top
	$(call stage,atu,fix,$(TOP_FIX_INPUTS),atu/eco,\
	    LANE_VIEWS=$(LANE_FINAL_DIR) run RUN_SCRIPT=$(FLOW_ROOT)/flow/atu/route_fix.tcl RUN_LOG_NAME_STEM=5_6_fix,\
	    $(call orfs,atu) LANE_VIEWS=$(LANE_FINAL_DIR) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lib/route_vt.tcl \
	        RUN_LOG_NAME_STEM=5_6_fix_rcx ECO_PASS=rcx ECO_DB_IN=5_route.odb && \
	    $(call vt_pass,$(TOP_ECO),fix_hold_func,fast,hold,atu_func,5_route.odb,5_6_fix_vt_1.odb) && \
	    $(call vt_pass,$(TOP_ECO),fix_hold_shift,fast,hold,atu_shift,5_6_fix_vt_1.odb,5_route.odb) && \
	    $(call vt_pass,$(TOP_ECO),fix_check_setup,slow,check,atu_func,5_route.odb) && \
	    $(call vt_pass,$(TOP_ECO),fix_check_func,fast,check,atu_func,5_route.odb) && \
	    $(call vt_pass,$(TOP_ECO),fix_check_shift,fast,check,atu_shift,5_route.odb))

final-top: $(TOP_FINAL_FROM)-top
	$(call stage,atu,final,$(FINAL_INPUTS),atu/$(TOP_FINAL_FROM),\
	    LANE_VIEWS=$(TOP_LANE) PRE_FINAL_REPORT_TCL=$(FLOW_ROOT)/flow/lib/net_names.tcl \
	        do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,\
	    $(call check,atu,handoff,handoff_func) MODE=func LANE_VIEWS=$(TOP_LANE) && \
	    $(call check,atu,handoff,handoff_shift) MODE=shift LANE_VIEWS=$(TOP_LANE))

# Hand-off views of the routed top: a timing view for each mode at each
# corner, each in a session of its own, and the abstract with the slow
# functional view. Each view has its own stamp, so that make -j writes them
# side by side.
TOP_VIEW_INPUTS := $(LIB_INPUTS) flow/atu/config.mk flow/atu/views.tcl flow/lib/read_views.tcl \
                   constraints/atu_func.sdc constraints/atu_shift.sdc \
                   $(TOP_LANE)/atu_lane_modes_slow.lib $(TOP_LANE)/atu_lane_modes_typical.lib \
                   $(TOP_LANE)/atu_lane_modes_fast.lib
TOP_VIEWS       := $(foreach mode,func shift,$(foreach corner,slow typical fast,top-view-$(mode)-$(corner)))

views-top: $(TOP_VIEWS)

$(TOP_VIEWS): top-view-%: final-top
	$(call stage,atu,view_$*,$(TOP_VIEW_INPUTS),atu/final,\
	    LANE_VIEWS=$(TOP_LANE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/atu/views.tcl RUN_LOG_NAME_STEM=view_$(subst -,_,$*) \
	        MODE=$(word 1,$(subst -, ,$*)) CORNERS=$(word 2,$(subst -, ,$*)) \
	        'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(RAM_LIBS) $(TOP_LANE)/atu_lane_typical.lib')

image-top: place-top
	$(call image,atu,620,$(KIT_LEF)/fakeram7_256x32.lef $(KIT_LEF)/fakeram_256x64.lef \
	    $(KIT_LEF)/fakeregfile_64x64.lef $(LANE_VIEW_DIR)/atu_lane.lef)
