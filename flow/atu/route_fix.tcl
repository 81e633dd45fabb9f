# ============================================================================
# route_fix.tcl: the top's last router marks, routed again
# ============================================================================

# The ECO's detailed route (route_eco.tcl) can end with a mark or two that
# its last passes do not clear: in rebuild-1 one M3 spacing mark between a
# scan enable tree net and a VSS stack from the rails to the M7 straps, the
# same class as the one mark after the detailed route of clean-2 and of
# rebuild-1. This session reads the ECO's layout after its
# threshold-voltage round (5_route.odb) and the router's last report of
# the ECO (5_4_eco_drc.rpt), removes the wires of every signal net that a
# mark names, routes the block again beside the other wires, from the
# global route's guides, and writes 5_route.odb back for the final stage.
# The threshold-voltage round swapped cells of the same footprint only, so
# its cells' pins stand where the ECO's route found them. With no mark in
# the report the layout is left as it is.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]

set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
if {![file exists $report]} {
    utl::error FLW 982 "No router report of the ECO ([file tail $report])."
}
set file [open $report]
set text [read $file]
close $file

set nets {}
foreach {match sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
    foreach source [split [string trim $sources] " "] {
        if {![regexp {^net:(.+)$} $source -> name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 983 "The router report names net $name, which the layout lacks."
        }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set nets $name $net
    }
}
set marks [regexp -all {violation type:} $text]
utl::info FLW 984 "ECO route report: $marks marks, [dict size $nets] signal nets named: [join [dict keys $nets] {, }]."
if {$marks == 0} {
    exit
}
if {![dict size $nets]} {
    utl::error FLW 985 "$marks router marks, none on a signal net that could be routed again."
}

dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# The router stopped with a segmentation fault in dbITerm::setAccessPoint
# while writing its access points over those of an earlier route, so the
# old ones are cleared first (as in route_eco.tcl).
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        $iterm clearPrefAccessPoints
    }
}
foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
}

set ::env(DETAILED_ROUTE_END_ITERATION) 7
set route_args [list -output_drc $::env(REPORTS_DIR)/5_6_fix_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
