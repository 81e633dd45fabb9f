# ============================================================================
# route_vt.tcl: threshold-voltage ECO on a routed layout
# ============================================================================

# A cell's RVT and LVT flavors share one layout, so swapping between them
# leaves every wire in place: a routed block is mended without a new route,
# only the GDS changes. Each pass runs in a session of its own with one
# corner (CORNERS) and one mode loaded, as sign-off times them:
#   ECO_PASS=rcx    extraction of ECO_DB_IN into 5_5_vt.spef
#   ECO_PASS=setup  RVT cells on each path below ECO_SETUP_MARGIN become
#                   LVT
#   ECO_PASS=hold   LVT cells on each path below ECO_HOLD_MARGIN become
#                   RVT; with ECO_HOLD_LEAVES=1, a path that still misses
#                   gets an LVT capture leaf (the last RVT buffer of its
#                   capture clock, if it drives register clock pins only),
#                   so that the capture clock comes earlier
#   ECO_PASS=check  reports only
# Every swap goes to 5_5_vt_swaps.txt, and no pass swaps a cell listed
# there again. With ECO_PROTECT set, a hold pass also lists, as kept, the
# data cells of every hold path below that slack after its swaps, so that
# a later setup pass leaves them slow. ECO_DB_IN and ECO_DB_OUT name
# layouts in the results folder. ECO_SDC names the mode's constraints, and
# then partitions are read by their view of both modes (read_views.tcl);
# without it the stage's own 5_route.sdc is read. With ECO_PARASITICS=grt,
# a pass reads global-route parasitics instead of 5_5_vt.spef, to try it on
# the globally routed layout.
set pass   $::env(ECO_PASS)
set eco_corner $::env(CORNERS)
set swaps  $::env(REPORTS_DIR)/5_5_vt_swaps.txt
set spef   $::env(RESULTS_DIR)/5_5_vt.spef

source $::env(SCRIPTS_DIR)/load.tcl

if {$pass eq "rcx"} {
    # extract_parasitics rewrites every wire in ordered form and drops the
    # router's patch shapes, so this session writes only the SPEF.
    load_design $::env(ECO_DB_IN) 5_route.sdc
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    file delete $swaps
    exit
}

# The constraints pick the reference pins of the port budgets by their
# clock arrival, so the parasitics are read first, as sign-off does.
set grt [expr {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) eq "grt"}]
if {[info exists ::env(ECO_SDC)]} {
    source $::env(FLOW_LIB)/read_views.tcl
    read_db $::env(RESULTS_DIR)/$::env(ECO_DB_IN)
    source $::env(LAYER_PARASITICS_FILE)
} else {
    load_design $::env(ECO_DB_IN) [expr {$grt ? "5_1_grt.sdc" : "5_route.sdc"}]
}
if {$grt} {
    estimate_parasitics -global_routing
} else {
    read_spef $spef
}
if {[info exists ::env(ECO_SDC)]} {
    set ::clock_tree_built 1
    read_sdc $::env(ECO_SDC)
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Cells that earlier passes swapped or kept
set listed {}
if {[file exists $swaps]} {
    set file [open $swaps]
    while {[gets $file line] >= 0} {
        dict set listed [lindex $line 0] 1
    }
    close $file
}
set file [open $swaps a]

# The worst path to each endpoint below the margin, as path end objects
proc failing_paths {delay margin} {
    return [find_timing_paths -path_delay $delay -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $margin]
}

# The instance of a path point's pin, or NULL for a port
proc point_inst {point} {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
        return NULL
    }
    return [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
}

# Cells on a path's data arc that may change flavor: no clock cells, no
# macros, and only cells whose other flavor exists.
proc path_cells {path from to} {
    set cells {}
    foreach point [get_property $path points] {
        if {[get_property [get_property $point pin] direction] ne "output"} continue
        set inst [point_inst $point]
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

# The last buffer of a path's capture clock, with its LVT twin, if it is an
# RVT buffer whose net reaches register clock pins only
proc capture_leaf {path} {
    set end [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$end eq "NULL"} {
        return {}
    }
    set clock_pin NULL
    foreach iterm [[$end getInst] getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set clock_pin $iterm
        }
    }
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        return {}
    }
    set net [$clock_pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF*_ASAP7_75t_R $master]} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            return {}
        }
    }
    return [list [$inst getName] [regsub {_R$} $master "_L"]]
}

proc swap {name twin why} {
    upvar listed listed file file done done
    replace_cell $name $twin
    dict set listed $name 1
    dict set done $name $twin
    puts $file "$name $twin $why"
}

proc swap_paths {delay margin from to leaves} {
    upvar listed listed file file done done
    for {set round 1} {$round <= 20} {incr round} {
        set paths [failing_paths $delay $margin]
        set changed 0
        foreach path $paths {
            set path_changed 0
            dict for {name twin} [path_cells $path $from $to] {
                if {[dict exists $listed $name]} continue
                swap $name $twin $::pass
                incr path_changed
            }
            # A leaf only once the path has no data cell left to swap
            if {$leaves && $path_changed == 0} {
                lassign [capture_leaf $path] name twin
                if {$name ne "" && ![dict exists $listed $name]} {
                    swap $name $twin leaf
                    incr path_changed
                }
            }
            incr changed $path_changed
        }
        utl::info FLW 950 "ECO $delay round $round: [llength $paths] endpoints below\
            $margin ps, $changed cells swapped."
        if {$changed == 0} break
    }
}

proc report_state {label} {
    set setup [expr {[sta::worst_slack_cmd max] < 1e20 ? [sta::time_sta_ui [sta::worst_slack_cmd max]] : "none"}]
    set hold [expr {[sta::worst_slack_cmd min] < 1e20 ? [sta::time_sta_ui [sta::worst_slack_cmd min]] : "none"}]
    utl::info FLW 951 "ECO $label: worst setup [format %.1f $setup] ps,\
        worst hold [format %.1f $hold] ps,\
        [llength [failing_paths max 0]] setup and [llength [failing_paths min 0]] hold endpoints below 0."
}

set mode [expr {[info exists ::env(ECO_SDC)] ? [file rootname [file tail $::env(ECO_SDC)]] : "5_route.sdc"}]
set done {}
report_state "$pass before, $eco_corner corner, $mode"
if {$pass eq "setup"} {
    swap_paths max $::env(ECO_SETUP_MARGIN) R L 0
} elseif {$pass eq "hold"} {
    set leaves [expr {[info exists ::env(ECO_HOLD_LEAVES)] && $::env(ECO_HOLD_LEAVES)}]
    swap_paths min $::env(ECO_HOLD_MARGIN) L R $leaves
    if {[info exists ::env(ECO_PROTECT)]} {
        set kept 0
        foreach path [failing_paths min $::env(ECO_PROTECT)] {
            foreach point [get_property $path points] {
                set inst [point_inst $point]
                if {$inst eq "NULL" || [dict exists $listed [$inst getName]]} continue
                dict set listed [$inst getName] 1
                puts $file "[$inst getName] [[$inst getMaster] getName] kept"
                incr kept
            }
        }
        utl::info FLW 953 "ECO hold: $kept cells on hold paths below $::env(ECO_PROTECT) ps kept from later passes."
    }
} elseif {$pass ne "check"} {
    utl::error FLW 952 "ECO_PASS must be rcx, setup, hold or check, not $pass."
}
close $file
report_state "$pass after, $eco_corner corner, $mode: [dict size $done] cells swapped"
report_checks -path_delay [expr {$eco_corner eq "fast" ? "min" : "max"}] -group_path_count 5 \
    -format end

if {$pass ne "check"} {
    orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_DB_OUT)
}
