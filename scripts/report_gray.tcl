# ============================================================================
# report_gray.tcl: Gray pointer buses into their synchronizers
# ============================================================================

source [file dirname [info script]]/flat_setup.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

set bit_limit    500.0
set spread_limit 120.0
set bus_width    5

# Every pointer path joins two clocks of no common period, and the
# warning would repeat for each of them.
suppress_msg 1010

# Read like the clock budgets, without derates.
unset_timing_derate

# Arrivals are read from the graph below, which needs a fresh search.
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# ============================================================================
# Buses
# ============================================================================

# Each partition's elastic buffer has a write and a read pointer, each
# through its own synchronizer. A bus is the set of first stage flops of
# one synchronizer.
set buses {}
foreach lane $lanes {
    foreach cell [get_cells -quiet $lane/*] {
        set name [get_full_name $cell]
        if {[regexp "^[string map {. \\.} $lane]/(.*_pointer_sync)/stage1\\\[(\\d+)\\\]" $name -> sync bit]} {
            dict set buses "$lane/$sync" $bit $cell
        }
    }
}
if {[dict size $buses] != 2 * [llength $lanes]} {
    stop "buses: [dict size $buses] pointer synchronizers in [llength $lanes] partitions, 2 in each planned"
}

# ============================================================================
# Launch to first stage
# ============================================================================

# The delay of a bit runs from the launch flop's clock pin to the first
# stage's D, with the clock arrival at the launch flop taken off. Anything
# but one register ahead of the first stage is itself a fault.
proc clock_arrival {pin clock mark} {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \(clock prop\)} [$path tag] -> name source]} continue
            if {$name ne $clock || $source ne $mark} continue
            if {$latest eq "" || [$path arrival] > $latest} {
                set latest [$path arrival]
            }
        }
        $paths finish
    }
    return $latest
}

set file [open $report_dir/gray.txt w]
set header [format "%-44s %-7s %5s %10s %10s %10s  %s" bus corner bits "least ps" "most ps" "spread ps" "launch clock"]
puts $header
puts $file $header
foreach bus [lsort -dictionary [dict keys $buses]] {
    set bits [dict get $buses $bus]
    if {[dict size $bits] != $bus_width} {
        fail "$bus: [dict size $bits] bits, $bus_width planned"
        continue
    }
    set delays {}
    set clocks {}
    foreach bit [lsort -integer [dict keys $bits]] {
        set cell [dict get $bits $bit]
        set data_pin [get_pins -quiet [get_full_name $cell]/D]
        if {[llength $data_pin] != 1} {
            fail "$bus\[$bit\]: no D pin on [get_full_name $cell]"
            continue
        }
        set starts [sta::find_fanin_pins $data_pin 1 1 0 0 0 0]
        if {[llength $starts] != 1} {
            fail "$bus\[$bit\]: [llength $starts] start points ahead of the first stage: [lmap start $starts {get_full_name $start}]"
            continue
        }
        set launch_pin [lindex $starts 0]
        set ends [find_timing_paths -from $launch_pin -to $data_pin -path_delay max]
        if {[llength $ends] != 1} {
            fail "$bus\[$bit\]: no timed path from [get_full_name $launch_pin]"
            continue
        }
        set path [[lindex $ends 0] path]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v])} [$path tag] -> clock mark]} {
            fail "$bus\[$bit\]: path from [get_full_name $launch_pin] has no clock"
            continue
        }
        set launch [clock_arrival $launch_pin $clock $mark]
        if {$launch eq ""} {
            fail "$bus\[$bit\]: no propagated $clock arrival at [get_full_name $launch_pin]"
            continue
        }
        set delay [sta::time_sta_ui [expr {[$path arrival] - $launch}]]
        lappend delays $delay
        lappend clocks $clock
        set line [format "  bit %d  %8.1f ps  from %s" $bit $delay [get_full_name $launch_pin]]
        puts $file $line
        if {$delay > $bit_limit} {
            fail [format "%s\[%d\]: %.1f ps from %s, limit %.0f ps" $bus $bit $delay [get_full_name $launch_pin] $bit_limit]
        }
    }
    if {[llength $delays] != $bus_width} continue
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} {
        fail "$bus: bits launched by several clocks ($clocks)"
    }
    set least  [tcl::mathfunc::min {*}$delays]
    set most   [tcl::mathfunc::max {*}$delays]
    set spread [expr {$most - $least}]
    set line [format "%-44s %-7s %5d %10.1f %10.1f %10.1f  %s" $bus $corner $bus_width $least $most $spread $clocks]
    puts $line
    puts $file $line
    if {$spread > $spread_limit} {
        fail [format "%s: spread %.1f ps, limit %.0f ps" $bus $spread $spread_limit]
    }
}
close $file

if {$failures} {
    puts "CHECK FAIL: Gray pointers, $corner, $failures targets missed"
    exit 1
}
puts "CHECK PASS: Gray pointers, $corner, [dict size $buses] buses"
exit 0
