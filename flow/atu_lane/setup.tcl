# ============================================================================
# setup.tcl: lane partition session settings
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The tree is routed on M5, which has a third of the resistance that the
# platform assumes for clock wires.
set_wire_rc -clock -layer M5

# Scan chains: clock root port, first scan bit, number of chains
set ::scan_chains {
    {lane_rclk 0 1}
    {core_clk  1 1}
}
