# ============================================================================
# check_floorplan.tcl: floorplan and scan targets of a placed block
# ============================================================================

# openroad -exit -no_init scripts/check_floorplan.tcl, with BLOCK set to
# atu_lane or atu, and optionally FLOORPLAN_DB, PLACED_DB and FLOW_CONFIG.

set block_name $::env(BLOCK)
set results    build/flow/$block_name/results/asap7/$block_name/base
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$results/2_floorplan.odb"}]
set placed_db    [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$results/3_place.odb"}]
set flow_config  [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/$block_name/config.mk"}]

# ============================================================================
# Targets
# ============================================================================

# Pin sides: pattern and edge
set targets(atu_lane,pins) {
    lane_rclk    west
    lane_rst_n   west
    lane_data*   west
    lane_valid   west
    core_*       east
    deskew_*     east
    lane_up      east
    lane_counts* east
    scan_*       east
}
set targets(atu,pins) {
    lane_*        west
    host_credit*  west
    put_*         east
    walk_*        north
    core_*        north
    scan_*        south
}
set targets(atu_lane,utilization)  58.0
set targets(atu_lane,top_layer)    M6
set targets(atu_lane,power_layers) {M1 M2 M5 M6}
set targets(atu_lane,chains)       {scan_in[0] lane_rclk scan_in[1] core_clk}
set targets(atu,top_layer)         M7
set targets(atu,power_layers)      {M1 M2 M5 M6 M7 M8 M9}
set targets(atu,max_channel)       12.0
set targets(atu,chains)            {
    scan_in[16] core_clk scan_in[17] core_clk scan_in[18] core_clk scan_in[19] core_clk
    scan_in[20] core_clk scan_in[21] core_clk scan_in[22] core_clk scan_in[23] core_clk
}

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc pass {message} {
    puts "pass $message"
}

foreach file [list $floorplan_db $placed_db $flow_config] {
    if {![file exists $file]} {
        puts "FAIL missing input $file"
        exit 1
    }
}

# ============================================================================
# Flow settings
# ============================================================================

set config [read [open $flow_config]]
if {![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> top_layer]} {
    fail "routing: MAX_ROUTING_LAYER is not set in $flow_config"
} elseif {$top_layer ne $targets($block_name,top_layer)} {
    fail "routing: top signal layer $top_layer, target $targets($block_name,top_layer)"
} else {
    pass "routing: signals up to $top_layer"
}

# ============================================================================
# Utilization at the floorplan
# ============================================================================

# The floorplan database is read beside the placed one, into a database
# of its own.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

if {[info exists targets($block_name,utilization)]} {
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set utilization [expr {100.0 * $cell_area / $core_area}]
    set target $targets($block_name,utilization)
    if {abs($utilization - $target) > 1.0} {
        fail [format "utilization: %.1f%% at the floorplan, target %.1f%%" $utilization $target]
    } else {
        pass [format "utilization: %.1f%% at the floorplan (%.1f of %.1f um2)" $utilization $cell_area $core_area]
    }
}
odb::dbDatabase_destroy $floorplan

# ============================================================================
# Placed design
# ============================================================================

read_db $placed_db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Pin sides
proc edge_of {bterm die} {
    set box [$bterm getBBox]
    set distances [list \
        west  [expr {[$box xMin] - [$die xMin]}] \
        east  [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$box yMax]}]]
    set best ""
    set least 1e30
    foreach {side distance} $distances {
        if {$distance < $least} {
            set least $distance
            set best $side
        }
    }
    return $best
}
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected ""
    foreach {pattern side} $targets($block_name,pins) {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    incr checked
    if {$expected eq ""} {
        fail "pins: $name has no target side"
        incr misplaced
        continue
    }
    set side [edge_of $bterm $die]
    if {$side ne $expected} {
        fail "pins: $name on the $side edge, target $expected"
        incr misplaced
    }
}
if {!$misplaced} {
    pass "pins: $checked pins on their edges"
}

# Power straps only on the planned layers. Via stacks leave short landing
# shapes on the layers between, which are not straps.
set power_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || max([$wire getDX], [$wire getDY]) < 2 * $dbu} continue
            lappend power_layers [[$wire getTechLayer] getName]
        }
    }
}
set power_layers [lsort -unique $power_layers]
set stray {}
foreach layer $power_layers {
    if {$layer ni $targets($block_name,power_layers)} {
        lappend stray $layer
    }
}
if {[llength $stray]} {
    fail "power: straps on $stray, planned layers $targets($block_name,power_layers)"
} elseif {![llength $power_layers]} {
    fail "power: no power wires"
} else {
    pass "power: straps on $power_layers"
}

# Macros: orientation of facing pairs, keep-outs and channels
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
proc macros_of {macros master} {
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    set by_name {}
    foreach inst $found {
        dict set by_name [$inst getName] $inst
    }
    return [lmap name [lsort -dictionary [dict keys $by_name]] {dict get $by_name $name}]
}
# A fakeram has its pins on its west edge, so a mirrored macro has them east.
proc pin_edge {inst} {
    set box [$inst getBBox]
    if {[$inst getOrient] in {MY R180}} {
        return [list east [$box xMax]]
    }
    return [list west [$box xMin]]
}
if {$block_name eq "atu"} {
    set tags    [macros_of $macros fakeram7_256x32]
    set entries [macros_of $macros fakeram_256x64]
    set replay  [macros_of $macros fakeregfile_64x64]
    if {[llength $tags] != 4 || [llength $entries] != 4 || [llength $replay] != 10} {
        fail "macros: [llength $tags] tag, [llength $entries] entry, [llength $replay] replay, planned 4, 4, 10"
    }
    set facing 0
    foreach pair [concat [lmap t $tags e $entries {list $t $e}] \
                      [lmap {a b} $replay {list $a $b}]] {
        lassign $pair first second
        lassign [pin_edge $first] first_side first_x
        lassign [pin_edge $second] second_side second_x
        set gap [expr {($second_x - $first_x) / double($dbu)}]
        if {$first_side ne "east" || $second_side ne "west" || $gap <= 0 || $gap > 10.0} {
            fail [format "macros: %s and %s do not face each other across a channel (%s, %s, %.2f um)" \
                      [$first getName] [$second getName] $first_side $second_side $gap]
        } else {
            incr facing
        }
    }
    if {$facing == 9} {
        pass "macros: 9 pairs face each other across their channels"
    }

    # Cache macros on the north edge, replay macros on the south edge
    set core [$block getCoreArea]
    foreach inst [concat $tags $entries] {
        set top_gap [expr {([$core yMax] - [[$inst getBBox] yMax]) / double($dbu)}]
        set rows_down [expr {round($top_gap / 42.0)}]
        if {abs($top_gap - 42.0 * $rows_down) > 0.1 || $rows_down > 1} {
            fail [format "macros: %s is not in the two north rows (%.2f um from the edge)" [$inst getName] $top_gap]
        }
    }
    foreach inst $replay {
        if {[[$inst getBBox] yMin] != [$core yMin]} {
            fail "macros: [$inst getName] is not flush with the south edge"
        }
    }

    # Plain channels between the partitions
    set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
                   [macros_of $macros atu_lane]]
    set widest 0.0
    for {set i 1} {$i < [llength $lanes]} {incr i} {
        set gap [expr {([[[lindex $lanes $i] getBBox] yMin] - [[[lindex $lanes [expr {$i - 1}]] getBBox] yMax]) / double($dbu)}]
        set widest [expr {max($widest, $gap)}]
    }
    if {[llength $lanes] != 8} {
        fail "partitions: [llength $lanes] placed, planned 8"
    } elseif {$widest > $targets(atu,max_channel)} {
        fail [format "partitions: channel of %.2f um, limit %.1f um" $widest $targets(atu,max_channel)]
    } else {
        pass [format "partitions: 8 in one column, widest channel %.2f um" $widest]
    }

    # Keep-outs: no standard cell over a macro
    set overlaps 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        foreach macro $macros {
            set other [$macro getBBox]
            if {[$box xMin] < [$other xMax] && [$box xMax] > [$other xMin] &&
                [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin]} {
                incr overlaps
            }
        }
    }
    if {$overlaps} {
        fail "keep-outs: $overlaps cells over macros"
    } else {
        pass "keep-outs: no cell over a macro"
    }
}

# ============================================================================
# Scan chains
# ============================================================================

# Follow each chain from its scan_in pin through SI and QN to scan_out, and
# name the clock port behind every flop on it.
proc clock_port {iterm} {
    global clock_cache
    set start [$iterm getNet]
    if {[info exists clock_cache($start)]} {
        return $clock_cache($start)
    }
    set found {}
    set queue [list $start]
    set seen {}
    while {[llength $queue] && [llength $seen] < 400} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            set name [$bterm getName]
            if {[regexp {^(core_clk|lane_rclk)} $name]} {
                lappend found $name
            }
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                lappend queue [[$inst findITerm CLK] getNet]
            } elseif {![string match *DFF* $master] && ![string match SDF* $master]} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        lappend queue [$input getNet]
                    }
                }
            }
        }
    }
    set clock_cache($start) [lsort -unique $found]
    return $clock_cache($start)
}

# A chain is traced backwards from its scan_out port, through buffers that
# repair may have put on its links, flop by flop to the scan_in port. Each
# net has one driver, so the trace cannot stray into functional logic.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

foreach {pin domain} $targets($block_name,chains) {
    set out_pin [string map {scan_in scan_out} $pin]
    set bterm [$block findBTerm $out_pin]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "scan: no port $out_pin"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set domains {}
    set flops {}
    set start ""
    while {$net ne "NULL" && $length <= 100000} {
        set in_ports {}
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                lappend in_ports [$port getName]
            }
        }
        if {[llength $in_ports]} {
            set start [lindex $in_ports 0]
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            incr length
            lappend flops [$inst getName]
            lappend domains [clock_port [$inst findITerm CLK]]
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    set domains [lsort -unique [concat {*}$domains]]
    if {$length == 0} {
        fail "scan: $out_pin is driven by no scan flop"
    } elseif {$start ne $pin} {
        fail "scan: chain to $out_pin starts at '$start' after $length flops, not at $pin"
    } elseif {$domains ne [list $domain]} {
        fail "scan: chain to $out_pin clocked by '$domains', planned $domain"
    } elseif {[string match */stage1* [lindex $flops 0]] || [string match */stage1* [lindex $flops end]]} {
        fail "scan: chain to $out_pin ends on a synchronizer's first stage"
    } else {
        pass "scan: $pin to $out_pin, $length flops of one domain ($domains)"
    }
}

if {$failures} {
    puts "FLOORPLAN CHECK FAIL: $failures targets missed"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
