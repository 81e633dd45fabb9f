# ============================================================================
# eco.tcl: lane partition repair after the clock tree
# ============================================================================

# Port budgets count from the mean clock arrival, which exists only now,
# so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)

repair_timing_helper -setup
# Most chain links (QN to SI of a neighbour) need a hold buffer while the
# gated and free branches of the tree stand about 60 ps apart, which is
# more than the default limit of a fifth of the cell count.
repair_timing_helper -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40
detailed_placement
check_placement -verbose
