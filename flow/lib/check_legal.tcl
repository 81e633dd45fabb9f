# ============================================================================
# check_legal.tcl: legal placement after detailed placement
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_5_placement.rpt

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_5_grid_$net.rpt
}
