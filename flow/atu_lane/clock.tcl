# ============================================================================
# clock.tcl: lane partition clock tree settings
# ============================================================================

# Both trees start at the test clock muxes beside the pins and are routed
# on M5, as the estimate in setup.tcl assumes.
set_wire_rc -clock -layer M5
