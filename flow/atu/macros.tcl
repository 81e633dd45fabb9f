# ============================================================================
# macros.tcl: macro placement already done by the floorplan
# ============================================================================

# floorplan.tcl places every macro by query, with the taps and the grid,
# so the stage's own macro placer, which refuses fixed taps, has no work.
proc rtl_macro_placer {args} {
    utl::info FLW 912 "Macros placed with the floorplan."
}
