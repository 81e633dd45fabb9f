# ============================================================================
# route_rcx.tcl: routed parasitics for an ECO
# ============================================================================

# extract_parasitics rewrites every wire in ordered form and drops the
# router's patch shapes (30,408 in the partition). Written back, the layout
# then breaks the rules at nearly every net, so extraction runs in a
# session of its own that writes only the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
