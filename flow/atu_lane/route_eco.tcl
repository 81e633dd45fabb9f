# ============================================================================
# route_eco.tcl: lane partition clock and timing ECO on the routed layout
# ============================================================================

# The shift and functional constraints cannot share a session, because
# sdc.tcl refuses a second input delay on a port that has a pin-referenced
# one, so MODE names one mode a session. The shift session writes
# 5_4_eco_shift.odb with its own incremental global route, and the func
# session continues from it and writes 5_4_eco_func.odb, globally routed,
# for route_fresh.tcl.
set mode $::env(MODE)

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {$mode eq "shift"} {
    read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
} else {
    read_db $::env(RESULTS_DIR)/5_4_eco_shift.odb
}
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Parasitics of the routed layout, extracted in route_rcx.tcl. Nets made
# in either session have none, and nets that the shift session changed keep
# their old networks less the pins they lost (STA-1651 in the func log).
read_spef $::env(RESULTS_DIR)/5_4_eco.spef

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/atu_lane_$mode.sdc

# Net contents, cell places and cells before the edits
set before {}
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set before [$net getName] [lsort $pins]
}
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# Old cells of unchanged size are locked, so that only new and resized
# cells move.
proc place_new {places} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [$inst getPlacementStatus] eq "PLACED" &&
            [lindex [dict get $places $name] 1] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# Loads beyond the midpoint between the driver and the farthest load are
# moved to a repeater at that midpoint, which halves the longest wire.
proc repeat_far_loads {net_name cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [[[$block findNet $net_name] getFirstOutput] getAvgXY] found driver_x driver_y
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $pin]
    }
    lassign [lindex [lsort -integer -decreasing -index 0 $loads] 0] reach far_x far_y
    set pins {}
    foreach load $loads {
        lassign $load distance x y pin
        if {2 * $distance > $reach} {
            lappend pins $pin
        }
    }
    set x [expr {($driver_x + $far_x) / 2.0 / $dbu}]
    set y [expr {($driver_y + $far_y) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name ${net_name}_repeater -net_name ${net_name}_far
    utl::info FLW 939 "Repeater on $net_name: [llength $pins] of [llength $loads] loads."
}

# The kit's delay cells (HB*xp67) fall under the platform's bar on weak
# cells, though they give more delay than BUFx2 in the same area or less.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]

# The detailed route of the whole block that follows (route_fresh.tcl)
# moves hold slack: sign-off read the worst chain link 1.7 ps below this
# session's figure in lane-eco-3, and 11.2 ps below it in clean-2, where
# 79 links between deskew FIFO entries, repaired to +4.0 ps here, ended at
# -7.2 ps at FF. Each entry has a clock gate of its own, and a link between
# two entries is timed from the early arrival through one gate against the
# late arrival through the other. The margin covers the loss seen, with
# 3 ps to spare.
set hold_margin 14

if {$mode eq "shift"} {

    # ========================================================================
    # Static test nets
    # ========================================================================

    # The inverted scan_mode runs from an INVx1 at the east edge to both
    # clock muxes and reached 610 ps at SS on the lane mux. scan_mode is
    # held by case analysis in both modes, so repair_design skips the net.
    set mode_buffer [[lindex [[[$block findBTerm scan_mode] getNet] getITerms] 0] getInst]
    foreach iterm [[[$mode_buffer findITerm Y] getNet] getITerms] {
        if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
            set select_inverter [$iterm getInst]
        }
    }
    replace_cell [$select_inverter getName] INVx3_ASAP7_75t_R
    repeat_far_loads [[[$select_inverter findITerm Y] getNet] getName] BUFx4f_ASAP7_75t_R

    # The scan enable trunk feeds the second level of its tree over the
    # whole width, and its western buffers saw up to 415 ps at FF in
    # sign-off, though under 320 ps with the flow's parasitics.
    set enable_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
    repeat_far_loads [[[$enable_buffer findITerm Y] getNet] getName] BUFx12f_ASAP7_75t_R

    # The AND2x2 that gates scan_clk with scan_mode drives both clock muxes,
    # and gave the lane mux at the west edge 339 ps at SS in sign-off. An
    # AND2x4 brings that to about 230 ps. It is sized here, so that shift
    # hold repair sees the earlier scan clock.
    set scan_clock_buffer [[lindex [[[$block findBTerm scan_clk] getNet] getITerms] 0] getInst]
    foreach iterm [[[$scan_clock_buffer findITerm Y] getNet] getITerms] {
        if {[string match AND2* [[[$iterm getInst] getMaster] getName]]} {
            replace_cell [[$iterm getInst] getName] AND2x4_ASAP7_75t_R
        }
    }

    repair_design -verbose

    # ========================================================================
    # Shift hold and removal
    # ========================================================================

    # The functional constraints hold scan_in by case analysis, and take no
    # hold from core_rst_n, so the chain inputs and the reset synchronizer's
    # removal are repaired here. The nets from core_rst_n to its first fork
    # are kept from the repair, because a delay cell there (an HB4xp67, 107
    # ps at SS) also lands on the deskew head's synchronous resets, which
    # have only about 40 ps left at SS against the 500 ps bound from that
    # port in the functional mode. Delay then goes onto the branches to the
    # counters and the reset synchronizer, which have over 170 ps.
    set reset_trunk {}
    set net [[$block findBTerm core_rst_n] getNet]
    while {$net ne "NULL"} {
        lappend reset_trunk [$net getName]
        set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? [$iterm getInst] : ""}
        }] ""]
        if {[llength $loads] != 1} break
        set net [[[lindex $loads 0] getFirstOutput] getNet]
    }
    set_dont_touch [get_nets $reset_trunk]
    repair_timing_helper -hold -hold_margin $hold_margin -max_buffer_percent 10
    unset_dont_touch [get_nets $reset_trunk]
    utl::info FLW 943 "Hold repair kept off [join $reset_trunk {, }]."
} else {

    # ========================================================================
    # Split leaves
    # ========================================================================

    # Sign-off's limit is 60 ps at TT on register clock pins, about 74 ps at
    # SS on this tree. A leaf with a register clock pin over 66 ps at SS
    # gets a second buffer for its farther half.
    set slow_leaves {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
        if {[get_property $pin slew_max] > 66} {
            dict set slow_leaves [get_full_name [get_nets -of_objects $pin]] 1
        }
    }
    foreach leaf [dict keys $slow_leaves] {
        set net [$block findNet $leaf]
        set driver [[$net getFirstOutput] getInst]
        lassign [$driver getLocation] driver_x driver_y
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
            }
        }
        set sinks [lsort -integer -index 0 $sinks]
        set far [lrange $sinks [expr {[llength $sinks] / 2}] end]

        set clone [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
        set split [odb::dbNet_create $block ${leaf}_split]
        $split setSigType CLOCK
        [$clone findITerm A] connect [[$driver findITerm A] getNet]
        [$clone findITerm Y] connect $split
        set sum_x 0
        set sum_y 0
        foreach sink $far {
            lassign $sink distance iterm x y
            $iterm connect $split
            incr sum_x $x
            incr sum_y $y
        }
        $clone setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
        $clone setPlacementStatus PLACED
        utl::info FLW 937 "Leaf $leaf split: [llength $far] of [llength $sinks] sinks on [$clone getName]."
    }

    # ========================================================================
    # Output lane_up
    # ========================================================================

    # lane_up missed its 650 ps budget by 5.8 ps at SS in sign-off. Its
    # flop's RVT clock-to-QN (108 ps) is most of the path, and the LVT twin
    # has the same layout.
    set lane_up_path [lindex [find_timing_paths -to [get_ports lane_up]] 0]
    replace_cell [get_full_name [[get_property $lane_up_path startpoint] instance]] SDFHx1_ASAP7_75t_L

    # ========================================================================
    # Counter leaf
    # ========================================================================

    # The counters and lane_up hang on core_clk's leaf 1, whose split half
    # reached its registers 55 ps after the mean of the port registers at
    # SS in sign-off (44 ps allowed), and its other half about 47 ps after.
    # The late launch also cost lane_counts[41] its output budget by 5.5 ps.
    # An LVT BUFx12f on both halves brings them level with leaves 2 and 3,
    # where an RVT one on the split alone still left the first half late.
    set counter_leaf [get_full_name [get_nets -of_objects [get_pins {counters.deskew_flushes[1]$_SDFFE_PN0P_/CLK}]]]
    set counter_leaf [regsub {_split$} $counter_leaf ""]
    foreach leaf [list $counter_leaf ${counter_leaf}_split] {
        set net [$block findNet $leaf]
        if {$net ne "NULL"} {
            replace_cell [[[$net getFirstOutput] getInst] getName] BUFx12f_ASAP7_75t_L
        }
    }

    # ========================================================================
    # Timing repair
    # ========================================================================

    repair_timing_helper -setup
    repair_timing_helper -hold -hold_margin $hold_margin -max_buffer_percent 10
}

place_new $places

# ============================================================================
# Route what changed
# ============================================================================

set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        if {![dict exists $places [$inst getName]]} {
            set moved 1
            continue
        }
        lassign [dict get $places [$inst getName]] location master
        if {$location ne [$inst getLocation] || [regsub {_[A-Z]+$} $master ""] ne
            [regsub {_[A-Z]+$} [[$inst getMaster] getName] ""]} {
            set moved 1
        }
    }
    if {$moved || ![dict exists $before $name] || [dict get $before $name] ne [lsort $pins]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
utl::info FLW 938 "ECO $mode: $rerouted nets to route again."

global_route -end_incremental

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_$mode.odb
