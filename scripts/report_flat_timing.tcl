# ============================================================================
# report_flat_timing.tcl: setup and hold across both levels
# ============================================================================

source [file dirname [info script]]/flat_setup.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ============================================================================
# Parasitic annotation
# ============================================================================

# A driver without a load needs no parasitics. Clock tree dummy loads and
# unused macro outputs are such drivers.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set listed 0
set missing {}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set partial $count
    } elseif {[regexp {^ (\S.*)$} $line -> name]} {
        incr listed
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            stop "annotation: unannotated driver '$name' not found in the netlist"
        }
        set net [$pin net]
        if {$net eq "NULL" && [$pin is_top_level_port]} {
            set net [sta::find_net $name]
        }
        if {$net ne "NULL" && [llength [sta::net_load_pins $net]]} {
            lappend missing $name
        }
    }
}
if {![info exists unannotated] || ![info exists partial]} {
    stop "annotation: report_parasitic_annotation gave no counts"
}
if {$listed != $unannotated + $partial} {
    stop "annotation: $listed drivers listed, $unannotated + $partial counted"
}
set file [open $report_dir/unannotated.txt w]
puts $file [join $missing "\n"]
close $file
if {[llength $missing]} {
    fail "annotation: [llength $missing] loaded nets without parasitics, first [lindex $missing 0] ($report_dir/unannotated.txt)"
} else {
    puts "pass annotation: every loaded net has parasitics ([expr {$unannotated + $partial}] drivers without a load)"
}

# ============================================================================
# Slack
# ============================================================================

set endpoints [sta::endpoint_count]
if {$endpoints == 0} {
    stop "timing: no endpoint is timed"
}

puts ""
puts [format "%-6s %-8s %-6s %12s %12s %10s %10s" mode corner check "worst (ps)" "TNS (ps)" endpoints violating]
foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set violating [sta::endpoint_violation_count $side]
    puts [format "%-6s %-8s %-6s %12.1f %12.1f %10d %10d" $mode $corner $check $worst $total $endpoints $violating]
    set figures($check) [list $worst $total $violating]
}
puts ""

foreach check {setup hold} {
    lassign $figures($check) worst total violating
    if {$worst < 0} {
        fail [format "%s: worst slack %.1f ps, TNS %.1f ps over %d endpoints (%s/paths_%s.rpt)" \
                  $check $worst $total $violating $report_dir $check]
    } else {
        puts [format "pass %s: worst slack %.1f ps" $check $worst]
    }
}

report_checks -path_delay max -group_path_count 10 -fields {slew capacitance} -format full_clock_expanded \
    > $report_dir/paths_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance} -format full_clock_expanded \
    > $report_dir/paths_hold.rpt

if {$failures} {
    puts "CHECK FAIL: flat timing, $mode $corner, $failures targets missed"
    exit 1
}
puts "CHECK PASS: flat timing, $mode $corner"
exit 0
