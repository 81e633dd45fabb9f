# ============================================================================
# route_eco.tcl: lane partition clock and timing ECO on the routed layout
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

# Parasitics of the routed layout for the decisions below
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set_propagated_clock [all_clocks]

# Net contents and cell places before the edits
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
    dict set places [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

# ============================================================================
# Clock gate drivers
# ============================================================================

source $::env(FLOW_LIB)/gate_drivers.tcl
gate_drivers::insert core_clk_root BUFx24_ASAP7_75t_R
gate_drivers::insert lane_rclk_root BUFx24_ASAP7_75t_R

# ============================================================================
# Split leaves
# ============================================================================

# A leaf whose clock pins see more than 72 ps at SS (about 60 ps at TT,
# sign-off's limit) gets a second buffer for its farther half.
set slow_leaves {}
foreach pin [get_pins -hierarchical */CLK] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    if {[get_property $pin slew_max] > 72} {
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

# ============================================================================
# Place the new cells
# ============================================================================

proc place_new {places} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# Repair reads placement estimates, since the edited nets have no wires
# yet. Hold at sign-off came within a few ps of the flow's on this block.
place_new $places
estimate_parasitics -placement

# ============================================================================
# Timing repair
# ============================================================================

repair_timing_helper -setup
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
repair_timing_helper -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 10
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
        if {![dict exists $places [$inst getName]] || [dict get $places [$inst getName]] ne [$inst getLocation]} {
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
utl::info FLW 938 "ECO: $rerouted nets to route again."

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
