# ============================================================================
# route_mend.tcl: lane ECO route again around router check marks
# ============================================================================

# Both nets of each mark between two nets from route_check.tcl are routed
# again, beside the rest of the wiring, held. Marks within one net are
# left, as the original route has them too. New wiring can break the same rules against
# the next held net, so the check and this step repeat a few rounds.
source $::env(SCRIPTS_DIR)/load.tcl
# ECO_DB names the layout of this round: 5_4_eco_func.odb, then the
# previous round's 5_4_eco_mend_N.odb.
read_db $::env(RESULTS_DIR)/$::env(ECO_DB)
source [file join [file dirname [info script]] route_held.tcl]
set block [ord::get_db_block]

# Marked nets
set marked {}
set file [open $::env(REPORTS_DIR)/5_4_eco_check_$::env(ROUND).rpt]
while {[gets $file line] >= 0} {
    set names [regexp -all -inline {net:(\S+)} $line]
    if {[llength $names] < 4} continue
    foreach {-> name} $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set marked $name $net
        }
    }
}
close $file
utl::info FLW 942 "ECO mend $::env(ROUND): [dict size $marked] nets to route again."

if {[dict size $marked]} {
    global_route -start_incremental
    dict for {name net} $marked {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    route_held 5_4_eco_mend_$::env(ROUND)
}

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_mend_$::env(ROUND).odb
