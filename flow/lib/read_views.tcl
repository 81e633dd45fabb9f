# ============================================================================
# read_views.tcl: Liberty of each corner, partitions by their view of both modes
# ============================================================================

# The flow reads a partition by its functional view, which has no arcs
# from the scan_clk pin, so shift-mode paths into and out of its chains
# are untimed there. An ECO session times them as sign-off does, with the
# view of both modes in its place.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        log_cmd read_liberty -corner $corner \
            [regsub {/atu_lane_(slow|typical|fast)\.lib$} $lib {/atu_lane_modes_\1.lib}]
    }
}
