# ============================================================================
# route_fix.tcl: last ECO on the top's routed layout, sizing and reroute
# ============================================================================

# The ECO (route_eco.tcl) times the nets that it makes without wires, and
# its threshold-voltage round (route_vt.tcl) swaps cells of one footprint
# only. In rebuild-1 three misses were left that neither can mend:
#   - setup -2.2 ps at SS on u_lane_0/deskew_valid -> u_front.u_deskew.held[7],
#     every cell of the path LVT already;
#   - 333.8 ps of slew at SS (320 allowed) at a scan enable repeater,
#     behind a BUFx4f that the ECO's slew repair made and timed without
#     wires;
#   - one M3 spacing mark that the ECO route's last pass left, on a scan
#     enable tree net beside a VSS stack.
# This session reads the layout after the threshold-voltage round
# (5_route.odb) with its extraction (5_5_vt.spef: the ECO route's wires,
# which the round keeps), both corners and the partitions' view of both
# modes, as the ECO's edit sessions do, and then:
#   1. setup: each cell of a functional path below setup_margin (3 ps), from the
#      launch to the capture pin, registers, clock cells and macros aside
#      (a cell on a clock net would take the clock's wires along), may take a
#      larger cell of its family (same function, pins and threshold
#      voltage; the platform's list of cells not to use applies). A size is
#      kept if it gains the endpoint at least 0.2 ps, leaves the worst
#      setup slack no lower and the worst hold slack no lower than the
#      lesser of hold_floor (5 ps) and its value before;
#   2. slew: with scan_en free, as in shift mode (its hold bound from
#      the shift constraints, set against core_clk), the driver of each pin
#      over its slew limit takes the first larger cell that brings the
#      pin 10% under its limit (for the wires that its new pins add),
#      under the same setup and hold terms;
#   3. the resized cells are legalized with every other cell locked, the
#      nets at their pins and the signal nets that the ECO route's last
#      marks name (5_4_eco_drc.rpt) lose their wires, the incremental
#      global route gives the changed nets guides, and the block is routed
#      in detail beside the other wires, then filled again.
# With nothing resized and no mark, the layout is left as it is. The
# resized nets' parasitics stay those of the extraction here, with the new
# cells' pin capacitance; the final stage extracts the new wires.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/read_views.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set design $::env(DESIGN_NAME)

set setup_margin 3.0
set hold_floor 5.0
# The trials stop after this many, so that the session's time is bounded
# (each trial retimes the block at both corners)
set ::max_trials 600

foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_5_vt.spef
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/${design}_func.sdc
set_propagated_clock [all_clocks]

remove_fillers
global_route -start_incremental

# ============================================================================
# Cell sizes
# ============================================================================

set ::dont_use [split $::env(DONT_USE_CELLS)]

# A cell name's family, drive and threshold voltage, as in NAND2x1p5_ASAP7_75t_L
proc cell_family {name} {
    if {![regexp {^(.*?)x(p?[0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_([A-Z]+)$} $name -> base drive vt]} {
        return {}
    }
    set value [string map {f "" p .} $drive]
    if {[string index $value 0] eq "."} {
        set value 0$value
    }
    return [list $base $value $vt]
}

# The larger cells of a master's family that may be used, smallest drive
# first: same family and threshold voltage, same function and pins
proc larger_cells {master} {
    lassign [cell_family $master] base drive vt
    if {$base eq ""} {
        return {}
    }
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq ""} {
        return {}
    }
    set area [get_property $cell area]
    set found {}
    foreach candidate [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] {
        set name [get_name $candidate]
        lassign [cell_family $name] other_base other_drive
        if {$other_base ne $base || [dict exists $found $name]} continue
        set barred 0
        foreach pattern $::dont_use {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {$barred || ![sta::equiv_cells $cell $candidate]} continue
        set other_area [get_property $candidate area]
        if {$other_drive < $drive || ($other_drive == $drive && $other_area <= $area)} continue
        dict set found $name [list $other_drive $other_area]
    }
    set order {}
    dict for {name key} $found {
        lappend order [list {*}$key $name]
    }
    set names {}
    foreach entry [lsort -real -index 0 [lsort -real -index 1 $order]] {
        lappend names [lindex $entry 2]
    }
    return $names
}

proc worst {delay} {
    set slack [sta::worst_slack_cmd $delay]
    if {$slack >= 1e20} {
        return 1e6
    }
    return [sta::time_sta_ui $slack]
}

# Cells resized here, with their masters before
set ::resized {}
set ::trials 0

proc resize {name master} {
    if {![dict exists $::resized $name]} {
        dict set ::resized $name [[[[ord::get_db_block] findInst $name] getMaster] getName]
    }
    replace_cell $name $master
}

# Tries the candidates on one cell and keeps the best that the test
# accepts. TEST is a command prefix called with the master under trial;
# it returns a score (higher is better) or "" when the trial is refused.
proc try_sizes {name candidates test} {
    set inst [[ord::get_db_block] findInst $name]
    set own [[$inst getMaster] getName]
    set best ""
    set best_score [{*}$test $own]
    foreach candidate $candidates {
        if {$::trials >= $::max_trials} break
        replace_cell $name $candidate
        incr ::trials
        set score [{*}$test $candidate]
        if {$score ne "" && ($best_score eq "" || $score > $best_score)} {
            set best $candidate
            set best_score $score
        }
    }
    replace_cell $name $own
    if {$best ne ""} {
        resize $name $best
    }
    return $best
}

# The standard cells whose outputs lie on a path's data arc
proc path_data_cells {path} {
    set block [ord::get_db_block]
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || ![string match *_ASAP7_75t_* [[$inst getMaster] getName]]} continue
        # Registers and clock cells aside: a cell with a pin on a clock
        # net would take that net's wires with it
        set clocked 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set clocked 1
            }
        }
        if {$clocked || [$inst getFirstOutput] eq "NULL"} continue
        if {[lsearch -exact $cells [$inst getName]] < 0} {
            lappend cells [$inst getName]
        }
    }
    return $cells
}

# Score of a setup trial: the endpoint's slack, if the worst setup and
# hold slacks keep their terms
proc setup_score {endpoint setup_before hold_before master} {
    if {[worst max] < $setup_before - 0.05 ||
        [worst min] < min($hold_before, $::hold_floor)} {
        return ""
    }
    return [get_property $endpoint slack_max]
}

proc report_state {label} {
    utl::info FLW 986 [format "Fix %s: worst setup %.1f ps, worst hold %.1f ps, %d setup endpoints below %.1f ps, %d slew violations." \
                           $label [worst max] [worst min] \
                           [llength [find_timing_paths -path_delay max -group_path_count 1000 \
                                         -endpoint_path_count 1 -slack_max $::setup_margin]] \
                           $::setup_margin [sta::max_slew_violation_count]]
}

report_state "before sizing, functional constraints"

# ============================================================================
# 1. Setup
# ============================================================================

set tried {}
for {set round 1} {$round <= 5} {incr round} {
    # Path objects do not outlive a change of cell, so each path's
    # endpoint and cells are taken before the first change
    set ends {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $setup_margin] {
        lappend ends [list [get_property $path endpoint] [path_data_cells $path]]
    }
    set changed 0
    foreach end $ends {
        lassign $end endpoint cells
        set end_name [get_full_name $endpoint]
        if {[catch {get_property $endpoint slack_max}]} {
            utl::warn FLW 996 "Setup path to $end_name: the timer gives no slack at its endpoint, left alone."
            continue
        }
        foreach name $cells {
            if {[dict exists $tried $end_name,$name]} continue
            dict set tried $end_name,$name 1
            if {[get_property $endpoint slack_max] >= $setup_margin} break
            set before [get_property $endpoint slack_max]
            set master [[[$block findInst $name] getMaster] getName]
            set candidates [lrange [larger_cells $master] 0 2]
            if {![llength $candidates]} continue
            set chosen [try_sizes $name $candidates \
                            [list setup_score $endpoint [worst max] [worst min]]]
            if {$chosen ne "" && [get_property $endpoint slack_max] < $before + 0.2} {
                # Less than 0.2 ps gained: back to the cell before
                replace_cell $name $master
                if {[dict get $::resized $name] eq $master} {
                    dict unset ::resized $name
                }
                set chosen ""
            }
            if {$chosen ne ""} {
                incr changed
                utl::info FLW 987 [format "Setup: %s %s -> %s, %s from %.1f to %.1f ps." \
                                       $name $master $chosen $end_name $before \
                                       [get_property $endpoint slack_max]]
            }
        }
    }
    utl::info FLW 988 "Setup round $round: [llength $ends] endpoints below $setup_margin ps, $changed cells resized."
    if {$changed == 0} break
}
report_state "after setup sizing"

# ============================================================================
# 2. Slew, with scan_en free
# ============================================================================

# Pins over their slew limit, worst first, with their limits, from the
# timer's report
proc slew_violations {} {
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set text [utl::teeStringEnd]
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line \
                 -> name limit slew slack]} {
            lappend found [list $name $limit $slew]
        }
    }
    return $found
}

proc slew_score {pin limit setup_before hold_before master} {
    if {[worst max] < $setup_before - 0.05 ||
        [worst min] < min($hold_before, $::hold_floor)} {
        return ""
    }
    set slew [get_property $pin slew_max]
    # Under 90% of the limit any size will do, so the smallest counts best
    if {$slew <= 0.9 * $limit} {
        return 1e6
    }
    return [expr {-$slew}]
}

# scan_en is free as in shift mode, where the tester drives it at 0 ps
# from the mean clock arrival at the earliest, through the same tree
# after the test clock mux: that hold bound is set against core_clk
# here, so that a faster scan enable tree is held to the hold terms.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
report_state "scan_en free"
set drivers {}
foreach violation [slew_violations] {
    lassign $violation name limit slew
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        utl::warn FLW 989 "Slew violation at $name: no such pin or port, left alone."
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
        utl::info FLW 990 "Slew violation at $name ($slew ps): clock net, left alone."
        continue
    }
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL"} {
        utl::info FLW 990 "Slew violation at $name ($slew ps): driven by a port, left alone."
        continue
    }
    set inst [$driver getInst]
    set inst_name [$inst getName]
    if {[dict exists $drivers $inst_name]} continue
    dict set drivers $inst_name 1
    set master [[$inst getMaster] getName]
    # The first candidate that scores 1e6 wins, since try_sizes keeps the
    # first of equal scores; otherwise the lowest slew that the terms allow
    set chosen [try_sizes $inst_name [larger_cells $master] \
                    [list slew_score $pin $limit [worst max] [worst min]]]
    utl::info FLW 991 [format "Slew at %s: %.1f ps of %.1f allowed, driver %s %s -> %s, now %.1f ps." \
                           $name $slew $limit $inst_name $master \
                           [expr {$chosen eq "" ? "unchanged" : $chosen}] [get_property $pin slew_max]]
}
report_state "after slew sizing, scan_en free"
utl::info FLW 992 "Sizing: [dict size $::resized] cells resized in $::trials trials ($::max_trials allowed)."

# ============================================================================
# 3. Legalize and route again
# ============================================================================

set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
if {![file exists $report]} {
    utl::error FLW 982 "No router report of the ECO ([file tail $report])."
}
set file [open $report]
set text [read $file]
close $file

set nets {}
foreach {match sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
    foreach source [split [string trim $sources] " "] {
        if {![regexp {^net:(.+)$} $source -> name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 983 "The router report names net $name, which the layout lacks."
        }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set nets $name $net
    }
}
set marks [regexp -all {violation type:} $text]
utl::info FLW 984 "ECO route report: $marks marks, [dict size $nets] signal nets named: [join [dict keys $nets] {, }]."
if {$marks == 0 && ![dict size $::resized]} {
    utl::info FLW 993 "No cell resized and no mark: the layout is left as it is."
    exit
}
if {$marks > 0 && ![dict size $nets]} {
    utl::error FLW 985 "$marks router marks, none on a signal net that could be routed again."
}

# Resized cells move to the nearest legal place; every other cell stays.
set places {}
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $::resized [$inst getName]]} {
        dict set places [$inst getName] [$inst getLocation]
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement -max_displacement {2000 400}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set dbu [$block getDbUnitsPerMicron]
dict for {name location} $places {
    set inst [$block findInst $name]
    lassign $location x y
    lassign [$inst getLocation] new_x new_y
    utl::info FLW 994 [format "%s: %s, moved %.2f um." $name [[$inst getMaster] getName] \
                           [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}

dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 995 "[dict size $nets] nets to route again."
global_route -end_incremental

# The router stopped with a segmentation fault in dbITerm::setAccessPoint
# while writing its access points over those of an earlier route, so the
# old ones are cleared first (as in route_eco.tcl).
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        $iterm clearPrefAccessPoints
    }
}
foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
}

set ::env(DETAILED_ROUTE_END_ITERATION) 7
set route_args [list -output_drc $::env(REPORTS_DIR)/5_6_fix_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
