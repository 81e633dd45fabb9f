# ============================================================================
# place_done.tcl: top level cells released, reset copies, chains
# ============================================================================

# The detailed placer legalizes the held cells with the rest. A held
# buffer may have been removed with the synthesis buffers.
set block [ord::get_db_block]
foreach name $::held_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}

# ============================================================================
# Reset copies
# ============================================================================

# A net's length does not depend on where its driver sits inside it, so
# with the host credit registers held in the west strip the placer left the
# front's reset copy there, across the column from nearly all its loads.
# Each reset copy and the buffer tree behind it move to the median of the
# loads that the tree reaches, and the next stage buffers the tree again.
foreach inst [$block getInsts] {
    if {![regexp {^[a-z]+_reset_n\$} [$inst getName]]} continue
    set movers [list $inst]
    set xs {}
    set ys {}
    set frontier [list $inst]
    while {[llength $frontier]} {
        set driver [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$driver getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set cell [$load getInst]
                if {[regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
                    lappend movers $cell
                    lappend frontier $cell
                } else {
                    lassign [$cell getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
    }
    set middle [expr {[llength $xs] / 2}]
    set x [lindex [lsort -integer $xs] $middle]
    set y [lindex [lsort -integer $ys] $middle]
    foreach cell $movers {
        $cell setLocation $x $y
    }
    utl::info FLW 915 [format "Reset copy %s and %d buffers to the median of %d loads." \
                           [$inst getName] [expr {[llength $movers] - 1}] [llength $xs]]
}

source $::env(FLOW_LIB)/scan_stitch.tcl

# ============================================================================
# Lane input port buffers
# ============================================================================

# A lane word enters the partition 350 ps after the mean arrival of its
# lane clock, at the top's port, and the partition's constraints leave the
# top 25 ps at the slow corner from port to partition pin. The RVT BUFx2
# that buffer_ports puts at each port took 32.7 ps of it (flat timing of
# clean-1); each becomes an LVT BUFx4f.
set lane_port_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set swapped 0
foreach bterm [$block getBTerms] {
    if {![regexp {^lane_(data|valid)\[} [$bterm getName]]} continue
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
        utl::error FLW 971 "[$bterm getName] drives [llength $loads] pins and no single port buffer."
    }
    $inst swapMaster $lane_port_buffer
    incr swapped
}
if {$swapped != 520} {
    utl::error FLW 972 "$swapped lane input port buffers, 520 expected."
}
utl::info FLW 973 "Lane input port buffers: $swapped now BUFx4f_ASAP7_75t_L."
