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
# With BUFx24 in the list the builder took it for every level, and its 451
# leaves filled 197 um2 of the 4,338 um2 core. Leaves of BUFx12f or less
# took 130 um2 for the same insertion delay.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
                  -root_buf BUFx24_ASAP7_75t_R \
                  -sink_clustering_size 30 -sink_clustering_max_diameter 60

# Nearly every chain link takes a hold buffer (eco.tcl). A margin of 8 ps
# lets one HB1 or HB2 serve where 15 ps took an HB4, which cut the hold
# buffers from 320 to 227 um2.
export HOLD_SLACK_MARGIN = 8

# ============================================================================
# Routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/route.tcl
