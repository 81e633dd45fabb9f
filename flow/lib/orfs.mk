# ============================================================================
# orfs.mk: flow settings shared by both levels
# ============================================================================

export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_LIB     := $(PROJECT_ROOT)/flow/lib
export BLOCK_DIR    := $(PROJECT_ROOT)/flow/$(DESIGN_NAME)

export PLATFORM        = asap7
export DESIGN_NICKNAME = $(DESIGN_NAME)
export SDC_FILE        = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME)_func.sdc
export BLOCK_SDC       = $(SDC_FILE)

# Hooks read shared variables from earlier hooks and stages.
export KEEP_VARS            = 1
export SKIP_REPORT_METRICS  = 1
export LAYER_PARASITICS_FILE = $(BLOCK_DIR)/setup.tcl

# ============================================================================
# Synthesis
# ============================================================================

# Synthesis maps for the slow corner, and timing reads both.
export CORNER           = WC
export ASAP7_USE_VT     = RVT LVT
export CORNERS          = slow fast

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export SYNTH_CANONICALIZE_TCL = $(FLOW_LIB)/synth.tcl
export CLOCK_GATE_MAP         = $(FLOW_LIB)/clock_gate_map.v
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# The stock full and half adders came out slower than ABC's own logic.
export ADDER_MAP_FILE =

# ============================================================================
# Floorplan
# ============================================================================

export FOOTPRINT_TCL      = $(BLOCK_DIR)/floorplan.tcl
export TAPCELL_TCL        = $(FLOW_LIB)/done.tcl
export PDN_TCL            = $(FLOW_LIB)/done.tcl
export MIN_ROUTING_LAYER  = M2

# ============================================================================
# Placement
# ============================================================================

export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/scan_stitch.tcl
export PLACE_DENSITY        ?= 0.62

# ============================================================================
# Clock tree and repair
# ============================================================================

export PRE_CTS_TCL            = $(BLOCK_DIR)/clock.tcl
export POST_CTS_TCL           = $(BLOCK_DIR)/eco.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0
