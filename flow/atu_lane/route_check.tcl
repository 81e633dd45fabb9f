# ============================================================================
# route_check.tcl: router rule check of the lane ECO layout
# ============================================================================

# The router checks neither corner spacing nor end-of-line keep-out
# against special boxes, so the held wiring of route_held.tcl can break
# both rules next to new wiring (54 marks between two nets in the first
# ECO). The router's own check, with every net normal, finds them for
# route_mend.tcl. It runs in a session of its own, because a later route
# in the same session keeps the checker's view of the layout, in which
# no net is held, and routes the whole block again.
source $::env(SCRIPTS_DIR)/load.tcl
# ECO_DB names the layout of this round: 5_4_eco_func.odb, then the
# previous round's 5_4_eco_mend_N.odb.
read_db $::env(RESULTS_DIR)/$::env(ECO_DB)

set report $::env(REPORTS_DIR)/5_4_eco_check_$::env(ROUND).rpt
drt::check_drc -output_file $report -marker_name eco_check

set marks 0
set pairs 0
set file [open $report]
while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr marks
    }
    if {[llength [regexp -all -inline {net:\S+} $line]] > 1} {
        incr pairs
    }
}
close $file
utl::info FLW 941 "ECO check $::env(ROUND): $marks marks, $pairs between two nets."
