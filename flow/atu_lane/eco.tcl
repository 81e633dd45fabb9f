# ============================================================================
# eco.tcl: lane partition repair after the clock tree
# ============================================================================

# ============================================================================
# Clock tree edits
# ============================================================================

source $::env(FLOW_LIB)/gate_tree.tcl
gate_tree::flatten core_clk_root
gate_tree::flatten lane_rclk_root

# The core chain ended on a synchronizer 140 um from scan_out[1], which
# missed its output budget by 11 ps. The lane chain stays, since every
# lane flop lies that far from the east edge.
source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/chain_ends.tcl
chain_ends::move {scan_out[1]}

# The edits above bypass the estimator's bookkeeping (EST-0104 otherwise).
estimate_parasitics -placement

# Buffers for the clock ports, held back until the tree stood, and for the
# moved chain ends
source $::env(FLOW_LIB)/port_buffers.tcl
global_connect
detailed_placement

# ============================================================================
# Timing repair
# ============================================================================

# Port budgets count from the mean clock arrival, which exists only now,
# so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

repair_timing_helper -setup

# Chain links (QN to SI of a neighbour) need 10 to 25 ps more at FF, since
# SI holds for 22 ps, so most of them take a hold buffer, which is more
# than the default limit of a fifth of the cell count. The kit's delay
# cells (HB*xp67) fall under the platform's bar on weak cells, though they
# give more delay than BUFx2 in the same area or less.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}]
repair_timing_helper -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40
detailed_placement
check_placement -verbose
