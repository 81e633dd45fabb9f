# ============================================================================
# report_clocks.tcl: clock insertion and skew over both levels
# ============================================================================

source [file dirname [info script]]/flat_setup.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Insertion and skew: limits in ps
set limits {
    core_clk    {595 100}
    lane_rclk_* {350 80}
}

# The budgets are read without derates, since the timing checks carry them.
unset_timing_derate

# Arrivals are read from the graph below, which needs a fresh search.
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# ============================================================================
# Clock sinks
# ============================================================================

# Every register and macro clock pin counts with the arrival of the edge
# that clocks it. Clock gates pass the clock on, so they are no sinks.
proc active_edge {vertex} {
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ne "Reg Clk to Q"} continue
        if {[sta::is_clock [$edge to_pin]]} {
            set active ""
            break
        }
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
    $edges finish
    return $active
}

# {clock {early late}} at a vertex for one edge at the pin, counted from
# the clock's own edge at its source
proc arrivals {vertex edge} {
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \(clock prop\)} [$path tag] -> clock mark]} continue
            set source [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]]
            dict lappend found $clock $time
        }
        $paths finish
    }
    return [dict map {clock times} $found {
        list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
    }]
}

set sinks 0
set ideal {}
set unclocked_macros {}
foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [active_edge $vertex]
    if {$edge eq ""} continue
    incr sinks
    set found [arrivals $vertex $edge]
    if {![dict size $found]} {
        lappend ideal [get_full_name $pin]
        continue
    }
    set name [get_full_name $pin]
    set macro [string match fake* [get_name [[$pin instance] cell]]]
    if {$macro && ![dict exists $found core_clk]} {
        lappend unclocked_macros $name
    }
    dict for {clock times} $found {
        lassign $times early late
        dict lappend early_of $clock [list $early $name]
        dict lappend late_of $clock [list $late $name]
        dict incr macros_of $clock $macro
    }
}
if {$sinks == 0} {
    stop "clocks: no register clock pin found"
}
if {![info exists late_of]} {
    stop "clocks: no propagated clock arrival at any of $sinks register clock pins"
}

# ============================================================================
# Insertion and skew
# ============================================================================

set file [open $report_dir/clocks.txt w]
set header [format "%-12s %-7s %6s %6s %10s %10s %10s %8s %8s  %s" \
                clock corner sinks macros "first ps" "mean ps" "last ps" "skew ps" limits "first and last sink"]
puts $header
puts $file $header
foreach clock [lsort -dictionary [dict keys $late_of]] {
    set limit ""
    foreach {pattern values} $limits {
        if {[string match $pattern $clock]} {
            set limit $values
            break
        }
    }
    if {$limit eq ""} continue
    lassign $limit insertion_limit skew_limit

    lassign [lindex [lsort -real -index 0 [dict get $early_of $clock]] 0] first first_sink
    lassign [lindex [lsort -real -index 0 -decreasing [dict get $late_of $clock]] 0] last last_sink
    set count [llength [dict get $late_of $clock]]
    set mean [expr {[tcl::mathop::+ {*}[lmap item [dict get $late_of $clock] {lindex $item 0}]] / $count}]
    set skew [expr {$last - $first}]
    set line [format "%-12s %-7s %6d %6d %10.1f %10.1f %10.1f %8.1f %8s  %s, %s" $clock $corner $count \
                  [dict get $macros_of $clock] $first $mean $last $skew $insertion_limit/$skew_limit $first_sink $last_sink]
    puts $line
    puts $file $line
    set measured($clock) 1

    if {$last > $insertion_limit} {
        fail [format "%s: insertion %.1f ps at %s, limit %d ps" $clock $last $last_sink $insertion_limit]
    }
    if {$skew > $skew_limit} {
        fail [format "%s: skew %.1f ps (%s to %s), limit %d ps" $clock $skew $first_sink $last_sink $skew_limit]
    }
}
close $file

# Every limited clock must have been seen at its sinks.
foreach clock [concat core_clk [lmap i {0 1 2 3 4 5 6 7} {string cat lane_rclk_ $i}]] {
    if {![info exists measured($clock)]} {
        fail "$clock: reaches no register clock pin"
    }
}
if {![info exists macros_of] || ![dict exists $macros_of core_clk] || [dict get $macros_of core_clk] == 0} {
    fail "core_clk: reaches no macro clock pin"
}
if {[llength $unclocked_macros]} {
    fail "macros: [llength $unclocked_macros] clock pins without core_clk, first [lindex $unclocked_macros 0]"
}
if {[llength $ideal]} {
    fail "clocks: [llength $ideal] register clock pins see no propagated clock, first [lindex $ideal 0]"
}

if {$failures} {
    puts "CHECK FAIL: clocks, $corner, $failures targets missed"
    exit 1
}
puts "CHECK PASS: clocks, $corner"
exit 0
