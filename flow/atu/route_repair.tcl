# ============================================================================
# route_repair.tcl: top level repair on global route parasitics
# ============================================================================

# Cells that repair adds land on the column keep-out as after the tree, so
# legalization may move them as far.
proc legalize_repairs {} {
    global_route -start_incremental
    detailed_placement -max_displacement {2000 400}
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# ============================================================================
# Slew and capacitance
# ============================================================================

estimate_parasitics -global_routing
repair_design_helper
legalize_repairs

# ============================================================================
# Setup and hold
# ============================================================================

repair_timing_helper -setup -skip_last_gasp

# On global route parasitics about 3,000 endpoints fall below the hold
# margin, nearly all chain links by about 10 ps each. The limit of 1% of
# the cells (about 700 buffers) covers them, and stops the repair where it
# cannot mend one endpoint and would otherwise go on inserting buffers.
# The limit ends repair_timing with an error (RSZ-0060) that the stage goes
# past.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
if {[catch {repair_timing_helper -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 1} message]} {
    utl::warn FLW 947 "Hold repair stopped: $message"
}
legalize_repairs

report_worst_slack -max
report_worst_slack -min
report_tns
