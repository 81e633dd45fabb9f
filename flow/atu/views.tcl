# ============================================================================
# views.tcl: top level abstract and timing views
# ============================================================================

# One corner (CORNERS) and one mode (MODE) a session: with several corners
# loaded, every view gets the slow clock-to-output.
set corner $::env(CORNERS)
set mode   $::env(MODE)
set name   $::env(DESIGN_NAME)

# write_timing_model adds the input driver's delay to every arc, so the
# constraints are read without their set_driving_cell.
rename set_driving_cell {}
proc set_driving_cell {args} {}

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/read_views.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/${name}_$mode.sdc
set_propagated_clock [all_clocks]

# Timing view
set lib $::env(RESULTS_DIR)/${name}_${mode}_$corner.lib
file delete $lib
write_timing_model -library_name ${name}_${mode}_$corner $lib
if {![file exists $lib] || [file size $lib] == 0} {
    utl::error FLW 997 "write_timing_model left no [file tail $lib]."
}

# Abstract, once
if {$corner eq "slow" && $mode eq "func"} {
    set lef $::env(RESULTS_DIR)/$name.lef
    file delete $lef
    write_abstract_lef -bloat_occupied_layers $lef
    if {![file exists $lef] || [file size $lef] == 0} {
        utl::error FLW 998 "write_abstract_lef left no [file tail $lef]."
    }
}
