# ============================================================================
# eco.tcl: top level repair after the clock tree
# ============================================================================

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
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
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
global_connect
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Timing repair
# ============================================================================

# Port budgets count from the mean clock arrival, which exists only now,
# so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)

repair_timing_helper -setup
repair_timing_helper -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
