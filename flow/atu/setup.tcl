# ============================================================================
# setup.tcl: top level session settings
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The tree is routed on M5, which has a third of the resistance that the
# platform assumes for clock wires.
set_wire_rc -clock -layer M5

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis. Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Scan chains: clock root port, first scan bit, number of chains
set ::scan_chains {
    {core_clk 16 8}
}
