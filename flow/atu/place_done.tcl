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
