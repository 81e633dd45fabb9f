# ============================================================================
# eco.tcl: top level repair after the clock tree
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set root  [$block findNet core_clock_root]

# ============================================================================
# Gate tree and delay chains
# ============================================================================

# The tree builder balances the register tree, the clock gates and the
# partitions against each other with chains of about ten buffers, and
# takes the partitions' core_clk pins for sinks without a tree of their
# own. Everything below the root is taken apart down to the register tree,
# the clock gates and the partitions' branch, and balanced again below.
source $::env(FLOW_LIB)/gate_tree.tcl
source $::env(FLOW_LIB)/fanout_tree.tcl
gate_tree::flatten core_clock_root

# Clock gates on drivers of their own
# The gates spread over the whole top region. Each group of up to twelve
# gates gets a buffer at its centre.
set gates {}
foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lassign [$iterm getAvgXY] found x y
        lappend gates [list $x $y $iterm]
    }
}
set g 0
foreach group [fanout_tree_halves $gates 12] {
    set net    [odb::dbNet_create $block core_clock_gates_$g]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] core_clock_gates_${g}_buffer]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach gate $group {
        lassign $gate x y iterm
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr g
}
utl::info FLW 940 "[llength $gates] clock gates behind $g drivers."

# Partition trunk
# The partitions' pins lie along the east edge of the column, up to 180 um
# from the root, and each partition's flops are clocked 345 ps after its
# pin, so the pins are reached first. Each half of the column gets a trunk
# buffer beside its four pins, fed by a buffer beside the root, so that
# the long wire down the column carries no other load. One trunk for all
# eight pins left 76 ps of slew at the end pins at the typical corner.
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "atu_lane"} {
        set iterm [$inst findITerm core_clk]
        lassign [$iterm getAvgXY] found x y
        lappend lanes [list $x $y $iterm]
    }
}
set launch_net [odb::dbNet_create $block core_clock_lanes_launch]
set launch [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] core_clock_lanes_launch_buffer]
$launch_net setSigType CLOCK
[$launch findITerm A] connect $root
[$launch findITerm Y] connect $launch_net
$launch setLocation {*}[[[$root getFirstOutput] getInst] getLocation]
$launch setPlacementStatus PLACED
set g 0
foreach group [fanout_tree_halves $lanes 4] {
    set net   [odb::dbNet_create $block core_clock_lanes_$g]
    set trunk [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_L] core_clock_lanes_${g}_buffer]
    $net setSigType CLOCK
    [$trunk findITerm A] connect $launch_net
    [$trunk findITerm Y] connect $net
    set sum_y 0
    foreach lane $group {
        lassign $lane x y iterm
        $iterm connect $net
        incr sum_y $y
    }
    $trunk setLocation $x [expr {$sum_y / [llength $group]}]
    $trunk setPlacementStatus PLACED
    incr g
}

# Each trunk gets a gate beside its buffer that passes the trunk's clock
# to its partitions' scan_clk pins while scan_mode is high, so that in
# shift mode the partitions see scan_clk one gate after the point where
# they see core_clk in the functional mode.
set mode_net [[$block findBTerm scan_mode] getNet]
set mode_loads [$mode_net getITerms]
if {[llength $mode_loads] == 1 &&
    [string match BUF* [[[[lindex $mode_loads 0] getInst] getMaster] getName]]} {
    set mode_net [[[[lindex $mode_loads 0] getInst] findITerm Y] getNet]
}
set scan_nets {}
foreach iterm $::lane_scan_clock_pins {
    set trunk_net [[[$iterm getInst] findITerm core_clk] getNet]
    set name [$trunk_net getName]_scan
    if {![dict exists $scan_nets $name]} {
        set gate   [odb::dbInst_create $block [$db findMaster AND2x4_ASAP7_75t_L] ${name}_gate]
        set output [odb::dbNet_create $block $name]
        $output setSigType CLOCK
        [$gate findITerm A] connect $trunk_net
        [$gate findITerm B] connect $mode_net
        [$gate findITerm Y] connect $output
        $gate setLocation {*}[[[$trunk_net getFirstOutput] getInst] getLocation]
        $gate setPlacementStatus PLACED
        dict set scan_nets $name $output
    }
    $iterm connect [dict get $scan_nets $name]
}
utl::info FLW 951 "[llength $::lane_scan_clock_pins] partition scan_clk pins behind [dict size $scan_nets] trunk gates."

# The partitions' old branch now drives nothing.
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]] && ![string match delaybuf* [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [gate_tree::loads $output]]} continue
        if {$output ne "NULL"} {
            foreach load [$output getITerms] {
                if {[string match clkload* [[$load getInst] getName]]} {
                    odb::dbInst_destroy [$load getInst]
                }
            }
            odb::dbNet_destroy $output
        }
        odb::dbInst_destroy $inst
        set changed 1
    }
}
set dead {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        lappend dead $net
    }
}
foreach net $dead {
    odb::dbNet_destroy $net
}

# ============================================================================
# SRAM clock pins
# ============================================================================

# Register tree sinks, found by walking the tree's buffers from each root
# that the SRAMs were taken off. Clock gates and partitions end the walk.
set roots {}
foreach pair $::ram_clock_pins {
    lappend roots [lindex $pair 1]
}
set queue [lsort -unique $roots]
set sinks {}
while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[string match BUFx* [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        } elseif {[$iterm isClocked] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
            lappend sinks $iterm
        }
    }
}
utl::info FLW 930 "[llength $sinks] register tree sinks for the SRAM clock pins."

# Each SRAM gets a buffer of its own beside its pins, a sibling of the
# leaf buffer that clocks the nearest register. A bare leaf net would take
# 25 fF a pin and slow its registers.
set rams {}
foreach pair $::ram_clock_pins {
    set iterm [lindex $pair 0]
    dict lappend rams [[$iterm getInst] getName] $iterm
}
set dbu [$block getDbUnitsPerMicron]
set inserts {}
dict for {name iterms} $rams {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set nearest ""
    set best    inf
    foreach sink $sinks {
        lassign [$sink getAvgXY] found sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best} {
            set best    $distance
            set nearest $sink
        }
    }
    set leaf [[[$nearest getNet] getFirstOutput] getInst]
    set pins {}
    foreach iterm $iterms {
        $iterm connect [[$leaf findITerm A] getNet]
        lappend pins [sta::find_pin $name/[[$iterm getMTerm] getName]]
    }
    lappend inserts [list [[$leaf getMaster] getName] $pins \
                         [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# The connections above leave the wire estimates stale, which stops
# insert_buffer (EST-0104).
estimate_parasitics -placement
foreach insert $inserts {
    lassign $insert master pins x y
    insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
        -buffer_name ram_clock_buffer -net_name ram_clock
}

# Buffers for the clock ports, held back until the tree stood
unset -nocomplain port_buffer_skip
source $::env(FLOW_LIB)/port_buffers.tcl

# Repeaters from the scan_clk port buffer to the test clock mux by the
# core_clk pin on the other edge, and from the chain ports to their far
# flops
source $::env(FLOW_LIB)/repeaters.tcl
repeat_port_nets {scan_clk scan_in* scan_out*} 60 BUFx4f_ASAP7_75t_R

# ============================================================================
# West strip
# ============================================================================

# The strip's leaf buffers become branches of the root (clock_strip.tcl),
# before the root's branches are grouped on hubs and balanced.
source $::env(BLOCK_DIR)/clock_balance.tcl
source $::env(BLOCK_DIR)/clock_strip.tcl
set column_x_min inf
set column_x_max -inf
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "atu_lane"} {
        set column_x_min [expr {min($column_x_min, [[$inst getBBox] xMin])}]
        set column_x_max [expr {max($column_x_max, [[$inst getBBox] xMax])}]
    }
}
set strip_buffers [clock_strip::split $root $column_x_min $column_x_max]

# ============================================================================
# Root hubs
# ============================================================================

# The root stands at the clock pin on the north edge, and with every
# branch on it the root net spanned the core and took 140 ps at the slow
# corner. The branches other than the partition trunk are grouped by
# location, up to four to a hub buffer at their centre.
set heads {}
foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $launch} {
        lassign [[$iterm getInst] getLocation] x y
        lappend heads [list $x $y $iterm]
    }
}
set hubs {}
set g 0
foreach group [fanout_tree_halves $heads 4] {
    set net    [odb::dbNet_create $block core_clock_hub_$g]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] core_clock_hub_${g}_buffer]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach head $group {
        lassign $head x y iterm
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend hubs $net
    incr g
}
utl::info FLW 944 "[llength $heads] clock branches behind $g hubs."
global_connect
detailed_placement

# ============================================================================
# Branch balance
# ============================================================================

# Every branch on the hubs and the partition trunk is padded to the
# latest one, counting each partition's pin with the slow view's latest
# path through its own tree. The first pass fills most of each gap with an
# assumed stage delay, the second the rest with the delay measured on the
# register tree's chain.
source $::env(BLOCK_DIR)/clock_balance.tcl
foreach file $::env(SLOW_LIB_FILES) {
    if {[string match *atu_lane_slow.lib $file]} {
        set view [read [open $file]]
    }
}
set start [string first {pin("core_clk")} $view]
if {$start < 0 || ![regexp -start $start {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
                        $view -> ::clock_balance::partition_latency]} {
    utl::error FLW 943 "No core_clk tree latency in the partition's slow view."
}
set ::clock_balance::delay_cell BUFx2_ASAP7_75t_L
set ::clock_balance::delays 0
utl::info FLW 941 "Partition core_clk latency $::clock_balance::partition_latency ps."

# Branches on the hubs, and the gates behind each gate driver
set branches {}
set gates {}
set register_branch ""
set register_count  0
foreach iterm [concat [$launch findITerm A] {*}[lmap hub $hubs {$hub getITerms}]] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getInst] getName]
    lappend branches $iterm
    if {[string match core_clock_gates_* $name]} {
        set members {}
        foreach gate [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
            if {[$gate isInputSignal]} {
                lappend members $gate
            }
        }
        dict set gates $iterm $members
    } elseif {![string match core_clock_lanes* $name] && ![string match clock_strip_* $name] &&
              $register_branch eq ""} {
        set register_branch $iterm
    }
}

set step 20.0
set_propagated_clock [all_clocks]
for {set pass 1} {$pass <= 2} {incr pass} {
    estimate_parasitics -placement
    report_worst_slack -max
    set means {}
    foreach iterm $branches {
        if {[dict exists $gates $iterm]} {
            set latest ""
            foreach gate [dict get $gates $iterm] {
                set mean [clock_balance::mean $gate]
                dict set means $gate $mean
                if {$mean ne "" && ($latest eq "" || $mean > $latest)} {
                    set latest $mean
                }
            }
            dict set means $iterm $latest
        } else {
            dict set means $iterm [clock_balance::mean $iterm]
        }
    }
    set target 0.0
    foreach iterm $branches {
        if {[dict get $means $iterm] ne ""} {
            set target [expr {max($target, [dict get $means $iterm])}]
            utl::info FLW 945 [format "Clock balance pass %d: %s at %.1f ps." \
                                   $pass [[$iterm getInst] getName] [dict get $means $iterm]]
        }
    }
    if {$pass == 2 && $register_count > 0} {
        set step [expr {([dict get $means $register_branch] - $register_before) / $register_count}]
    }

    # The first pass stops short of the target, since a chain cannot be
    # shortened afterwards.
    set share [expr {$pass == 1 ? 0.85 : 1.0}]
    set round [expr {$pass == 1 ? 0.0 : 0.5}]
    set added 0
    foreach iterm $branches {
        if {[dict get $means $iterm] eq ""} continue
        set count [expr {max(0, int(($target - [dict get $means $iterm]) / $step * $share + $round))}]
        clock_balance::delay $iterm $count
        incr added $count
        if {$pass == 1 && $iterm eq $register_branch} {
            set register_before [dict get $means $iterm]
            set register_count  $count
        }
        if {![dict exists $gates $iterm]} continue
        foreach gate [dict get $gates $iterm] {
            if {[dict get $means $gate] eq ""} continue
            set rest [expr {$target - [dict get $means $gate] - $count * $step}]
            set gate_count [expr {max(0, int($rest / $step * $share + $round))}]
            clock_balance::delay $gate $gate_count
            incr added $gate_count
        }
    }
    utl::info FLW 942 [format "Clock balance pass %d: target %.1f ps, stage %.1f ps, %d delay buffers." \
                           $pass $target $step $added]
    global_connect
    detailed_placement
}
estimate_parasitics -placement

# ============================================================================
# Timing repair
# ============================================================================

# Port budgets count from the mean clock arrival, which exists only now,
# so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

# The last gasp is left out to bound the stage's run time.
repair_timing_helper -setup -skip_last_gasp

# Chain links need more hold at FF than the tree's skew leaves, so most
# take a hold buffer. Repair stalled at -21.9 ps on one scan input after
# about 2,400 iterations while buffers kept going in, and ran past an
# iteration limit of 3,000, so it is cut off at buffers for 5% of the cells
# (about 3,500), where it stops with an error (RSZ-0060) that the stage
# goes past, and what remains is mended on the routed layout. The kit's delay cells (HB*xp67) fall under the
# platform's bar on weak cells, though they give more delay than BUFx2 in
# the same area or less.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
if {[catch {repair_timing_helper -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 5} message]} {
    utl::warn FLW 946 "Hold repair stopped: $message"
}

# Repair buffers on nets across the partition column can land on its
# keep-out, up to 100 um from a free row.
detailed_placement -max_displacement {2000 400}
check_placement -verbose
