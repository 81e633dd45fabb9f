# ============================================================================
# handoff.tcl: constraints of each mode on the routed partition
# ============================================================================

# The port budgets count from the mean clock arrival, so each mode's
# constraints are read on the built tree and written out resolved, with
# the reference pins that the top's sign-off will time against. One mode
# a session, named by MODE.
set mode $::env(MODE)
set name $::env(DESIGN_NAME)

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/${name}_$mode.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/${name}_$mode.sdc
