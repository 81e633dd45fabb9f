# ============================================================================
# eco.tcl: lane partition repair after the clock tree
# ============================================================================

# Port budgets count from the mean clock arrival, which exists only now,
# so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)

repair_timing_helper -setup
repair_timing_helper -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
