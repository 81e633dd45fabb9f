# ============================================================================
# scan_stitch.tcl: chains stitched by placement
# ============================================================================

source $::env(FLOW_LIB)/scan.tcl

scan::stitch $::scan_chains
