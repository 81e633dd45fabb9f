# ============================================================================
# scan_replace.tcl: scan flops in place of plain flops
# ============================================================================

# Runs on the synthesized database before any constraint is bound to its
# flops, because the swap makes new instances under the old names.
source $::env(FLOW_LIB)/scan.tcl

read_db $::env(RESULTS_DIR)/1_synth.odb
scan::replace
write_db $::env(RESULTS_DIR)/1_synth.odb

# Netlist for the early constraint checks, chains not yet stitched
write_verilog $::env(RESULTS_DIR)/1_synth.v
