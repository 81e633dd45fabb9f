# ============================================================================
# route_check.tcl: router rule check of the lane ECO layout
# ============================================================================

# The router's own check of the ECO's routed layout, read in a session of
# its own, so that its count does not rest on the route session's last
# pass alone. Marks between two nets are counted apart from marks within
# one net.
source $::env(SCRIPTS_DIR)/load.tcl
# ECO_DB names the layout to check, ROUND the report's number.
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
