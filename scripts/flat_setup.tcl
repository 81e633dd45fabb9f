# ============================================================================
# flat_setup.tcl: both levels in one timer, one mode and corner
# ============================================================================

set root    [file normalize [file dirname [info script]]/..]
set mode    $::env(MODE)
set corner  $::env(CORNER)
set failures 0
set started [clock seconds]
sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc stop {message} {
    puts "FAIL $message"
    puts "CHECK FAIL: could not run"
    exit 1
}

proc elapsed {step} {
    global started
    puts "$step after [expr {[clock seconds] - $started}] s"
}

proc input_file {name} {
    global corner
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
    set path [string map [list @corner@ $corner] $::env($name)]
    if {![file readable $path]} {
        stop "$name: no file $path"
    }
    return $path
}

if {$mode ni {func shift} || $corner ni {slow fast typical}} {
    stop "mode '$mode' or corner '$corner' unknown"
}
set lane_netlist [input_file LANE_NETLIST]
set top_netlist  [input_file TOP_NETLIST]
set lane_spef    [input_file LANE_SPEF]
set top_spef     [input_file TOP_SPEF]
puts "netlists: $top_netlist, $lane_netlist"
puts "parasitics: $top_spef, $lane_spef"

# ============================================================================
# Libraries
# ============================================================================

set process [dict get {slow SS fast FF typical TT} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Repair may bring in any of the three flavors, so all of them are read,
# in the releases that the platform names.
foreach vt {R L SL} {
    foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}VT_${process}_nldm_${release}.lib*]
        if {[llength $found] != 1} {
            stop "liberty: [llength $found] files for ${family} ${vt}VT $process in $lib_dir"
        }
        read_liberty [lindex $found 0]
    }
}

# The macros have one typical view, which serves every corner.
foreach ram {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
    if {![file readable $lib_dir/$ram.lib]} {
        stop "liberty: no view $lib_dir/$ram.lib"
    }
    read_liberty $lib_dir/$ram.lib
}

# ============================================================================
# Netlists and parasitics
# ============================================================================

foreach netlist [list $lane_netlist $top_netlist] {
    if {[catch {read_verilog $netlist} message]} {
        stop "netlist: $netlist: $message"
    }
}
if {![link_design atu]} {
    stop "link: atu does not link against its partition and libraries"
}

set lanes {}
foreach cell [get_cells -quiet -filter "ref_name == atu_lane" *] {
    lappend lanes [get_full_name $cell]
}
set lanes [lsort -dictionary $lanes]
if {[llength $lanes] != 8} {
    stop "hierarchy: [llength $lanes] instances of atu_lane, 8 planned"
}

if {[catch {read_spef $top_spef} message]} {
    stop "parasitics: $top_spef: $message"
}
foreach lane $lanes {
    if {[catch {read_spef -path $lane $lane_spef} message]} {
        stop "parasitics: $lane_spef in $lane: $message"
    }
}
elapsed "netlists and parasitics read"

# ============================================================================
# Constraints
# ============================================================================

# Final databases carry a built tree, so the port budgets count from the
# registers' mean arrival.
set ::clock_tree_built 1

# Every at_mean_arrival call times the flat design again and walks the
# arrivals at all its registers, about 30 s each and some 60 calls a mode.
# Clock arrivals do not depend on port delays, so once the SDC has defined
# that procedure, its first call measures every clock while the timing is
# still valid, and the answers are kept.
proc keep_mean_arrivals {command code result operation} {
    if {[lindex $command end] ne "/opt/signoff/sdc.tcl" || [info commands ::measured_arrival] ne ""} {
        return
    }
    rename ::at_mean_arrival ::measured_arrival
    proc ::at_mean_arrival {clock} {
        global mean_arrivals
        if {![info exists mean_arrivals($clock)]} {
            foreach other [all_clocks] {
                set name [get_name $other]
                if {![info exists mean_arrivals($name)] && ![catch {measured_arrival $name} words]} {
                    set mean_arrivals($name) $words
                }
            }
        }
        if {![info exists mean_arrivals($clock)]} {
            return [measured_arrival $clock]
        }
        return $mean_arrivals($clock)
    }
    rename ::clock_arrival::latencies ::clock_arrival::measured_latencies
    proc ::clock_arrival::latencies {{skip {}}} {
        variable kept
        sta::worst_slack_cmd max
        if {![info exists kept($skip)]} {
            set kept($skip) [measured_latencies $skip]
        }
        return $kept($skip)
    }
}
trace add execution source leave keep_mean_arrivals
if {[catch {read_sdc $root/constraints/atu_$mode.sdc} message]} {
    stop "constraints: atu_$mode.sdc: $message"
}
trace remove execution source leave keep_mean_arrivals
set_propagated_clock [all_clocks]
elapsed "constraints read"

# The top's constraints see each partition as a view, so the crossings
# inside it are unbounded here. The partition's own crossing section is
# applied again inside every instance.
set lane_sdc $root/constraints/atu_lane_$mode.sdc
set carried [dict get {func {{Clock domain crossings}} shift {}} $mode]
foreach title $carried {
    set file [open $lane_sdc]
    set text [read $file]
    close $file
    set ruler {# ============================================================================}
    set start [string first "$ruler\n# $title\n$ruler\n" $text]
    if {$start < 0} {
        stop "constraints: no section '$title' in $lane_sdc"
    }
    set body [string range $text [expr {$start + 2 * [string length $ruler] + [string length $title] + 5}] end]
    set next [string first "\n$ruler\n" $body]
    if {$next >= 0} {
        set body [string range $body 0 $next]
    }
    foreach lane $lanes {
        sta::redirect_string_begin
        current_instance $lane
        sta::redirect_string_end
        if {[catch {eval $body} message]} {
            stop "constraints: section '$title' of $lane_sdc in $lane: $message"
        }
        sta::redirect_string_begin
        current_instance
        sta::redirect_string_end
    }
    puts "constraints: '$title' of [file tail $lane_sdc] applied in [llength $lanes] partitions"
}
