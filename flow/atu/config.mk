# ============================================================================
# config.mk: top level flow settings
# ============================================================================

export DESIGN_NAME = atu
include $(dir $(DESIGN_CONFIG))../lib/orfs.mk

# The partition comes in as a hardened block, so its RTL stays out.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))

LANE_VIEWS ?= $(PROJECT_ROOT)/build/flow/atu_lane/results/asap7/atu_lane/base
RAMS       = fakeram7_256x32 fakeram_256x64 fakeregfile_64x64
RAM_LIBS   = $(foreach ram,$(RAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

export ADDITIONAL_LEFS = $(foreach ram,$(RAMS),$(PLATFORM_DIR)/lef/$(ram).lef) \
                         $(LANE_VIEWS)/atu_lane.lef
export ADDITIONAL_LIBS = $(RAM_LIBS) $(LANE_VIEWS)/atu_lane_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(RAM_LIBS) $(LANE_VIEWS)/atu_lane_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(RAM_LIBS) $(LANE_VIEWS)/atu_lane_fast.lib
export GDS_ALLOW_EMPTY = fake.*

# The register file's shipped model has the wrong ports; the kit's view
# stands as a black box.
export SYNTH_BLACKBOXES = $(RAMS)

# ============================================================================
# Floorplan
# ============================================================================

# floorplan.tcl sets the outline from the partition's size and places the
# macros, so the macro placement stage only keeps them.
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl
export CORE_UTILIZATION  = 40
export CORE_ASPECT_RATIO = 0.5
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H       = M4
export IO_PLACER_V       = M5
export PLACE_DENSITY     = 0.55

# ============================================================================
# Placement
# ============================================================================

export PRE_GLOBAL_PLACE_TCL  = $(BLOCK_DIR)/place.tcl
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place_done.tcl

# Global placement leaves a few cells on the column keep-out, on scan and
# repair nets that cross it, up to 100 um from the nearest free row.
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 400}

# ============================================================================
# Clock tree
# ============================================================================

# Repair after the tree works on the worst tenth of the failing endpoints,
# as at the floorplan. The snapshot before repair keeps a tree to restart
# the repair from.
export TNS_END_PERCENT = 10
export CTS_SNAPSHOTS   = 1

# The tree builder picked RVT BUFx24 alone, which put 370 ps into the
# register tree at the slow corner. With LVT buffers it took about 240 ps.
# BUFx8 leaves with 30 sinks over 60 um gave up to 97 ps of clock slew at
# the slow corner, so the leaves are BUFx12 with 25 sinks over 45 um.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
                  -root_buf BUFx12_ASAP7_75t_L \
                  -sink_clustering_size 25 -sink_clustering_max_diameter 45

# ============================================================================
# Routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL  = $(BLOCK_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/route_repair.tcl

# The stage's own repair after global routing has no buffer limit, and
# its hold repair kept inserting buffers past a scan input that it could
# not mend. route_repair.tcl repairs with a limit instead.
export SKIP_INCREMENTAL_REPAIR = 1

# The kit has no antenna diode, so the repair after global routing can
# only check, and that check ran for over 28 minutes at this level. The
# sign-off run checks antennas on the GDS.
export SKIP_ANTENNA_REPAIR = 1

# ============================================================================
# Final
# ============================================================================

export ADDITIONAL_GDS        = $(LANE_VIEWS)/6_final.gds
export POST_FINAL_REPORT_TCL = $(BLOCK_DIR)/final.tcl
