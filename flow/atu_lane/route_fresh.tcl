# ============================================================================
# route_fresh.tcl: detailed route of the lane ECO layout from its guides
# ============================================================================

# Routing only the changed nets beside the old wiring held as special
# wiring did not converge (lane-eco-2): the router checks neither corner
# spacing nor end-of-line keep-out against special boxes. Routed with the
# old wiring loaded as ordinary wires, its first passes route the whole
# block again anyway. So every wire is removed here, and the block is
# routed as in the flow's own detailed route, from the global route's
# guides, which route_eco.tcl updated for the changed nets.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_4_eco_func.odb
set block [ord::get_db_block]

set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr removed
}
utl::info FLW 946 "ECO route: wiring of $removed nets removed."

# The router stopped with a segmentation fault in dbITerm::setAccessPoint
# while writing its access points over those of an earlier route, so the
# old ones are cleared first.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        $iterm clearPrefAccessPoints
    }
}
foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
}

# Router arguments as the flow's detail_route.tcl builds them
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_route.odb
