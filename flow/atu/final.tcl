# ============================================================================
# final.tcl: top level timing on the extracted layout
# ============================================================================

# The stock report reads the extraction once, which leaves the fast corner
# a few picoseconds off. Each corner gets it again here.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(REPORTS_DIR)/6_timing.rpt
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 1 -format end > $report.$corner.max
    report_checks -scenes $corner -path_delay min -group_path_count 1 -format end > $report.$corner.min
}
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_clock_skew -digits 1 >> $report

# Hand-off parasitics, one file a corner. The kit has one set of
# extraction rules, so the corners share one extraction.
foreach corner {slow typical fast} {
    file copy -force $::env(RESULTS_DIR)/6_final.spef $::env(RESULTS_DIR)/atu_$corner.spef
}
