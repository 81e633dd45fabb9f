# ============================================================================
# config.mk: lane partition flow settings
# ============================================================================

export DESIGN_NAME = atu_lane
include $(dir $(DESIGN_CONFIG))../lib/orfs.mk

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv))

export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# ============================================================================
# Floorplan
# ============================================================================

# floorplan.tcl sets the outline again from the scan netlist's area.
export CORE_UTILIZATION  = 58
export CORE_ASPECT_RATIO = 0.107
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H       = M4
export IO_PLACER_V       = M5

# ============================================================================
# Clock tree
# ============================================================================

# The tree builder's clusters of ten sinks stacked six buffer stages ahead
# of the flops. Clusters of up to 30 sinks within 60 um take out a stage.
# The builder still picks BUFx24 for every level from this list.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R} \
                  -root_buf BUFx24_ASAP7_75t_R \
                  -sink_clustering_size 30 -sink_clustering_max_diameter 60

# ============================================================================
# Routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/route.tcl
