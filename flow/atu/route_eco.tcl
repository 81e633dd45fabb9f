# ============================================================================
# route_eco.tcl: top level threshold-voltage ECO on the routed layout
# ============================================================================

# A cell's RVT and LVT flavors share one layout, so swapping between them
# leaves every wire in place: the routed top is mended without a new route,
# only the GDS changes. Each pass runs in a session of its own with one
# corner loaded (CORNERS), as sign-off times them:
#   ECO_PASS=setup  slow corner: RVT cells on each path below
#                   ECO_SETUP_MARGIN become LVT
#   ECO_PASS=hold   fast corner: LVT cells on each path below
#                   ECO_HOLD_MARGIN become RVT, except those that the setup
#                   pass made LVT
#   ECO_PASS=check  either corner: reports only
# ECO_DB_IN and ECO_DB_OUT name the layouts in the results folder, and
# 5_4_eco.spef holds the routed parasitics from route_rcx.tcl. With
# ECO_PARASITICS=grt, a pass reads global-route parasitics instead, to try
# it on the globally routed layout.
set pass    $::env(ECO_PASS)
set corner  $::env(CORNERS)
set swaps   $::env(REPORTS_DIR)/5_4_eco_swaps.txt

source $::env(SCRIPTS_DIR)/load.tcl
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) eq "grt"} {
    load_design $::env(ECO_DB_IN) 5_1_grt.sdc
    estimate_parasitics -global_routing
} else {
    load_design $::env(ECO_DB_IN) 5_route.sdc
    read_spef $::env(RESULTS_DIR)/5_4_eco.spef
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The worst path to each endpoint below the margin, as path end objects
proc failing_paths {delay margin} {
    return [find_timing_paths -path_delay $delay -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $margin]
}

# Cells on a path's data arc that may change flavor: no clock cells, no
# macros, and only cells whose other flavor exists.
proc path_cells {path from to} {
    set block [ord::get_db_block]
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL"} continue
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_$from $master]} continue
        set net [[$inst getFirstOutput] getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
        set twin [regsub "_$from\$" $master "_$to"]
        if {[llength [get_lib_cells -quiet */$twin]] == 0} continue
        dict set cells [$inst getName] $twin
    }
    return $cells
}

proc swap_paths {delay margin from to kept} {
    set done {}
    for {set round 1} {$round <= 20} {incr round} {
        set paths [failing_paths $delay $margin]
        set changed 0
        foreach path $paths {
            dict for {name twin} [path_cells $path $from $to] {
                if {[dict exists $done $name] || [dict exists $kept $name]} continue
                replace_cell $name $twin
                dict set done $name $twin
                incr changed
            }
        }
        utl::info FLW 950 "ECO $delay round $round: [llength $paths] endpoints below\
            $margin ps, $changed cells swapped to $to."
        if {$changed == 0} break
    }
    return $done
}

proc report_state {label} {
    utl::info FLW 951 "ECO $label: worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
        worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
        [llength [failing_paths max 0]] setup and [llength [failing_paths min 0]] hold endpoints below 0."
}

report_state "$pass before, $corner corner"
if {$pass eq "setup"} {
    set done [swap_paths max $::env(ECO_SETUP_MARGIN) R L {}]
    set file [open $swaps w]
    dict for {name twin} $done {
        puts $file "$name $twin"
    }
    close $file
} elseif {$pass eq "hold"} {
    set kept {}
    if {[file exists $swaps]} {
        set file [open $swaps]
        while {[gets $file line] >= 0} {
            dict set kept [lindex $line 0] 1
        }
        close $file
    }
    set done [swap_paths min $::env(ECO_HOLD_MARGIN) L R $kept]
    set file [open $swaps a]
    dict for {name twin} $done {
        puts $file "$name $twin"
    }
    close $file
} elseif {$pass ne "check"} {
    utl::error FLW 952 "ECO_PASS must be setup, hold or check, not $pass."
}
report_state "$pass after, $corner corner"
report_checks -path_delay [expr {$corner eq "fast" ? "min" : "max"}] -group_path_count 5 \
    -format end

if {$pass ne "check"} {
    orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_DB_OUT)
}
