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
