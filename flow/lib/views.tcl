# ============================================================================
# views.tcl: abstract and timing views of a routed partition
# ============================================================================

# One corner a session: with several loaded, every view gets the slow
# clock-to-output, which hides hold at the top.
set corner $::env(CORNERS)

# write_timing_model adds the input driver's delay to every arc, so the
# constraints are read here without their set_driving_cell.
rename set_driving_cell {}
proc set_driving_cell {args} {}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set name $::env(DESIGN_NAME)

# ============================================================================
# Parasitics
# ============================================================================

# The kit has one set of extraction rules, so each corner's SPEF comes from
# the same extraction of the routed layout.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/${name}_$corner.spef
write_spef $spef
read_spef $spef
set_propagated_clock [all_clocks]

# ============================================================================
# Timing views
# ============================================================================

# Functional view, for the top's flow
write_timing_model -library_name ${name}_$corner $::env(RESULTS_DIR)/${name}_$corner.lib

# View of both modes, for sign-off at the top: scan_clk is a clock of its
# own and the test clock muxes pass both inputs, so the chains' ports also
# get arcs from the scan_clk pin. The flow keeps the functional view, where
# those arcs would stand unclocked.
unset_case_analysis [get_ports {scan_mode scan_en scan_clk scan_in[*]}]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]
write_timing_model -library_name ${name}_modes_$corner $::env(RESULTS_DIR)/${name}_modes_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
}
