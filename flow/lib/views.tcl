# ============================================================================
# views.tcl: abstract and timing view of a placed partition
# ============================================================================

# One corner a session: with several loaded, every view gets the slow
# clock-to-output, which hides hold at the top.
set corner $::env(CORNERS)

# write_timing_model adds the input driver's delay to every arc, so the
# constraints are read here without their set_driving_cell.
rename set_driving_cell {}
proc set_driving_cell {args} {}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner $::env(RESULTS_DIR)/${name}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
}
